=========================
First full-size placement
=========================

The first placement of the whole block (``make place place_report``, 8 threads) ran on the
RTL with 8 flip entries. It reached detailed placement with a global-route estimate, and no
clock tree. Runtimes were 83 s for synthesis, 2.5 minutes for floorplan, pins, grid and scan
swap, 6 to 7 minutes for global placement with spares, and about 1 minute for repair and
detailed placement.

Floorplan
=========

The die is 217.89 x 145.26 um (3:2, long side north), sized from 8,676 um2 of cells (flops
counted at scan-flop size) and 7,491 um2 of macros at 52%. Utilization is 51.7% after the
floorplan, 52.6% with the 1,449 spare cells and 53% after repair. The eight write-buffer
macros stand in one row under the north band, and the bias banks stand on the south edge of
the east half in facing pairs. The project's floorplan check passes every item.

.. image:: place.png
   :width: 600

Timing
======

Setup at SS with ideal clocks is met with 29.5 ps to spare and no failing endpoint. The worst
path is the S2 decision of review finding B1, from a bias bank through the bit select to the
live bit of a write-buffer slot::

    u_bias_table.g_bank[0].u_bank.u_macro/rd_out[84] (fakeram_256x128)   239.8   239.8 ^
    ...  10 logic levels and 2 placement buffers
    u_issue.live[59]_reg/D (SDFHx1_ASAP7_75t_L)                                917.4 v
    library setup time  -23.1,  clock uncertainty  -30.0
    29.5   slack (MET)

Other S2 endpoints from the banks are a queue entry's valid bit (+48.0 ps), a flip entry's
state (+58.7 ps), the read-credit return (+39.1 ps) and a queue chain tail (+37.0 ps). The
bank clocks are not yet tapped early, so that margin of up to 150 ps is still in hand for the
clock tree.

Hold at FF is 8.8 ps short on five ``dmem_rdat_data`` inputs with a zero input delay. Hold is
repaired after the clock tree, so this run does not judge it.

Global routing as an estimate has no overflow at 21% usage (M2 39%, M3 42%, M4 18%, M5 and M6
8.5%, M7 1%), with 583,206 um of wire. The SLVT share is 7.8% of the cells after placement,
against a limit of 35%.

Own checks
==========

The project's own scripts ran on the same placed database (``make checks``). All 16 chains
return a walking one and a pseudo-random pattern after exactly their listed lengths, 913 or 914
flops on core_clk and 74 on cfg_clk, with no inversion from end to end. No control output is
unknown in 600 cycles after both resets at their minimum lengths. SLVT cells are 4,155 of
53,141 (7.82%). Spare cells miss the density target::

    FAIL square 6,3 (x 120.5-140.5, y 60.5-80.5): spare 0.741% of cell area

Eight of 80 squares fall short. Four lie in the column just west of the bias banks, where
detailed placement moved part of each spare group, flop included, into the squares to the east
(2.7 to 3.6%). The other four lie between 1.46% and 1.50%, because the flow sizes each group from
the cell area before spares and repair buffers are added. The fix, for the next placement, is to
size the groups with some headroom and to place each group inside its own square.

What was not checked
====================

No clock tree, routing, IR drop or DRC ran here. The FF timing used a newer FF Liberty of the
SIMPLE cells than the SS one (the flow's glob picks the 250407 file), which gives STA-1111
warnings on a few cells and should be pinned to one release before sign-off.
