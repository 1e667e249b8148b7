=====================================
Full sign-off run from a clean clone
=====================================

``make signoff THREADS=8 B0_THREADS=6`` ran in a fresh clone with an empty build folder: A0 from
synthesis to GDS with its ECO stage, its sign-off and own checks, then B0 on that A0 database, its
sign-off and own checks. It is the first such run since release 1.0, whose A0 build was seeded from
an earlier rebuild.

The clone was made at 0673d11 and brought forward while the run went on, each time before any stage
that reads a changed file had started: to 8ae789d during A0's detailed routing, to 5f5de85 during
A0's sign-off and to 604d8db during B0's edit step. The commits between change only the B0 route
(``flow/landings.tcl``, the B0 parts of ``flow/held_route.tcl``, ``mk/b0.mk``), the own checks and
their make files, and ``signoff/pending``. Every stage therefore ran on the files of 604d8db, and
the make files' content stamps show it: no stage ran twice.

A0
==

::

    SIGNOFF PASS hdmb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=71.733 period_ns=1 setup_slack_ns=0.00868 hold_slack_ns=0.007518 ...

The lock check had nothing to compare in a clone outside the project's folder, which is why it
counts as not applicable here and passed at the release. Every own check passed (scan 16 chains,
reset check, SLVT 5.09%, spares lowest 1.547%, floorplan 53.1%, clock-tree slew 45.0 ps). The final
DEF is byte for byte the release A0 DEF (MD5 ``adfc70d057cac9502e2921f5cc24b01e``), and every figure
equals the release run's. The A0 router stage took its usual two whole-die reroutes for the short
between bias bank 0 and ``wdata[55]`` that only the router check reports.

Run times on 8 threads: synthesis 72 s, placement 5 min, clock tree 4 min, global route 26 min,
detailed route with the two reroutes 117 min.

B0
==

B0's edit step wrote the same DEF as in 5c1cdaa's run, and its route followed trial T4 of record
`b0_corner_spacing <b0_corner_spacing.rst>`_ round for round, to the same final DEF::

    held: round 0, 22 markers not on the start layout, 0 of them shorts
    held: round 1, 6 markers not on the start layout, 0 of them shorts
    held: round 2, 1 markers not on the start layout, 0 of them shorts
    held: round 3, 0 markers not on the start layout, 0 of them shorts

Sign-off and the own checks::

    SIGNOFF OPEN hdmb_b0 (not signed off): 27 passed; open: frozen, record; not applicable: lock, antenna, rebuilt, levels, faults
    figures: ... synth_cells=51893 ... power_mw=71.746 period_ns=1 setup_slack_ns=0.007685 hold_slack_ns=0.007518 ...
    b0_spare_count PASS  change1 30 spares, change2 15 spares
    b0_spares  PASS  0 of 80 squares under 1.5%, lowest 1.547% in square 2,7
    b0_xor     PASS  no difference at or below M1, 12 layers above it changed
    b0_scan    PASS  16 chains shifted through, 74 to 919 flops each
    b0_clocks  PASS  func PASS, shift PASS; at ss in func core_clk skew 149.1 ps, ...

Routing, DRC (66 of 330 windows) and LVS pass. ``frozen`` fails on layer M1 with 101 nets whose
VIA12 is new or gone at a taken spare's pin, which its ``tool:`` row in ``signoff/pending`` covers,
and ``record`` found no B0 row in ``runs/signoff.csv``. The XOR of the A0 and B0 GDS, from
``checks/xor.rpt``::

    M1 19/0                ok            0.0000       0
    M2 20/0                changed      12.6203    5867  1.61 2.30 192.23 125.44
    V1 21/0                changed       0.0616     190  3.74 10.60 144.54 44.21
    M3 30/0                changed      24.1624    7382  1.69 2.30 192.22 125.45

The B0 edit took 397 s and its route 22 minutes on 6 threads, and sign-off about 20 minutes on 8.

``make b0_views`` and ``make views-selftest`` (with 51 used spares) then ran on this B0 layout: the
timing reports read setup +7.7 ps and hold +29.2 ps at SS, setup +284.8 ps and hold +7.5 ps at FF in
``func``, the spare map marks 51 cells, and the self-test's four damaged cases fail with their
expected lines. A0's views were not rebuilt, since its DEF is the release 1.0 DEF, whose views
``make views`` built at the release.

Recording B0's figures
======================

``signoff run signoff/hdmb_b0.toml --record`` then ran in the same clone on the same B0 layout. It
wrote 15 B0 figures to ``runs/signoff.csv`` and passed the same 27 checks; ``record`` failed only
because ``signoff/pending`` still listed it::

    fail pending/*: nothing fails under the pending row hdmb_b0:record: remove the row
    note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hdmb_b0 (not signed off): 27 passed; failed: record; open: frozen; ...

The file was committed and the row removed, so the pending list holds only the ``tool:`` row for B0. No B0 run has been made since to show that verdict.
The mutants check passed in both B0 runs, with two survivors in B0's patched RTL (listed in the
README) besides A0's known one.
