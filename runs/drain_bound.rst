==============================================
The drain-bound mend and a rebuild towards it
==============================================

Commit a139e40 changed the flip engine for the failing testbench run ``dirty_page``: a cancelled
entry that is still owed a GO no longer raises ``host_hold`` at the drain bound (design review M6).
B0's change 1 had carried that term, so it shrank to the bypass of marked writes. Two misses of run
rtl_mend were worked on at the same time, the port-register skew and the DRC markers at bias bank
2's pins. This record covers trials on rtl_mend's databases and a rebuild from synthesis, whose A0
and B0 were signed off after two changes to the ECO's held-net route and one to B0's change 1.

DRC markers at bias bank 2
==========================

Each M4.S.2 marker of run rtl_mend lies between two shapes of the fakeram_256x128 abstract. Its
signal pins are 24 nm squares at the macro edge, and the macro's M4 supply stripes end 48 nm from
the edge, so a pin whose rows overlap a stripe faces the stripe's end 24 nm away::

    40/251 (166.098,2.040;182.722,2.136)   stripe of bank 2, in the macro
    40/251 (182.746,2.064;182.770,2.088)   pin we_in, in the macro
    40/0   (182.758,2.064;197.481,2.088)   route from the pin centre eastward

A KLayout space check of M4 over the whole GDS found 268 such end gaps, every one inside one of the
12 macros and none elsewhere. The deck runs on 66 windows of the die, and the window over bank 2's
pins finds three of them. The same six markers came back on the trial layout below and on B0's, so
the windows do not move with small changes. No route can change these gaps, so they are listed as
a ``tool:`` row, and the own check ``macro_gaps`` (``scripts/check_macro_gaps.py``) stands in. It
fails on any M4 end gap under 40 nm outside the abstracts, and passes on rtl_mend's layout (268
gaps inside the macros, none elsewhere). Its self-test fails on a wire end 30 nm from a stripe.

Port-register skew
==================

On rtl_mend's layout our extraction put ``u_response.rdat_data_q[270]`` 64.6 ps after the register
mean (sign-off 60.9 ps). Its clock passes the rdat clock gate, three tree levels, a split of the
leaf and the leaf buffer, and then one more split buffer that the tree step's long-leaf pass added.
The late port registers all sit behind such a split. The ECO stage now moves each port register
more than 40 ps after the mean onto the nearest buffer net of its own gated tree whose output is
within 30 ps of the mean (within 25 um, at most 12 loads), and removes a split buffer that loses
all its loads (commit ac806a8).

Trial on rtl_mend's routed database: the edit moved 40 registers and removed 9 split buffers, and
the held-net route converged in four rounds (17, 3, 1 and 0 router markers). Sign-off's timing,
routing and DRC checks on it read:

============================  ==================  ==================
Figure                        rtl_mend            trial
============================  ==================  ==================
Port-register skew at SS      60.9 ps             35.5 ps
Setup at SS                   +2.0 ps             +2.5 ps
Hold at FF                    +9.9 ps             +8.9 ps
DRC                           6 markers M4.S.2    the same 6
============================  ==================  ==================

The first version of the trial left one net open: the resizer took a register output apart and put
it back with its old pins, the incremental global route dropped its wires (GRT-0304), and the pin
lists saw no change. The ECO stage now routes every signal net left without wires (commit 4fc0d6a).

B0 change 1 alone
=================

The bypass-only change 1 on rtl_mend's A0 database took 15 spare gates (29 before) and change 2
16, with 65 nets to route. The held-net route converged in three rounds (8, 1 and 0 markers), and
sign-off's timing and routing checks read setup +2.0 ps at SS and no router violation, where run
rtl_mend's B0 had -2.5 ps and two corner-spacing markers.

Rebuild
=======

``make build/hdmb/5_1_grt.odb THREADS=8`` ran in a fresh clone of a139e40 and ``make final
THREADS=8`` in the same clone at ac806a8, brought forward to 4fc0d6a before the ECO stage. No stage
up to detailed routing reran on those commits. Synthesis gave 51,480 cells. Global routing ended
with no overflow at +5.6 ps of setup at SS on its estimates. Detailed routing took 9,726 s, with
the usual two reroutes of bank 0's ``wdata[55]``, a short that only the router check reports.

