=====================================
Clean rebuild and full sign-off run
=====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit bac904c, from
synthesis to GDS and then ``signoff run signoff/hdmb.toml`` in both modes and the own checks. It
was the first layout with the flow changes listed under `route_first <route_first.rst>`_ (shift
constraints in the flow, slew margins, port buffers, split clock leaves) and with one flop row per
array element in synthesis. A second pass at commit 95c7cce (``THREADS=12``) changed only the ECO
stage. The content stamps reran the ECO, fill and GDS stages and nothing before them, so the
database up to detailed routing is the one of the first pass. The figures below are from the
second pass.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - Clock tree
     - +5.0
     - -19.4
     - 10,375 hold buffers, 69 leaf nets split, 290 s
   * - Global route
     - -1.1 (ICG enable)
     - +18.3
     - 4,996 more hold buffers, no overflow, 40 min
   * - Detailed route
     -
     -
     - 23,469 violations after the first pass, 0 after the last, 65 min
   * - Sign-off, extracted
     - +14.9
     - +8.6
     - both modes, 5% OCV

The routed timing met at both corners, so the ECO stage passed the block through unchanged.

First pass: patches lost in the ECO stage
=========================================

The first pass failed routing, DRC and LVS with tens of thousands of markers, although the router
had ended with none::

    fail rules/Min_Area/M2: 21863 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 17080 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage extracted the routed wires to judge timing and then wrote the database from that
session, without the router's minimum-area patches. It now copies the routed database when no
repair is needed (commit 95c7cce). The second pass left one short, listed below. The repair
branch of the ECO stage still writes the database after an extraction and was not taken here.

Sign-off
========

The verdict was FAIL, with the four checks below. 23 checks passed: placement, size, structure,
grid, design, equiv, coverage (99.3% of lines, 98.2% of branches), crossings, parasitics,
electrical, slack, corners, bench, macros, power, ir, gatesim, mutants (96.7%, 95.0% on control),
exceptions, constrained, sdc, rtl and goals. The rtl check, which failed on the first layout,
passed with one flop row per array element (4 of 44,293 compare points rest on 20,000 random
cycles). lock, frozen, antenna, rebuilt, levels and faults had nothing to judge, and record wrote
``runs/signoff.csv`` instead of comparing.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Check
     - Count
     - Cause and next step
   * - clocks
     - 8 pins
     - Clock-pin slew at TT of 94.8 ps against 60 ps, on the eight registers of one gated leaf of
       conflict-queue entry 10. Its BUFx12 stands at x = 146 um and the registers at 189 to 193 um,
       so the wire alone makes the slew (14.5 ps at the buffer's output). The leaf splitter at the
       clock tree judged slew on M5 estimates and did not catch it. Next: split or move leaves by
       the distance from driver to registers as well.
   * - routing
     - 2 markers
     - One M4 short between VSS and net2680 at 98.091 3.792 um, and the end-of-line keep-out there.
   * - drc
     - 2 markers
     - M4.AUX.3 at the same place. Outside the 19 rules that stock blocks break, the deck found
       nothing else in its 66 windows.
   * - lvs
     - 1 short
     - The same short. The GDS now holds every wire of the database.

The own checks all passed: scan shift through 16 chains (74 to 920 flops), the four-state reset run,
SLVT 5.11% of 71,637 cells, spare cells with the lowest square at 1.554%, the floorplan (53.2%,
217.08 x 144.72 um, 2,625 north and 180 west pins), and clock skew and port skew in both modes.

Worst paths
===========

Setup at SS in ``func`` ends at the bias banks' write port::

    u_flip_engine.biaswr_owner[2]_reg -> u_bias_table.g_bank[1].u_bank.u_macro   +14.9 ps
    u_flip_engine.biaswr_owner[2]_reg -> u_bias_table.g_bank[2].u_bank.u_macro   +19.2 ps
    u_flip_engine.biaswr_owner[1]_reg -> u_bias_table.g_bank[1].u_bank.u_macro   +24.8 ps

Hold at FF::

    u_conflict_queue.g_entry[5].entry_request[32]_reg -> g_entry[4].entry_request[32]_reg   +8.6 ps
    u_issue.s3_request[19]_reg -> u_issue.dmem_wreq_mask[19]_reg                            +9.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - This run
   * - Setup slack, func SS / TT / FF (ps)
     - +8.4 / +216.8 / +283.0
     - +14.9 / +168.9 / +237.1
   * - Hold slack, func SS / TT / FF (ps)
     - +18.4 / +9.3 / -0.8
     - +28.9 / +16.6 / +8.6
   * - Hold slack, shift SS / TT / FF (ps)
     - -73.3 / -63.5 / -50.9
     - +28.9 / +16.6 / +8.6
   * - Clock latency and skew, SS (ps)
     - 348, 94
     - 347, 126
   * - Port skew (ps)
     - 37.9
     - 45.4
   * - Worst register clock-pin slew, TT (ps)
     - 92.6
     - 94.8 (8 pins over, 41 before)
   * - Power, workload at TT (mW)
     - 70.3
     - 69.2, 48.6 of it in the macros
   * - Static IR drop
     - 1.61%
     - 1.64% (11.5 mV)
   * - Wire length (um)
     - 518,472
     - 527,395
   * - Cells placed, fill aside
     - 67,707
     - 72,449, utilization 60.5%

After the run
=============

Two trials followed on the databases of this run. Neither has reached sign-off.

The clock tree with the leaf splitter's new distance rule (a leaf with a register more than 25 um
from its driver is split too) ran from the placed database of this run to global route. It split
286 leaf nets where the slew rule alone had split 69, and timing at global route held:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - Overflow
   * - This run
     - -1.1
     - +18.3
     - 4,996
     - 0
   * - Distance rule
     - +8.3
     - +18.0
     - 5,193
     - 0

Detailed routing, and so the clock-pin slew at TT that the rule is meant to fix, was not run.

A reroute of the shorted net alone destroyed its wire on ``5_2_route.odb`` and ran
``detailed_route``. The router kept the other wires, but 425 violations stood after the first pass
and again after the second (13 minutes and 25 GB a pass), so it was stopped. The short stays open.

Not run: ``make views`` on this layout, and any ECO repair.
