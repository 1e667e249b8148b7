=====================================
B0 metal-only ECO on the A0 layout
=====================================

The ECO ran on the closing A0 layout (run route_close) with the scripts ``flow/b0_eco.tcl``,
``flow/b0_change2.tcl`` and ``flow/b0_change1.tcl``, the patches of ``eco/`` as they stand with the
drain-hold term of review finding M6 in change 1. The steps were run by hand with the environment
that ``make b0_layout`` passes (edit, route, final), followed by the GDS, ``make b0_checks``,
``make b0_timing`` and sign-off's equiv, rtl and frozen checks on ``signoff/hdmb_b0.toml``.

Result: both changes are proved equal to the patched RTL, and placement, the clock tree and the base
layers are unchanged. Two requirements are not met. Setup at SS fails by up to 181 ps on the bypass
into the S2 match terms, and the M1 layer differs by the V1 landings of the rerouted nets.

How the changes are made
========================

Every tap is traced from named registers (and a truth table over them where a gate has no name to go
by), through buffers and inverters. No net name is used.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Part
     - Edit
     - Spare cells
   * - Change 2, STATUS[3]
     - Spare SDFHx1 ``spare_0_1_2_flop_8`` (on ``clknet_leaf_9_core_clk_regs`` and chain position
       11944 of ``hdmb_scan_chains.txt``), set and clear from the ``dev_valid``, all-busy,
       ``core_addr_q``, ``core_we_q``, ``core_wdata_q[3]`` and reset nets, read through the access pin
       of the ``rdata_q[3]`` gate
     - 15 (14 gates, one flop)
   * - Change 1, S2 bypass
     - ``(~hit & ~bias_bit) | bypass`` on the 13 match-term gates, through their ``~s2_may_enqueue``
       pins, the two OR gates in front of them, the pass gate's ``~s2_in_window`` pin and a copy of the
       product for the six queue-valid loads
     - 9
   * - Change 1, early cancel
     - The 81 logic loads of the 24 marked flags moved to spare tie nets, so the marked-write summary
       becomes the queued-write summary
     - 0
   * - Change 1, drain hold (M6)
     - Each entry's ``~drain_count[6]`` pin of the hold gate takes ``~(drain_count[6] & (state[2] |
       cancel_settled))``, with A0's re-arm net as ``cancel_settled`` (built from three spares for
       entry 2, where A0 has none)
     - 11

``scripts/check_b0_spares.py`` reads the count that the scripts write:

::

    change1: 20 spare cells (20 listed), at most 30: ok
    change2: 15 spare cells (15 listed), at most 30: ok

Routing
=======

The edit step writes 141 changed nets. The route step reads the edited DEF, turns the other 71,814
signal nets into special nets with their shapes, and routes the changed nets alone. A first run left
one short that 60 passes did not clear, where a held M2 wire ran over a spare's output pin, so held
nets with M1 or M2 shapes over a taken spare (42 here) are routed again as well. The router ended
with 0 violations in 15 passes (15.6 min, 11.6 GB peak at 4 threads). The final step writes the 183
routed nets back into the edited database from the route step's DEF.

Sign-off checks
===============

::

    PASS  equiv        6 of 6 items passed, 42 s
    PASS  rtl          7 of 7 items passed, 623 s
            note: not a full proof: 4 of 44181 compare points rest on 20000 random cycles
            (queue_free_count[1], queue_free_count[2], queue_free_count[3] and 1 more)
    FAIL  frozen       7 of 8 items passed, 124 s
            fail layer/M1: 173 changes: _01220_ (VIA12 new at 188.865 5.589), _01246_ (VIA12 new at
            4.833 30.699), ... and 168 more

Frozen passes placement, clock tree, base layers, pins, pin order, outline and V0 (figures:
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted``
183). As a check on the check, the A0 database against the B0 netlist fails equiv with 264
registers (``u_conflict_queue.tail[0]_reg`` and others). Outside sign-off, ABC's ``cec`` proved the
edited netlist equal, register by register with scan off, to a Yosys reading of the patched RTL and
to ``files.synth`` (13,588 registers; the 24 marked flags and 260 spare flops are unread).

Layout XOR
==========

``scripts/layout_xor.py`` on the two GDS files, layers without differences left out:

