==========================================
Clock-slew ECO on the routed A0 (route_eco)
==========================================

Run route_skew closed port skew but left 16 clock-tree pins over the 60 ps of the own clock check at
SS (worst 67.6 ps, 62.1 at TT, 60.9 at FF). This run adds a clock step to the ECO stage, routes its
nets with every other wire held, and gives A0 its first sign-off pass with every own check passing.

Cause
=====

Every slow pin sat on a clock net that crosses a macro. ``clknet_4_10_0_u_conflict_queue.g_entry[10].entry_clk``
runs from a BUFx12 at x = 146 um, west of a bias bank, to four split buffers at x = 190 um in the
channel east of it. Its pins span 56 um, and its routed wire is 86 um long, since the global route
climbs 12 um on M5 to cross the bank on M6 and comes down again. ``net6495``, a 60 um repeater net,
has 107 um of wire. On the sign-off SPEF the net has 2.1 kohm and 18 fF, about twice what the
placement estimate (M5, Steiner length) gives, so the estimate read 45 ps where sign-off read 67.6.
The wire sets the slew. With the sign-off parasitics unchanged, a larger driver helped little::

    clock_split_5147053/A at SS     BUFx12 67.6 ps   BUFx16f 63.0 ps   BUFx24 60.5 ps

Wider wires are no way out on M4 and M5, where the kit allows widths of 0.024 um and then 0.12 um
and up, and every shape must be a rectangle. A trial with 0.048 um wires left 129 rect-only markers.

Fix
===

The ECO stage (``flow/eco.tcl``, ``make eco``) reads the slew at every load of every clock net on
its own extraction of the routed layout, which gave the same 67.6 ps as sign-off. A clock net with a
load over 50 ps at SS gets the rule ``CLOCK_UPPER`` (twice the spacing on M6 and M7) and is routed
again on M6 and M7 alone, whose resistance per um is about 60% of that of M4 and M5.

The nets are routed by ``flow/held_route.tcl``, which B0 uses too. It reads the edited DEF, turns
every other net into a special net with its shapes, routes the changed nets alone, and writes their
wires back into the database. The router checks less against special wires than against nets. The
first such ECO routed clean by the router's count, but sign-off's routing check and the DRC deck
each found markers between rerouted and held nets::

    fail rules/Corner_Spacing/M3: clknet_4_10_0_u_conflict_queue.g_entry[20].entry_clk and net5705 at 189.423 53.022 um
    fail rules/Lef58EolKeepOut/M5: clknet_4_10_0_u_conflict_queue.g_entry[14].entry_clk and u_bias_table.g_bank[1].rdata[0] ...
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (189.42, 53.02)

The final step now runs the router's checker on the whole database, and every held net in a marker
with a rerouted net is routed again with the changed nets in the next round, up to five rounds. Here
it took three::

    held: round 0, 5 router markers on rerouted nets, 2 held nets in them
    held: round 1, 2 router markers on rerouted nets, 2 held nets in them
    held: round 2, 0 router markers on rerouted nets, 0 held nets in them

Run
===

``make signoff`` on a fresh clone of commit d995fc2 (THREADS=4). Its build folder was seeded with the
stages of route_skew through detailed routing, which ``make`` found up to date since none of their
inputs has changed in content since commit 3e2cd0f, so those stages did not run again. The ECO
(three rounds of route and check, 1,324 s on 4 threads), fill, GDS, sign-off and the own checks ran anew. A rebuild of every stage
from an empty folder was started beside it (section Rebuild below).

Result: **SIGNOFF PASS hdmb, 28 checks passed** (lock, frozen, antenna, rebuilt, levels and faults
not applicable; the lock compare has no lock folder beside a scratch clone and runs in CI), and
every own check passed::

    scan       PASS  16 chains shifted through, 74 to 919 flops each
    xreset     PASS  no control output depends on the start state in 600 core_clk cycles after reset
    vt         PASS  SLVT 5.09% of 72385 cells, limit 35.0%
    spares     PASS  0 of 80 squares under 1.5%, lowest 1.547% in square 2,7
    floorplan  PASS  utilization 53.1%, die 217.08 x 144.72 um, pins 2625 north, 180 west
    clocks     PASS  func PASS, shift PASS; ... clock-pin slew 45.0 ps, SPEF parasitics
    signoff    PASS  SIGNOFF PASS (exit status 0)
    result     PASS  every check passed

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - route_skew
     - route_eco
   * - Worst clock-tree pin, SS / TT / FF (own check, 60 ps)
     - 67.6 / 62.1 / 60.9
     - 49.3 / 43.6 / 42.9
   * - Clock nets over 50 ps at SS
     - 7
     - 0
   * - Register clock-pin slew at TT (sign-off, 60 ps)
     - 40.0
     - 39.0
   * - Port-register skew, core_clk, SS / TT / FF (ps)
     - 33.9 / 25.8 / 22.2
     - 34.0 / 26.0 / 22.2
   * - Setup at SS, hold at FF (ps)
     - +7.9, +7.3
     - +8.3, +7.3
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Static IR drop, power
     - 1.64%, 71.74 mW
     - 1.64%, 71.73 mW

Rebuild from an empty folder
============================

``make signoff`` on a fresh clone of commit 3229df8 with an empty build folder, on 8 threads, with
``HOME`` empty and a clean environment. Placement matched route_skew's bit for bit, but the tree
step mirrored one cell more (28,320 against 28,319), so the layout differs slightly from the tree
on. The first detailed route was killed by the kernel's memory limit while other runs shared the
machine, and was started again. Stage times: global route 2,489 s, detailed route 7,048 s (two
whole-die reroutes of the bias-bank short that sign-off does not see, as before). The ECO took 7
clock nets and converged in four rounds (6, 3, 5 and 0 markers on rerouted nets).

Result: **SIGNOFF PASS hdmb, 28 checks passed**, and every own check passed::

    scan       PASS  16 chains shifted through, 74 to 919 flops each
    xreset     PASS  no control output depends on the start state in 600 core_clk cycles after reset
    vt         PASS  SLVT 5.09% of 72385 cells, limit 35.0%
    spares     PASS  0 of 80 squares under 1.5%, lowest 1.547% in square 2,7
    floorplan  PASS  utilization 53.1%, die 217.08 x 144.72 um, pins 2625 north, 180 west
    clocks     PASS  func PASS, shift PASS; ... clock-pin slew 45.0 ps, SPEF parasitics
    signoff    PASS  SIGNOFF PASS (exit status 0)
    result     PASS  every check passed

Setup at SS +8.7 ps, hold at FF +7.5 ps (SS +29.2, TT +18.2), worst clock-tree pin 49.3, 43.7 and
42.9 ps at SS, TT and FF, port-register skew 34.0, 26.0 and 22.2 ps, register clock-pin slew
39.0 ps at TT, IR drop 1.64%, power 71.7 mW, routing, DRC and LVS clean. The clone's
``signoff/pending`` still held the clocks row, which the summary reported as passing. The B0 part of
that ``make signoff`` had not finished when the session ended. ``make views-selftest`` then built
every view of the rebuild's layout and passed (setup +8.7 ps at SS and hold +7.5 ps at FF in the
views' own timing, 2,560 free spare cells, 2,625 north and 180 west pins). Commits after 3229df8 change the
ECO scripts only by moving two list procedures into ``flow/lists.tcl``, and B0's make files.

Not checked: the ECO's checker rounds ran on layouts with seven changed nets; on B0, with over 300,
they did not converge (``runs/b0_eco.rst``).
