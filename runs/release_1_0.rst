=====================
Release 1.0 sign-off
=====================

The release runs sign off A0 and B0 on one build folder. They ran from a clone in which sign-off's
lock check could compare the locked limits, so that check ran as well.

A0
==

``make signoff THREADS=8`` at commit 62acb28, on a build folder seeded with every A0 stage through
detailed routing from the rebuild of run route_eco (commit 3229df8, same stage inputs). The ECO
stage ran again, since its held-net route script had changed for B0, and wrote a DEF with the same
checksum as the rebuild's (``adfc70d0``). A second rebuild of the ECO stage at commit 555aefa, after
the script's wire reading became one procedure, again gave that DEF and the same netlist.

::

    SIGNOFF PASS hdmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.00868 hold_slack_ns=0.007518 power_mw=71.733 wire_length_um=5.6126e+05

Every own check passed: scan (16 chains shifted through), xreset, vt (SLVT 5.09%), spares (lowest
square 1.547%), floorplan and clocks (worst tree pin 49.3, 43.7 and 42.9 ps at SS, TT and FF).

B0
==

``make signoff-b0 THREADS=8 B0_THREADS=6`` at commit 47cb338 on the same folder, which builds B0
from that A0 database and runs sign-off on ``signoff/hdmb_b0.toml`` and the B0 own checks. The
route kept every A0 landing (run b0_eco, section Routing that keeps the landings). Step times::

    b0_synth 83 s, b0_edit 396 s, b0_check_base 78 s
    b0_route 485 s, b0_final 92 s      round 0: 101 router markers not on A0
    b0_route 480 s, b0_final 86 s      round 1: 139, so round 0's layout stands

Sign-off::

    SIGNOFF FAIL hdmb_b0 (not signed off): 22 passed; failed: design, lvs, slack;
      open: frozen, routing, drc, electrical, record
    figures: setup_slack_ns=0.007557 hold_slack_ns=0.007518 power_mw=71.735

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result and what followed
   * - slack
     - setup +7.6 ps at SS and hold +7.5 ps at FF. The check failed only because the pending row
       of the earlier -15.8 ps miss found nothing under it. Change 1 now takes ~hit ahead of the
       BUFx3 that fed the product copy (commit 555aefa). The row is removed.
   * - design
     - ``bench/runs: 18 runs (at most 12)``: B0's run list gave each directed run an entry of its
       own. Commit 10a043a merges the seven into one entry (``+then=``), which gives 12.
   * - lvs
     - 15 shorts, the ones that the routing check finds at kept landings. Listed.
   * - routing
     - 16 shorts (M2 15, M3 1), corner spacing M2 20, M3 47, M4 1, end-of-line keep-out 6, M3
       spacing 2. Listed.
   * - drc
     - M2.S.6 5 and M3.S.6 14 (corner to corner), against 47 on the earlier B0. Listed.
   * - electrical
     - 22 pins over 320 ps at SS, worst ``spare_9_0_1_aoi22_7/B2`` 445 ps (511 before). Listed.
   * - frozen
     - layer/M1: 108 nets with a VIA12 new or gone. Every such via stands on a taken spare's pin
       (116 new and 72 gone, traced against the taken cells' outlines), with its M1 enclosure inside
       the pin. Listed as a fault of the check, with the own XOR standing in.
   * - record
     - no B0 row, listed.

The own XOR of the two GDS files passed with no change on M1 or below::

    V1 21/0                changed       0.0629     194  3.74 4.19 191.95 44.21
    M2 20/0                changed      24.3512   11965  1.54 0.22 196.73 64.46
    M3 30/0                changed      45.7004   23070  1.55 0.21 196.72 74.96

The B0 own checks all passed::

    b0_spare_count PASS  change1 30 spares, change2 15 spares
    b0_xor     PASS  no difference at or below M1, 12 layers above it changed
    b0_scan    PASS  16 chains shifted through, 74 to 919 flops each
    b0_clocks  PASS  func PASS, shift PASS; at ss in func core_clk skew 138.1 ps, north ports
               within 37.5 ps of the mean, west ports within 25.7 ps of the mean

The worst clock-tree pin reads 49.3, 43.7 and 42.9 ps at SS, TT and FF, as in A0.

With commit 10a043a (B0's directed runs in one entry, 12 runs in all, and the new pending rows),
``signoff run signoff/hdmb_b0.toml --only design,bench,gatesim,coverage,mutants,slack,lvs`` on the
same B0 layout gave::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    OPEN  lvs          6 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        48 of 48 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

A full ``signoff run signoff/hdmb_b0.toml -j 8`` at commit d3ccc36 (the pending rows and run list
of 10a043a) on the same B0 layout then gave::

    SIGNOFF OPEN hdmb_b0 (not signed off): 24 passed; open: frozen, routing, drc, lvs, electrical,
      record; not applicable: antenna, rebuilt, levels, faults

The B0 layout was not built again through make at that commit, whose spare report also lists the
tie cells and so changes the layout step's input hash. The edit step alone, run at commit 933d5ab
on the release A0 database, wrote ``change1 ties 6`` with the six tie cells that the spare map
counts, the same 30 and 15 gates, and a report that ``check_b0_spares.py`` passes. With it the
view target's count is 51.

Views
=====

``make views VIEWS_DB=<A0 database>`` at commit 555aefa on a copy of the release A0 database, and
``make views VIEWS_DB=build/b0/hdmb/6_final.odb VIEWS_SPARES_USED=51`` at commit 47cb338 for B0.
The B0 spare map counted 45 gates and 6 tie cells as used: change 1 ties the marked flags' loads to
the nearest spare tie cells, which the spare report did not list at that commit (commit 10a043a
lists them, and ``make b0_views`` adds them). Timing of the views at their own extraction:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layout
     - func, SS setup
     - func, FF hold
     - shift, SS setup
     - shift, FF hold
   * - A0
     - +8.7 ps
     - +7.5 ps
     - +797.8 ps
     - +13.8 ps
   * - B0
     - +7.6 ps
     - +7.5 ps
     - +794.4 ps
     - +12.3 ps

Both pin files list 2,625 north and 180 west pins. A0's spare map has 2,560 free spare cells in 256
groups.