::

    M1 19/0                FAIL          0.0501     282  2.60 1.83 193.12 55.41
    M2 20/0                changed      19.8594   13192  1.11 1.49 195.84 108.59
    V1 21/0                changed       0.3276    1011  1.80 1.49 194.92 108.16
    M3 30/0                changed      33.4791    9882  1.12 1.49 195.86 108.60
    M4 40/0                changed      30.0850    4517  1.10 1.78 195.87 108.17
    M6 60/0                changed      71.5560     366  2.87 6.14 191.94 108.13
    layout_xor: 1 layers at or below M1 differ

Every M1 difference is 18 by 11 nm, the half of a VIA12's M1 enclosure that stands past the end of a
cell pin. The cell shapes on M1 and every layer below it are unchanged, but a rerouted net lands on
its pins at new places, and a new connection (every spare output) needs a landing that A0 did not
have. The XOR was seen to fail on an M1 change and pass on an M2 change alone
(``make b0_checks_selftest``).

Timing
======

Both layouts extracted by ``extract_parasitics``, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slack
     - A0
     - B0
   * - Worst through the match-term gates, bank to S2 (``_68704_``)
     - +5.9 ps
     - −157.0 ps
   * - Worst through the match-term gates, any start
     - +5.9 ps
     - −181.3 ps (``_68610_``)
   * - Pass path, ``_76834_`` to ``u_issue.s3_valid_reg``
     - +19.0 ps
     - −18.6 ps
   * - Worst setup, whole block
     - +5.9 ps
     - −181.3 ps
   * - Worst hold, whole block
     - +7.4 ps
     - −5.0 ps (scan input of ``g_entry[11].entry_marked_reg``)

The bypass is not ahead of the bias bit in this layout. ``marked`` leaves its gate at 1,035 ps,
after three hold buffers on the ``rearmed[6]`` input (365 ps), against 1,049 ps for the bias bit.
The two spare NAND2s behind it drive 5 and 8 loads over several microns (116 and 153 ps). On the pass
path the bias net carries the tap of the product copy. The hold miss is on a scan link whose flag
lost its logic loads.

Not done
========

- Setup and the M1 freeze are open, as above. A bypass gate of its own next to each group of match
  gates, and a second copy of the eight-load term, would take about 6 more spares (26 in change 1)
  and are estimated to leave some 30 ps short, since ``marked`` itself arrives late. Keeping the A0
  landings of pins that stay on their nets needs the router to reuse them, which it does not.
- ``make b0_layout`` was not run end to end through make, and the ECO has not yet run on a second A0
  layout.
- Routing, DRC, LVS, timing and the other sign-off checks were not run on B0. The bench check would
  run the A0 run list on the patched testbench, three of whose runs B0 changes on purpose.

Rerun through make
==================

``make b0_synth b0_design b0_layout b0_checks`` then ran on a clean clone of commit a6bc758 against
the same A0 layout (4 threads). Resynthesis took 91 s, the edit step 394 s, the route step 812 s,
the final step 22 s and the GDS 10 s. The spare counts and the XOR came out as above::

  change1: 20 spare cells (20 listed), at most 30: ok
  change2: 15 spare cells (15 listed), at most 30: ok
  M1 19/0                FAIL          0.0501     282  2.60 1.83 193.12 55.41
  layout_xor: 1 layers at or below M1 differ

so ``b0_checks`` fails on the M1 landings, as it should. Sign-off's full run on B0 (timing with
extracted parasitics, routing, DRC, LVS, electrical and the rest) has not been made, and the B0
views have not been built.

Rerun on the present A0 layout
==============================

The ECO then ran through make on the A0 layout of the present flow (``6_final.odb`` with SHA-1
258e6ee8), first with the scripts as they stood and the route landing every new V1 inside its M1
pin, then with the fixes below. Both runs used 4 threads. The second run routed in three rounds of
the held-net route (9.4 min and 10.5 GB peak in the last), and its edit step took 462 s.

Setup at SS, cause
------------------

