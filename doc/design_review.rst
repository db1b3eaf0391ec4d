Rubellite-TPE design review
===========================

The plan was reviewed before design work by readers who had no part in it, working concrete cases through it. A second
review of the plan added six cases, and more came up while the specification was written. This table keeps each
finding with its failing case, severity, the fix, and the test or run that covers it. Bench runs are named by their
``+test=`` value (see ``tests/cases/README.rst``).

Plan review
-----------

===  ===============================================================  ========  =====================================================  ====================================
#    Failing case                                                     Severity  Fix                                                    Test or run
===  ===============================================================  ========  =====================================================  ====================================
1    Estimates leave before the frame's fault flag is complete: a     high      Finals and emits wait for the end of the walk; the     Bench ``fault_last``
     fault on sensor 510 arrives near cycle 510, after about 80 of              flag is on every beat of the frame.
     128 estimates have left.
2    A coasting mover's covariance wraps: with ``q22`` of one LSB     high      ``P11`` and ``P22`` saturate at ceilings, ``P12`` is   Bench ``coast``; model tests of the
     ``P11`` passes 2^18 after 93 frames, and a wrapped ``K2`` is               clamped, ``S`` has a guard bit, ``P22`` is held at     predict clamps
     12.7 times too large.                                                      zero or above, and valid clears above a ceiling.
3    Frames overlap when the estimate stream stalls across a strobe,  high      A strobe before the previous frame ends waits          Bench ``overrun``
     so a queue address is read and written in one cycle.                       (overrun); a further one is dropped and counted.
4    A walk never ends or slips: a mover parked past sensor 511,      high      The walk ends at beat 256 or TLAST and closes every    Bench ``walk_end``
     TLAST on beat 199, a missing strobe.                                       mover; short, long and outside beats are counted.
5    Back-pressure has no path to the scheduler, so a 16-cycle        medium    Output credits: finals and emits need a reserved       Bench ``backpressure``;
     ``tready`` drop overflows a small output FIFO.                             entry; the buffer holds 16 beats.                      RTL assertion on the buffer
6    A mover-state packet right after the last sample is dropped      medium    Such a write waits until the frame ends; only a        Bench ``state_load``
     because the frame is still running.                                        write during the walk is dropped and counted.
7    Asynchronous reset moves SRAM inputs inside their 0.85 to        medium    Macro input registers have no reset and their enables  ``scripts/check_macro_inputs.py`` on the
     1.03 ns hold window.                                                       clear synchronously.                                   placed netlist; bench ``reset``
8    Nearly all logic lands in the spine, at 68 to 75% against a      medium    Densities derived in the plan; bin selection moves     Region densities in ``runs/route.rst``
     56% start.                                                                 into the channels.                                     on the routed placement: spine 65%,
                                                                                                                                       map channels 61 to 63%
9    The loop undercounts the reciprocal and the 1.1 mm to the        medium    Table seed and one Newton step, 14-cycle loop, one     Placed loop timing in
     state macros.                                                              multiply a cycle, transport stages.                    ``runs/place_timing.rst`` (+0.75 ns in
                                                                                                                                       the lane); RTL loop assertion
10   Averaging power over the whole frame hides a sixth of the        medium    Peak power over the interval in which both lanes run.  Sign-off power and drop runs over the
     peak.                                                                                                                             ``workload`` window that the bench
                                                                                                                                       prints (``runs/signoff_first.rst``)
11   The L2/L3 channel would carry about 277 nets in 208 tracks.      medium    Bins selected in the channel; the sample stream gets   Route probes in ``runs/floorplan.rst``
                                                                                its own opening in the west wall; channels sized by    and ``runs/route.rst``; detailed
                                                                                their mouths' wires.                                   routing clean
12   Sensor index as position cannot represent a gap, so the router   medium    A segment table of up to eight segments.               Bench ``gap``
     matches the wrong mover after one.
13   A noise word cannot hold two bins of ``COV_WIDTH``-bit           low       Map fields are a fixed 16 bits, widened in the noise   Trial synthesis at ``COV_WIDTH`` 16 to 20
     variance and slope.                                                        unit.                                                  in ``runs/cov_width.rst``
14   Position, velocity, mover and valid took 72 bits of a 64-bit     low       32 + 24 + 7 + 1 bits.                                  Interface document's beat table;
     beat.                                                                                                                             bench field checks
===  ===============================================================  ========  =====================================================  ====================================

Second review
-------------

===  ==============================================================  ========  =====================================================  ====================================
#    Failing case                                                    Severity  Fix                                                    Test or run
===  ==============================================================  ========  =====================================================  ====================================
R1   A missing or cut sample packet keeps the walk open, so the      high      A 512-cycle timeout without a sample beat ends the     Bench ``walk_end``
     stream hangs or every later frame is one frame late.                      walk, ends a long frame's dropping, and starts a
                                                                               pending frame with an empty walk.
R2   A mover lost while coasting takes its neighbour's sensors and   high      A lost flag, set when ``P11`` passes the validity      Bench ``coast``
     turns valid at the wrong pitch.                                           ceiling, keeps the mover invalid and out of the
                                                                               router until the host reloads it.
R3   Dropped strobes take time out of the prediction, so a fast      high      Dropped strobes are counted and the next frame runs    Bench ``overrun``
     mover slips by a pitch while marked valid.                                one coast pass for each before its predict.
R4   Reset asserted just before an edge lets a macro input register  medium    Reset is asserted synchronously too, through the same  Crossing check passes with the
     capture a mixed address with its enable still set.                        two stages, so macro inputs change only after an edge  synchronizer's structure (placed
                                                                               and a write under way keeps its address.               netlist); recovery +2.9 ns placed
R5   After a reset inside a configuration packet, payload is         medium    ``s_axis_tuser[1]`` marks headers; after reset,        Bench ``reset``
     decoded as a header and overwrites another entry.                         payload is dropped until a header arrives.
R6   Mover-state writes between a strobe and the frame's first       medium    The frame starts at the first sample beat after the    Bench ``state_load``
     sample are dropped, and two sections of the plan disagree on              strobe; earlier writes complete. One rule for writes
     writes after the walk.                                                    after the walk: they wait.
===  ==============================================================  ========  =====================================================  ====================================

Found while writing the specification
-------------------------------------

===  ==============================================================  ========  =====================================================  ====================================
#    Failing case                                                    Severity  Fix                                                    Test or run
===  ==============================================================  ========  =====================================================  ====================================
S1   After power-up a mover that was never loaded holds a random     high      Loaded flags in registers, cleared by reset; an        Bench ``reset`` and ``mixed``
     state, so it would enter the router's order at a random                   unloaded mover is excluded, and its estimate reads
     position and take other movers' sensors.                                  zero and invalid.
S2   With ``P12`` clamped, ``K2 * P12`` can exceed ``P22``, so       medium    The update clamps ``P22`` at zero.                     Model tests of the update clamps
     ``P22`` goes negative.
S3   Deciding ``s_axis_tready`` from the offered beat's TUSER would  medium    A two-beat skid buffer; ``s_axis_tready`` comes from   Early sign-off run passes port budgets
     leave 1.7 ns between two port budgets.                                    a register.                                            in both modes
S4   The bench cannot see the queue, so it cannot time the start of  low       The lane's latency to the queue is bounded at 32       ``workload`` FIGUREs; lane latency
     the peak-power window itself.                                             cycles, and the window starts that long after the      15 cycles
                                                                               first sample beat.
===  ==============================================================  ========  =====================================================  ====================================
