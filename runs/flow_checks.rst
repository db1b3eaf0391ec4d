Flow checks seen to fail
========================

The place stage and the floorplan check must stop on a broken input, so each was run once on a
damaged copy of the design at commit ``52f5528``. The damaged inputs lived in the build folder and
are described here well enough to repeat them. Every run below ended with a non-zero exit code,
and the clean flow passes on the same database.

Place stage
-----------

The place stage was started by hand with the same command line as ``make place`` (the tool's
options are in ``tools/tools.mk``), on the floorplan database or a damaged copy of it.

==============================  ====================================================  ====
Fault                           What stopped the run                                  Exit
==============================  ====================================================  ====
A constraint that matches       ``[ERROR STA-0366] port 's_axis_tkeep' not found.``   2
nothing: ``set_false_path       The tool's no-guess rule stops at the SDC line.
-from [get_ports
s_axis_tkeep]`` added to a
copy of ``func.sdc``
An unconstrained endpoint:      ``[ERROR STA-9761] check_setup: 8 output port(s)      2
the ``scan_out`` delays         missing set_output_delay, first scan_out[0].``
removed from a copy of          ``[ERROR STA-9764] check_setup: 8 unconstrained
``func.sdc``                    endpoint(s), first scan_out[0].``
An illegal macro:               ``place: macro u_lin_1.u_macro is off the             2
``u_lin_1`` moved by 1 nm       manufacturing grid``
An illegal macro: ``u_lin_1``   ``[ERROR GPL-0303] Region channel_u_lin_0 has no      2
moved 100 um north, onto        free row area for its instances.``
``u_lin_0``                     (on the stand-in design, which had no regions:
                                ``u_lin_1.u_macro overlaps u_lin_0.u_macro``,
                                ``DPL-0033``)
An unconnected supply:          ``[ERROR PSM-0025] VDDARRAY_ORPHAN does not contain   2
``VDDARRAY!`` of ``u_lin_1``    any terminals``
moved to a supply net that
no grid feeds
==============================  ====================================================  ====

A supply pin that is merely left open is connected again by the stage's ``global_connect``, so
the fault above puts the pin on a net of its own, as a missing connection rule in the grid
script would. The first attempt at this fault, with the pin left open and before the stage
checked every supply net, passed, which is why the stage now runs the grid check on each power
and ground net rather than on ``VDD`` and ``VSS`` alone.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` was run on a copy of the placed DEF in which ``u_lin_1`` was
turned from ``FS`` to ``N``, so that its pins face south onto the back of ``u_lin_2``
instead of north into its channel::

    FAIL  orientation u_lin_1        R0 at (4.8, 1050.84), pins south, flush with the west edge: yes
    check_floorplan: 1 failed

It exits with 1. On the clean DEF all its items pass, among them::

    pass  utilization                55.90% of the core outside the macros (56 +- 2)
    pass  outline                    2238.2 x 1493.1 um, ratio 1.499
    pass  chains balanced            lengths 972 972 972 972 972 972 972 972, spread 0
    pass  chains complete            7776 of 7776 scan flops chained
    pass  routing layers             set_routing_layers and pins within Metal1 to Metal5

Earlier, on the throwaway stand-in design, the check also failed on two of its own faults, which
were fixed before it was committed: it read pin positions as centres and so called every pin
"inside", and it lost the chains behind the buffers and inverter pairs that placement puts on
scan links.