On this layout the hold buffers on ``marked`` are no longer on its critical input, and the misses
came from long wires hung on A0 nets and on single x1 spares. The first run read, at SS::

  u_flip_engine.state[2][2]_reg/QN      4 loads  31.5 fF   405.7 ps slew
  _52290_/Y (INVx1_ASAP7_75t_R)         9 loads  38.1 fF   435.8 ps slew   201.1 ps
  _59884_/Y (NAND2x1, marked)                                               877.0 ps
  spare_4_1_0_nand2_1/Y (bypass)        5 loads  20.5 fF   267.7 ps slew   128.9 ps
  spare_4_1_1_nand2_1/Y                 3 loads  12.1 fF   154.4 ps slew    99.4 ps

The drain-hold gates of entry 2 sit at the hold gate, 130 um from the entry's state registers, so
their inputs put long wires on the state register outputs and on the inverter ``_52290_``. That
slowed every path from ``state[2]`` (worst −90.9 ps at ``u_lookup.s2_line_bits[2]_reg``). The one
bypass gate drove five loads spread over 70 um. The OR term of the eight eastern match gates took
an inverter and a NAND2 behind the OR gate, which put two levels on the bias path (−29.7 ps at
``_68610_``).

Setup at SS, fix
----------------

In ``flow/b0_change1.tcl`` and ``flow/b0_eco.tcl``:

- The bypass takes a spare copy of the marked NAND2, with each input taken above its buffers, so
  that no hold buffer of A0 is on it.
- Loads of the bypass within 20 um of each other form a group (three here). Each group has its
  own marked copy next to the marked gate and its own bypass gate, so every long wire is driven by
  a spare that drives nothing else.
- Where a match term comes through an OR gate, the OR's own ``~s2_may_enqueue`` pin takes
  ``~s2_may_enqueue | bypass``. The hit and bias inputs of the OR gain no level.
- The product copy keeps its NAND of the two match nets at the product gate, and its second NAND
  sits at its six loads.
- The ``cancel_settled`` gates of entry 2 sit by the state registers. A state tap with no pin
  within 20 um of its drain-hold gate goes through a spare inverter next to the tap (all eight
  entries here), so the long wire is on the inverter.

Every spare is an x1 cell (``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI21x1``, ``AOI22x1``, all
``_L``), so there is no stronger spare to choose. The nearest free spare of the function is taken.
Change 1 now uses exactly its 30 spares, 11 for the S2 terms and 19 for the drain hold::

  change1: 30 spare cells (30 listed), at most 30: ok
  change2: 15 spare cells (15 listed), at most 30: ok

Timing
------

``make b0_timing`` on both layouts, extracted by ``extract_parasitics``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Slack at SS
     - A0
     - B0 before
     - B0 after
   * - ``_68704_``, bank to S2
     - +20.6 ps
     - −41.2 ps
     - +21.0 ps
   * - ``_68610_``, through the OR term
     - +17.2 ps
     - −29.7 ps
     - +14.2 ps
   * - ``_68719_``
     - +12.7 ps
     - −26.9 ps
     - +12.5 ps
   * - ``_79796_``
     - +72.9 ps
     - +29.1 ps
     - +15.5 ps
   * - Pass path, ``_76834_``
     - +29.9 ps
     - +47.5 ps
     - +48.1 ps
   * - Worst through a taken spare
     - none
     - not measured
     - −16.6 ps
   * - Worst setup, whole block
     - +7.9 ps
     - −90.9 ps
     - −16.6 ps
   * - Worst hold at FF, whole block
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
   * - Worst hold at FF through a taken spare
     - none
     - not measured
     - +43.5 ps

The marked copy has no hold buffer, and every path through it and the other spares holds by
43.5 ps or more at FF. The hold miss on a marked flag's scan input from the earlier run does not
occur on this layout. The one setup miss left is the product copy for the six queue-valid loads
(``u_conflict_queue.valid[18..23]_reg``, −6.3 to −16.6 ps)::

  place2984/Y (BUFx3_ASAP7_75t_L)        15 loads  24.0 fF     66.1  1103.4
  spare_3_2_1_nand2_1/Y (NAND2x1_L)       1 load    5.0 fF     60.0  1163.3
  spare_4_2_1_nand2_1/Y (NAND2x1_L)       6 loads   7.5 fF     47.0  1210.4
  u_conflict_queue.valid[22]_reg/D                                   1285.4   −16.6

Two x1 NAND2s stand in for A0's AND2x2 on the bias path there.

Sign-off checks
---------------

