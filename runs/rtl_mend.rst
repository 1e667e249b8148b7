==============================================
A0 and B0 after the three RTL mends
==============================================

Commit f7011c7 changed the frozen RTL for three failing testbench runs: the RdOwnNoData opcode was
ItoMWr's (00110 for 00101), CANCEL_COUNT added one however many entries cancelled on one edge, and
A0's early cancel took only a marked write, so a host holding a dirty line's GO for its write-back
credit behind queued unmarked writes hung the bridge (design review M4). The shift constraints
were mended at the same time, since they held ``scan_en`` at the port and OpenSTA passes no clock
edge through an ICGx1 whose SE is held at 1, which left 9,354 of 13,855 registers without a clock
in shift timing. Both layouts were therefore built again from synthesis.

The run
=======

``make final THREADS=8`` started in a fresh clone of f7011c7 with an empty build folder, and
``make signoff THREADS=8 B0_THREADS=6 SIGNOFF_ARGS=--record`` followed in the same clone, which was
brought forward to e0ee10c before the ECO stage. Between the two commits only the ECO stage, the B0
scripts, the checks, the constraints of the shift mode, documents and tests changed, so every stage
up to detailed routing ran on the files of e0ee10c, and the content stamps reran none of them.

Synthesis gave 51,461 cells (52,073 before, the 24 marked flags of the queue and their logic gone).
Run times on 8 threads: synthesis 100 s, placement 516 s, clock tree 370 s, global route 2,903 s,
detailed route with the two usual reroutes of the bias-bank short that only the router check
reports 7,375 s.

Setup after routing
===================

Global routing ended at +10.6 ps at SS on its estimates. On the extraction of the routed block the
ECO stage read -42.0 ps and 213 failing endpoints (waiting FIFO, write-slot live bits, spill page,
flip states), all behind the bias bank's bit select::

    u_bias_table.select_bit[3]_reg/QN (SDFHx1)   15.4 fF  199.0 ps slew  141.7 ps
    _65614_/Y (INVx1_ASAP7_75t_R)                15.6 fF  203.7 ps slew  155.8 ps
    ...
    u_flip_engine.spill_page[1]_reg/D                                   -42.0 ps slack

The resizer in the ECO stage reads global-route estimates, on which it found the block at +1.3 ps
after two Vt swaps, so it left the miss. The ECO stage now first sizes up drivers on the extracted
wires (commit e0ee10c): on the worst path each driver is tried one drive step larger, slowest output
edge first, and kept if the worst slack rises. On this layout three cells were taken::

    eco: worst setup -42.0 ps, worst hold 6.6 ps, hold target 0.0 ps
    eco: sized up _65614_ to INVx2_ASAP7_75t_R, worst setup -1.3 ps
    eco: sized up _66342_ to AND2x4_ASAP7_75t_R, worst setup 1.6 ps
    eco: sized up _66368_ to NAND2x1p5_ASAP7_75t_R, worst setup 2.8 ps

The first attempt sized up the slowest driver of every path under the target at once, which went
from -42.0 to -1.3 ps in its first round and then swung between -8.5 and -13.5 ps, because each
larger cell slowed the stage before it. That version was not committed.

The held-net route of the ECO took the three cells' nets and four slow clock nets and converged in
four rounds (11, 2, 1 and 0 router markers on rerouted nets).

A0 sign-off
===========

::

    SIGNOFF FAIL hdmb (not signed off): 25 passed; failed: drc, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  drc     fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (182.72, 2.08) in hdmb, (182.75, 2.08) in hdmb, (182.72, 5.53) in hdmb and 3 more
    FAIL  clocks  fail port_skew/func/SS/core_clk: 0.060916 ns (at most 0.05), u_response.rdat_data_q[270]_reg/CLK at 0.4492, mean 0.3883; 15 of 2633 port registers over

Setup passes in both modes at every corner (+2.0 ps at SS in ``func``, +789.8 ps in ``shift``),
hold is +32.8, +22.2 and +9.9 ps at SS, TT and FF, and routing, LVS, equivalence, crossings,
electrical, IR drop (1.64%), power (71.8 mW), coverage (99.1% of lines, 97.9% of branches) and
mutants (100%, 95% on control) pass. ``record`` wrote the run's figures to ``runs/signoff.csv``.