The ECO stage read -8.3 ps on the extraction and took it to +9.0 ps with three larger cells. 169
port registers were more than 40 ps after the mean (latest ``u_host_rx.rwd_data_q[10]``, +78.2
ps). 153 of them moved, and 16 response registers at +41 to +43 ps, already on leaf nets, found no
earlier net. With hold repair, 148 nets were routed again. The held-net route, which reroutes all
changed and joined nets each round, did not converge: 100, 71, 63 and 88 router markers on
rerouted nets in its first four rounds, mostly corner spacing against held wires.

ECO route
=========

Routing every changed and joined net again in each round did not converge, so the ECO stage now
routes as B0 does (commit 8342a7a). Held shapes on M2 and above near the routed nets stand as
obstructions, against which the router weighs corner spacing, the first round stops after 8 passes,
and each later round starts from the layout of the one before and routes only the nets of the
markers that the start layout lacks. The router's own count in the first round read 1,700, 136,
45, 22, 22 and then 9 for the last three passes.

The first try of these settings counted only the markers on a round's own nets. Its first round
left one short and 34 other markers, the second round routed the short's two nets alone, and the
34 were never routed again. Sign-off's routing check found 26 of them (15 end-of-line keep-outs on
M4, 3 on M5, 4 end-of-line spacings, 3 corner spacings, one metal spacing), and its DRC 4 markers of
M4.S.2 at the same wires::

    fail rules/Lef58EolKeepOut/M4: 15 in .../routing/violations.txt: _09289_ and clknet_leaf_5_u_response.rdat_in_clk at 82.701 141.744 um ...
    fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (174.52, 140.03) in hdmb ...

Every round now counts every marker that the start layout lacks. On the same edit:

