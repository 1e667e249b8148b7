==============================================
The drain-bound mend and a rebuild towards it
==============================================

Commit a139e40 changed the flip engine for the failing testbench run ``dirty_page``: a cancelled
entry that is still owed a GO no longer raises ``host_hold`` at the drain bound (design review M6).
B0's change 1 had carried that term, so it shrank to the bypass of marked writes. Two misses of run
rtl_mend were worked on at the same time, the port-register skew and the DRC markers at bias bank
2's pins. This record covers trials on rtl_mend's databases and a rebuild from synthesis, which
reached the ECO stage but was not signed off in this run.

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

Not done in this run
====================

The rebuild was not signed off, and no B0 was built on it. The ECO rounds were still running when
the work stopped, as was a trial of the same held-net route with B0's settings (each round after the
first starting from the last layout, and held shapes as obstructions for corner spacing). The
next run needs an ECO route that converges on about 150 moved registers, then ``make signoff``.