::

  PASS  equiv        6 of 6 items passed, 37 s
  OPEN  frozen       7 of 8 items passed, 106 s
          fail layer/M1: 312 changes: _01213_ (VIA12 new at 137.835 27.153), ...

The M1 item stands on the pending list, so frozen reads OPEN. It gives ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 334. The rtl check was not run on this layout.

Layout XOR and the V1 landings
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - M1 XOR
     - Shapes
     - Nets routed
   * - Earlier run (route_close)
     - 0.0501 um2
     - 282
     - 183
   * - Before the fixes, V1 inside pins
     - 0.0543 um2
     - 304
     - 188
   * - After the fixes, V1 inside pins
     - 0.0898 um2
     - 503
     - 337

Landing V1 inside the pins does not keep M1 as in A0. Of the 304 shapes of the first run, 233 are
A0 landings that are gone, because every changed or released net loses its whole wire and the
router lands elsewhere on its pins. The other 71 are new landings whose M1 enclosure stands past a
pin edge. Of the 1,197 VIA12 of the routed nets in that run, 166 have an M1 enclosure outside the
pin shapes, against 326 of 1,164 on the same nets in A0. With ``pin_access
-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1`` on the edited layout, the preferred access
point of ``_65692_/Y`` (``INVx1_ASAP7_75t_R``) is at (117, 45) nm in the cell, on the top edge of
the lower stub of Y. A VIA12 there (18 by 22 nm on M1) stands 11 nm past the stub, although the
18 nm wide bar of the same pin holds one. So the router's via-in-pin option does not hold the M1
enclosure inside the pin in this OpenROAD version. The later rounds of the held-net route route
more nets again, which adds differences of both kinds. After the fixes 402 of the 503 shapes are
A0 landings that are gone and 101 are new ones.

Not done
--------

- Setup at SS misses by 16.6 ps on the six queue-valid loads of the product copy.
- The M1 freeze is open. Keeping it needs the route step to keep each changed net's A0 wiring at
  the pins that stay on it and to land new connections on the pin bars. The router option alone
  does not do either.
- 99 router markers were left on rerouted nets after the three rounds of the held-net route.
- The rtl check, routing, DRC, LVS and the other sign-off checks were not run on B0.

Full sign-off on route_eco's layout
===================================

``make signoff`` on the seeded clone of run route_eco built B0 from that run's A0 database with the
scripts of commit 3229df8 (edit 406 s, five rounds of the held-net route of 608 to 903 s each, on
4 threads) and ran sign-off on ``signoff/hdmb_b0.toml`` for the first time. The router check's
markers on rerouted nets did not fall from round to round::

    held: round 0, 84 router markers on rerouted nets, 60 held nets in them
    held: round 1, 83 router markers on rerouted nets, 59 held nets in them
    held: round 2, 85 router markers on rerouted nets, 66 held nets in them
    held: WARNING 151 router markers left on rerouted nets after round 4

The router's checker also reports some 275 markers on route_skew's A0 layout, where sign-off's
routing check finds none, so part of these markers are ones that sign-off does not judge, and the
rounds chase them as well. Sign-off ended in SIGNOFF FAIL with 19 checks passing, among them equiv,
rtl, lvs, clocks, crossings, ir and power. The rest:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result and cause
   * - slack
     - setup at SS -15.8 ps on 6 endpoints (``u_conflict_queue.valid[22]`` and others), listed in
       ``signoff/pending``; hold +7.3 ps at FF
   * - frozen
     - layer/M1 424 nets with new VIA12, listed; placement, clock tree, base layers, pins, pin order
       and outline unchanged
   * - drc
     - M2.S.6 16, M3.S.6 29 and M4.S.2 2 markers (corner-to-corner and horizontal spacing), between
       rerouted and held wires
   * - routing
     - did not run to the end: a tile of the rule check was killed by the kernel's memory limit while
       a full detailed route shared the machine
   * - electrical
     - 20 pins over 320 ps of slew at SS (worst ``spare_9_0_1_aoi22_7/B2`` 511 ps), inputs on x1
       spare outputs with long wires
   * - bench, gatesim, coverage, mutants
     - the B0 sign-off configuration ran A0's run list, three of whose runs B0 changes on purpose
       (``full`` then ``handover`` reads the new STATUS bit, ``devflip`` and ``marked`` then ``rearm``
       meet the bypass). ``make b0_design`` now gives B0's own run list, with which all four pass
       (below).
   * - record
     - ``runs/signoff.csv`` has no B0 row yet

