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