=====  =================  ===========================  ======
Round  Nets routed        Markers off the start layout  Shorts
=====  =================  ===========================  ======
0      206                35                            1
1      2 (the short's)    34                            0
2      22                 11                            0
3      4                  7                             0
4      2                  7 (round 3 stands)            0
=====  =================  ===========================  ======

The seven left are end-of-line markers of the router's bare check on two clock nets alone
(``clknet_0_u_issue.rreq_clk`` and ``clknet_leaf_21_u_response.rdat_in_clk``), which sign-off's
routing check, which leaves out the bare check's markers at its tiles' edges, does not report. The
ECO stage took 56 minutes on 8 threads, 40 of them in the held-net route.

A0 sign-off
===========

``make final`` and ``make signoff-a0 THREADS=6 SIGNOFF_ARGS=--record`` ran in the rebuild's clone
with the files of commit 8342a7a::

    SIGNOFF PASS hdmb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          rtl_mend            drain_bound
==============================  ==================  ==================
Setup at SS (func)              +2.0 ps             +7.1 ps
Hold at SS, TT and FF           +32.8, +22.2, +9.9  +21.2, +14.1, +7.7
Port-register skew at SS        60.9 ps             39.1 ps
Register clock-pin slew at TT   42.0 ps             38.0 ps
Router violations               0                   0
DRC markers                     6 (M4.S.2)          0
Static IR drop                  1.64%               1.64%
Power, workload at TT           71.8 mW             72.4 mW
==============================  ==================  ==================

The deck ran on 66 of the die's 330 windows and found no M4.S.2 marker, so none of the gaps inside
the SRAM abstract came up this time, and sign-off noted that nothing failed under the A0 ``tool:``
row for that rule. The row went. The gaps are still in the layout, and a window over a macro's pin
edge would report them again, as in run rtl_mend. The own check ``macro_gaps`` passed on this
layout.

B0 on the rebuild
=================

B0's change 1 first stopped on the rebuilt A0: ``b0: no ~bias_bit net beside the product gate
_68232_``. Synthesis now forms P in an OA21 whose second input comes through a placement buffer
(BUFx6f), and gives ``bias_bit`` as the NOR2 of P's two other inputs, where run rtl_mend had an OR3
of ``~bias_bit``. The script now compares inputs above their buffers and takes either gate
(commit 64dad84). Change 1 took 18 spare gates and change 2 16 and the flop, with 74 nets to route.

``make b0_layout`` and ``make signoff-b0 THREADS=8 SIGNOFF_ARGS=--record`` ran on the A0 above. The
held-net route, with the rounds that chase every new marker, left 10, 9, 7, 3 and 3 markers off the
start layout in its five rounds, and the fourth round's layout stands::

    SIGNOFF FAIL hdmb_b0 (not signed off): 25 passed; failed: routing, drc; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _01574_ and b0_change1_30 at 59.017 32.031 um
    fail rules/Min_Area/M2: 2 in .../routing/violations.txt: _44379_ at 86.319 36.531 um, spare_0_1_3_low at 13.617 30.591 um
    fail rule/V1.M2.EN.2: 1 of 'enclosure of V1 by M2 on one side : 5nm' at (86.32, 36.53) in hdmb

Equivalence to the patched RTL passed, as did setup (+6.3 ps at SS) and hold (+7.7 ps at FF).
The ``frozen`` check counted 64 nets with a VIA12 new or gone at a taken spare's pin, its
``tool:`` row. The four markers are listed in ``signoff/pending``. A first B0 on the A0 of the
first ECO try above had also carried that A0's 26 markers.

Own checks
==========

On A0 every own check passed except ``clocks``: scan (16 chains of 74 to 919 flops), reset from
random starts, SLVT 5.82% of 72,421 cells, spare density (lowest square 1.744%), floorplan,
``clocked`` (13,867 registers in each mode) and ``macro_gaps`` (268 gaps inside the abstracts, none
outside). ``clocks`` failed on two items::

    FAIL parasitics           core_clk: 5 tree drivers without parasitics in the SPEF, clkbuf_leaf_43_u_response.rdat_in_clk/Y, ...
    FAIL macro_window         core_clk tt func: 2 macro clock pins outside their window: u_bias_table.g_bank[2].u_bank.u_macro/clk -73.4 ps (window -40 to +80), ...

The five buffers drive nothing. Each was the leaf buffer or length repeater above a split buffer
that the ECO removed once its port registers had moved, and the ECO removed only the split buffer
itself. Since commit 9a4630a it also removes each buffer above that is left without a load. Its
edit step, run again on this routed database, moved 154 registers and left no clock buffer
without a load. A second clone then ran ``make eco`` and ``make final`` at commit 59359b7 (6
threads) on the same routed database: 203 nets routed, and the held-net rounds left 30, 29, 16, 12
and 12 markers off the start layout, so the fourth round's layout stands. On that layout ``signoff
run --only routing,parasitics`` passed both (no router marker), and the own clock check, on those
parasitics, passed every item but ``macro_window``, with the same bank arrivals as below. The full
sign-off and the other own checks were not run on it, and no B0 was built on it.

The bias banks come early against the register mean, where run rtl_mend had them within the
window:

=========  ===========  ===========  ===========
Bank       SS           TT           FF
=========  ===========  ===========  ===========
0          -47.4 ps     -36.5 ps     -29.8 ps
1          -46.0 ps     -35.2 ps     -28.5 ps
2          -97.7 ps     -73.4 ps     -59.4 ps
3          -100.6 ps    -74.9 ps     -60.0 ps
=========  ===========  ===========  ===========

Banks 2 and 3 come some 50 ps before banks 0 and 1 at SS. Traced back from the macro clock pins,
banks 0 and 1 sit behind ten buffers and their clock gate, banks 2 and 3 behind eight: the tree
step fed the gate of banks 2 and 3 from a net two levels nearer the root (a BUFx4f at (184, 15) um
off the trunk through (146, 28) and (134, 64) um).

Our own timing of this layout on sign-off's SS parasitics shows room to delay them. Paths out of
banks 2 and 3 have +101 ps of setup slack at SS and paths into them +13 to +16 ps, with +89 ps of
hold at FF; banks 0 and 1 have +93 ps out, +44 ps in and +36 ps of hold in. So some 60 ps of delay
at SS ahead of the gates of banks 2 and 3, and some 20 ps ahead of those of banks 0 and 1, would
bring every bank into the window and leave setup and hold met on the bank paths. The rebuild's
tree is new from synthesis on, and the port-register moves shift the mean by well under a
picosecond, so the early banks come from the tree step. Sign-off's timing met setup and hold at
every corner with them. No fix was tried in this run.

Not done in this run
====================

- The full sign-off of the ECO with the buffer removal of commit 9a4630a, and a B0 on it.
- A tree or ECO change that brings the bias bank clocks into their window, for instance delay
  buffers ahead of the clock gates of banks 2 and 3, with the bank paths timed again, since the
  bank clocks launch the bias bit into S2.
- More rounds or another approach for B0's last four markers.
- ``make b0_views`` on this B0. ``make views`` and ``make views-selftest`` ran on the A0, and its
  timing reports agree with sign-off (integration notes, section Hand-off views).
