Rubellite-TPE integration notes
===============================

Rubellite-TPE is delivered as a hard block: a filled GDS with its abstract (LEF), timing models (Liberty) for the slow,
typical and fast corners, the final netlist, extracted parasitics (SPEF) and the constraints by mode (SDC). This page
gives what the chip needs to place, feed, clock and test it. Port behaviour is in the Rubellite-TPE interface document,
and the block's own design in the Rubellite-TPE plan.

Placement and pins
------------------

The block is a 3:2 rectangle, long side east-west. Its pins sit on the edges that face their partners:

=====  ==========================================================================
Edge   Pins
=====  ==========================================================================
West   ``s_axis_*`` (sample stream from the converter front end), in an opening between the second and third linearity map
North  ``clk``, ``rst_n``, ``frame_strobe``
East   ``m_axis_*`` (estimate stream to the servo block), in an opening between the second and third noise map
South  ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=====  ==========================================================================

Signals use Metal1 to Metal5 inside the block. The block's grid uses Metal5 and TopMetal1, and TopMetal2 is left to
the chip.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, both on TopMetal1 straps that run north to south across the
block. The chip feeds each rail through five taps on the north edge and five on the south edge, evenly spaced, from
TopMetal2. The block's static drop is budgeted at 1.6% of the supply at the block's peak power (2% at 1.25 times peak).
The chip's own drop down to the taps comes on top of this and must be budgeted at the chip level.

Clocks and modes
----------------

=======  ==========  ============  =================================================================
Mode     Clock       Period        Setting of the test ports
=======  ==========  ============  =================================================================
func     core_clk    8.333 ns      ``test_mode`` and ``scan_en`` low
shift    scan_clk    40 ns         ``test_mode`` and ``scan_en`` high; the tester's clock on ``clk``
=======  ==========  ============  =================================================================

Both clocks enter on ``clk``; the chip's clock selection chooses between them. Port delays are stated against the
mean clock arrival at the block's registers, so the block's own clock insertion delay is part of the abstract's
timing arcs. Setup uncertainty is 250 ps and hold uncertainty 50 ps.

Reset
-----

``rst_n`` is asynchronous at the pin. The block samples it with a two-stage synchronizer on ``clk`` for both
assertion and release, so ``clk`` must run while reset is asserted, and reset takes effect two edges after
``rst_n`` changes. ``rst_n`` is bounded by a 5 ns maximum delay from the pin to the synchronizer. In scan mode the
synchronizer is bypassed.

After reset the block needs its registers, mover count and mover states loaded again before it sends estimates. The
maps survive reset.

Scan
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``, stitched by location, with every flip-flop of the block
on a chain. In shift mode the clock gates are held open by ``scan_en``.

Metal-only ECO
--------------

The block is delivered in two revisions built from the same frozen database. The ECO revision clears the
estimate-valid bit (``m_axis_tdata[0]`` of an estimate beat) in every estimate of a frame whose sensor-fault flag
(``m_axis_tuser[0]``) is set, so a servo that reads only the valid bit never takes an estimate that a faulty sensor
may have fed. Status beats are unchanged, and their count of valid estimates (bits 63:56) is still the count before
the gate. Everything else at the ports, the timing views and the pins are the same in both revisions.

The change is three spare cells beside the east outputs, rewired on Metal1 to Metal5 only, so the base layers of the
two GDS files are equal. ``make eco`` builds the ECO revision and ``make signoff`` signs off both.

Hand-off views
--------------

``make views`` writes the views of the ECO revision into ``build/flow/views``:

=============================  ===================================================================================
File                           Contents
=============================  ===================================================================================
``rubellite_tpe.gds``          Final layout with fill, the ECO included
``rubellite_tpe.lef``          Abstract: outline, pins with their antenna figures, obstructions
``rubellite_tpe_slow.lib``     Timing model at the slow corner (1.08 V, 125 C), on extracted wires
``rubellite_tpe_fast.lib``     Timing model at the fast corner (1.32 V, -40 C)
``rubellite_tpe.v``            Routed netlist, scan chains stitched
``rubellite_tpe.spef``         Parasitics from the layout flow's own extraction (one RC corner)
``rubellite_tpe_func.sdc``     Functional constraints with the clock tree built
``rubellite_tpe_shift.sdc``    Scan-shift constraints with the clock tree built
=============================  ===================================================================================

The timing models carry the block's clock insertion delay in their arcs, and port delays in the constraints are
stated against the mean arrival at the registers. The models were written without the input drivers that the
block's own constraints assume, so a top level applies its own. The sign-off command extracts its own parasitics at
each corner, so the SPEF here is for the integrator's first estimates, not the sign-off figures.
