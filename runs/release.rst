Release 1.0.1 run
=================

Release 1.0.1 was built by one ``make signoff`` in a fresh clone of commit ``548857b`` with an empty build folder, on
eight threads, in 108 minutes. Commits after it up to the tag change only documents and run records. The run built
the layout, its metal-only ECO and the hand-off views with the per-corner parasitics and models, ran the whole
sign-off of the block and of the ECO, the views check and its two faulty sets, and the project's checks.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

The timing, drop, power and physical figures are those of release 1.0 in the table below, since the layout is the
same. What the run added:

- Each corner's SPEF of the views (slow, fast, typical) equals the parasitics that the ECO's sign-off extracted, net
  by net (largest difference 9e-6 in the file's units).
- The views check passed: all 156 timed ports, in both modes at both corners, lie within -9 to +4 ps of the block
  timed flat on the same parasitics (1,248 figures, window -25 to +10 ps), and the abstract's 162 pins equal the
  layout's. The table is in the Rubellite-TPE integration notes (Reading the views at the top).
- The views check failed, as it must, on the two faulty sets: on release 1.0's models (one RC corner of the layout
  flow's own extraction) with 1,036 figures outside the window, and on a fast model written in a session with both
  corners loaded with 2 figures outside it (the minimum period, taken from the slow corner).
- Utilization 55.95%, decap 87.3%, spares 719 in 120 groups (worst 88.4 um), supply rails 0 of 394 without a stack,
  SRAM clocks 20 of 20, the four-state reset check and the scan shift on the routed and the ECO's netlists, and the
  base-layer XOR (0 of 16 layers) passed. The clock skew check failed as listed in ``signoff/pending``, with the
  figures of release 1.0, so ``make signoff`` ended with that one failed check.

The release bars ran in runs of their own on the same layout and views: ``signoff run --release`` on the block
(SIGNOFF PASS, 32 passed) and on the ECO (SIGNOFF PASS, 33 passed), the block from a work tree at ``624ae08`` whose
views equal those of ``548857b`` and the ECO at ``548857b``.

The layout is that of release 1.0. Built again from clean folders, ``v1.0`` (``219f65a``) and ``548857b`` give the
same routed DEF files, byte for byte (SHA-256 ``b3ed40d2...`` for the block, ``7503e0c5...`` for the ECO), and an
XOR of every layer of the two GDS files (``scripts/xor_base_layers.py --editable ''``) finds none of the 42 layers
different, for the block and for the ECO. The GDS files differ only in the dates that the writer stamps into them.

Release 1.0 run
===============

Release 1.0 was built by one ``make signoff`` in a fresh clone of commit ``219f65a`` with an empty build folder. That
commit holds the flow, the ECO script and the views of ``42ec71c``, and only documents changed after it. The run took
98 minutes on eight threads: the layout, its metal-only ECO and the hand-off views in 26 minutes, the block's whole
sign-off in 32, the ECO's in 37 and the project's checks in 4.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

==================================  ==========================  ==========================
Figure                              Block                       ECO
==================================  ==========================  ==========================
Setup, func, slow                   +0.303 ns                   +0.301 ns
Setup, shift, slow                  +0.016 ns                   +0.016 ns
Hold, fast                          +0.060 ns                   +0.060 ns
Hold, slow                          +0.155 ns                   +0.155 ns
Drop VDD / VSS                      0.79% / 0.75%               0.79% / 0.75%
Power at the workload peak          149.17 mW                   149.17 mW
DRC, LVS, antenna, router           clean                       clean
==================================  ==========================  ==========================

The figures equal those of the block's clean run at ``3c5f850`` and the ECO's release run at ``42ec71c``, as the
flow repeats exactly. The views check passed (every port within 0.697 ns slow and 0.298 ns fast of the ECO's
sign-off, 162 pins equal), and so did the checks of utilization (55.95%), decap (87.3%), spares (719 in 120 groups,
worst 88.4 um), supply rails (0 of 394 without a stack), SRAM clocks (20 of 20), the four-state reset check and the
scan shift on the routed and the ECO's netlists, and the base-layer XOR (0 of 16 layers). The clock skew check
failed as listed in ``signoff/pending``::

    check_clock_skew: FAIL, slow insertion 1.51 to 1.97 ns (mean 1.71), skew 462 ps, related 326 ps, macro +204 ps;
    fast insertion 0.64 to 0.92 ns (mean 0.73), skew 277 ps, related 167 ps, macro -97 ps

so ``make signoff`` ended with that one failed check. The run did not include ``--release``; the release bars were
applied in the earlier whole runs on the same layouts (block at ``642e77f``, ECO at ``42ec71c``, both passing).