The own checks: ``b0_spare_count`` passes (30 and 15), ``b0_xor`` fails on M1 (700 shapes,
0.1248 um2, against this A0 layout), and the scan and clock checks did not find the B0 database on
that run, which commit daa361d corrects.

With commit daa361d, ``signoff run signoff/hdmb_b0.toml --only bench,gatesim,coverage,mutants`` on
the same B0 layout, now with B0's run list (7 B0 runs and 11 A0 runs whose results B0 keeps), and
the scan and clock checks on the B0 database then passed (worst clock-tree pin 49.3, 43.7 and
42.9 ps at SS, TT and FF)::

    PASS  bench        22 of 22 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  gatesim      36 of 36 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 278 s
    scan shift passed on 16 chains, 2805 cycles

Not run on B0: the routing check to its end, a sign-off run with ``--record`` for B0's row in
``runs/signoff.csv``, and the views.

Routing that keeps the landings
===============================

Cause. The held-net route removed every wire of a changed net, so each V1 landing at a pin that
stayed on the net was made again, and sign-off's frozen check found 424 nets with a new VIA12.
That check reads a via by its name and point on every layer that it spans, so a VIA12 at a new point
counts as an M1 change even where its M1 enclosure (18 by 22 nm) lies inside the cell's M1 pin and
the M1 mask does not change.

Fix (``flow/landings.tcl``, commits 62acb28 to 47cb338). In the routing session every rerouted net
keeps the VIA12 landings that its wiring has on cell pins, with the A0 M2 patch where one stands on
the landing. Each landing goes to the net that now holds its pin. Its M2 enclosure and patch become
a terminal of that net in place of the pin, and its cut and M1 enclosure stand as obstructions,
since the global router leaves out a net that has special wires. The router joins the terminals on
M2 and above. A bare landing takes no V2 on top, which had left M2 under its minimum area (11
markers in trial L2). Every signal pin of a taken gate spare gets a new landing on a vertical M1 bar
and an M2 track of its own with 100 nm free on the track, because the tie nets had landed a spare's
inputs side by side on one track, where pins with different nets could only be reached through
each other's landing. An old landing is removed only where its M1 enclosure lies inside the pin.
Rounds after the first route only the nets of markers that A0's own check (277 markers, none of them
judged by sign-off) does not have, on the layout of the round before.

Trials by hand on the rebuild's A0 layout (run route_eco), round 0 only, then ``make signoff-b0``:

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 14 22

   * - Trial
     - Route
     - Nets
     - Router left
     - Markers on rerouted nets, VIA12 gone and new
   * - L1
     - landings as special wires of their nets
     - 211
     - 1 net routed
     - the global router skipped every net with special wires
   * - L2
     - landings as terminals, 15 passes (45 min)
     - 204
     - 7
     - 90 (66 corner spacing, 11 M2 minimum area, 5 shorts); 0 and 45
   * - L3
     - new output landings inside vertical bars, no V2 on landings, 6 passes
     - 198
     - 27
     - 94 (61 corner spacing, 18 shorts); 0 and 45
   * - L4
     - every pin of a taken spare landed anew, 5 passes
     - 250
     - 33
     - 110; 73 and 136
   * - release, round 0
     - A0 patches kept, V2 allowed on them
     - 250
     - 30
     - 104 (73 corner spacing, 16 shorts)
   * - release, round 1
     - the 144 nets of those markers
     - 144
     - 36
     - 139

In L2 the XOR found 28 M1 shapes (0.0055 um2): the router's own landings on spare outputs, placed
on horizontal pin bars, where a VIA12's 22 nm enclosure does not fit in an 18 nm bar. The script
now places those itself. The corner spacing markers are between a rerouted wire and a held one. The
router checks that rule against held wires, which it sees as special, less than against nets, as
run route_eco found for the A0 ECO. Rerouting the held net of each marker in the next round made new
ones against other held wires (104, then 139), as the earlier non-incremental rounds had (84, 83,
85, 96, 151). The rounds now stop when one leaves no fewer markers than the round before.