The DRC markers lie at bias bank 2's east pin edge, on the detailed-route wires of its ``we_in``,
``addr_in[4]`` and ``addr_in[0]`` pins (nets ``net4540``, ``net3658`` and ``net3486``), where a wire
end stands 24 nm from a pin shape. The ECO stage did not touch these nets, and neither the router's
own count nor its checker reports them. The port skew comes from the clock tree, which is not
bit-repeatable: here the leaf of 15 response data registers lands 61 ps after the mean, where run
signoff_clean had 34.0 ps at most. Both misses stand in ``signoff/pending``. Neither was worked on
in this run.

B0
==

The B0 patch of change 1 now holds only the bypass and the drain-bound term, since the early
cancel on any queued write is A0's, and the queue's marked flags, which the old ECO tied off, are
gone from A0. The ECO of change 1 was written anew for the A0 netlist, which forms
``P = ~hit & ~bias_bit`` in one OA31 and inside two AO211 gates (specification, section Size of the
changes). It was first run on the clock-tree database of f7011c7, where sign-off's ``equiv``
passed against the resynthesized patched RTL at 29 spare gates. A version that gave the bypass to
the loads of the OA31 alone left 93 registers different (the tail bits and the waiting FIFO), and
its first spare counts were 71, 51, 46, 39 and 32 before the bypass was built as one AOI21 per
group and ``cancel_settled`` from the fewest A0 conjunctions.

On the final A0 database the edit took 652 s on 6 threads::

    b0: change2 uses 16 spare gates
    b0: ~bias_bit _35008_, 2 gates with P inside
    b0: bypass uses 15 spare gates
    b0: change1 uses 29 spare gates
    b0: 125 nets to route

The held-net route ran four rounds (25, 11, 6 and 8 router markers on rerouted nets). The fourth
left no fewer markers than the third, so the third round's layout stands, with 6 markers on
rerouted nets (corner and metal spacing, and end-of-line keep-out at ``b0_change1_35``).

B0 sign-off
===========

``make signoff`` was stopped after A0's summary and B0's layout was built beside A0's sign-off
(``make b0_synth b0_design b0_layout``), then ``make signoff-b0 SIGNOFF_ARGS=--record`` ran on it::

    SIGNOFF FAIL hdmb_b0 (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
    FAIL  slack    fail setup/func/SS: -0.002451 ns (at least 0), u_flip_engine.go_line[4]_reg/QN to u_lookup.s2_line_bits[1]_reg/D; 1 of 28659 endpoints miss
    FAIL  routing  fail rules/Corner_Spacing/M3: 1 ... _09523_ and _22318_ at 90.387 10.053 um
                   fail rules/Corner_Spacing/M4: 1 ... _22407_ and _22494_ at 93.502 15.252 um
    OPEN  frozen   fail layer/M1: 106 changes: _01270_ (VIA12 new at 4.833 30.627), ...

``drc`` and ``clocks`` fail on A0's markers and A0's port skew. Equivalence to the patched RTL,
LVS, electrical, IR drop, power, bench, coverage (99.1%, 97.9%), mutants (100%, 95%) and gatesim
pass. Hold is +30.7, +16.3 and +7.2 ps at SS, TT and FF. The own checks: both changes within 30
spares (29 and 16), the XOR finds no difference at or below M1, spare density lowest 1.574%, and
all 16 chains shift through.

The slack miss is on an A0 path that B0 changes only in its wires: its NAND2x1 ``_50557_`` drives
16 fF at 215 ps of slew. B0's route does not run the ECO stage's sizing, which would be the next
step. The rows of ``signoff/pending`` for these misses were written after the run, so both
verdicts read FAIL rather than OPEN.

``make views`` and ``make views-selftest`` ran on the A0 layout, and ``make b0_views`` on B0's (45
spare cells marked). Their timing reports agree with sign-off: A0 +2.0 ps setup and +32.8 ps hold
at SS, +9.9 ps hold at FF; B0 -2.5 ps, +30.7 ps and +7.2 ps. Not run: ``signoff run --release`` on
either layout, and the views self-test on B0's views.
