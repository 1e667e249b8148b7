=====================================
First routed layout and sign-off run
=====================================

The first layout to reach GDS was built from the placed trial database of
`place_first <place_first.rst>`_ with the flow of commit faf1491: clock tree, global route with
repair, and detailed route, all at 8 threads. Fill and the GDS followed with ``flow/finish.tcl``
and ``scripts/def_to_gds.py``, and ``signoff run signoff/hdmb.toml`` ran on it in both modes
with the configuration as it stood before commit c30ddd0. The timing ECO stage was tried and stopped (see below).

What changed before the run
===========================

Hold repair after the tree had stopped at -41 ps with 16,275 buffers. Allowing the kit's HB delay
cells for hold repair only, with a 15 ps margin at the tree and a second repair on global-route
parasitics, closed it with about 11,100 buffers. Tie cells now sit beside their loads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - Clock tree, first flow (cts_first)
     - +7.7
     - -43.9
     - 16,275
   * - Clock tree, this run
     - +7.4
     - -13.6
     - 10,940
   * - Global route, this run
     - +4.6
     - +9.6 (TNS 0)
     - 153 more
   * - Routed, OpenRCX in the flow
     - +8.4
     - -2.9
     -

Detailed routing took 55 minutes with a 25 GB peak: 22,971 violations after the first pass,
2,643 and 1,770 after the next two, and none after the sixth. Fill placed 292,376 cells.

Sign-off
========

The run took 34 minutes at ``-j 4``. Its verdict was FAIL. The classes of failure:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Count
     - Cause and fix
   * - structure
     - 29 + 35
     - Constant outputs and unread inputs of the fixed and unused port fields. Listed under
       ``[[allow]]`` with reasons (commit c30ddd0).
   * - crossings
     - 73
     - The ``[[crossing]]`` entries named RTL registers, the netlist has ``_reg`` instances.
       Renamed; ``--only structure,crossings`` then passed on this layout.
   * - slack
     - 1 + 4 + 17
     - Hold at FF in func by 0.8 ps on a spare flop's scan link; in shift, removal at the core
       reset synchronizer by up to 73 ps and scan-input holds by up to 52 ps, which the functional
       SDC hid from the flow. The flow now times those inputs with the shift SDC's zero minimum
       delays and keeps a 20 ps hold margin at global route.
   * - electrical
     - 27 + 30
     - Slew up to 328 ps against 320 ps at SS, and 30 ports that meet logic without a buffer.
       Repair now keeps a 20% slew margin, and those ports get a BUFx4.
   * - clocks
     - 41 pins
     - Clock-pin slew at TT up to 92.6 ps against 60 ps, on leaves of gated branches spread over
       50 um. Long leaf nets are now split (worst 55 ps at SS on the trial).
   * - rtl
     - 3,526 registers
     - The RTL-to-netlist comparison pairs registers by name. Synthesis recodes the flip-entry
       state machines, merges equal registers and names some flattened arrays differently, so
       175 RTL registers have no partner and their fan-out cones differ. ``equiv`` (synthesis
       against final netlist) and ``gatesim`` (all 12 bench runs on both netlists) pass. Open.
   * - record
     - 1
     - ``runs/signoff.csv`` did not exist yet.

Passed: lock, placement, size, grid, design, equiv, lvs (metal and vias traced to the pins, as
the kit has no LVS deck), coverage (99.3% lines, 98.2% branches), parasitics, corners, bench,
power, routing (0 router violations), ir, exceptions, constrained, sdc, gatesim, drc (66 of 330
windows, no violation outside the 20 rules that stock blocks break), mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +8.4 / +216.8 / +283.0 ps
   * - Hold slack, func SS / TT / FF
     - +18.4 / +9.3 / -0.8 ps
   * - Hold slack, shift SS / TT / FF
     - -73.3 / -63.5 / -50.9 ps
   * - Clock latency and skew (SS)
     - 348 ps, 94 ps
   * - Port skew
     - 37.9 ps
   * - Power (workload, TT)
     - 70.3 mW, 48.6 mW of it in the macros
   * - Static IR drop
     - 1.61% (11.2 mV)
   * - Wire length
     - 518,472 um
   * - Cells placed (fill aside)
     - 67,707, utilization 58.4%

Timing ECO
==========

The ECO stage extracted the routed wires, found 11 hold endpoints under its 5 ps margin and
inserted buffers on 16 nets. Its detailed route then started over on every net (940,807
violations at 30% of the first pass, and 30 GB), since rewriting the guides makes the router
rip up all wires, so it was stopped. The ECO stage now passes a block through unchanged when
its extracted timing meets setup and hold, and the margin is paid at global route instead.
