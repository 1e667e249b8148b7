=========================================
Clock slew at every pin, and scan by gate
=========================================

The clean rebuild (run route_clean) missed the clock-pin slew of sign-off on one leaf, and the own
clock check then read slew only as a figure. Reading the extracted SS parasitics of that run
showed that the leaf was not alone: 29 clock nets had a load over 50 ps at SS, the worst 121.4 ps
at ``clkbuf_leaf_14_core_clk/A``, behind a delay-buffer net of 144 um on one BUFx12. The macro
clock gates (ICGx1) drove their leaf buffers over up to 26 um at 52 to 71 ps. The placement
estimate at the clock-tree stage already showed the same nets (worst 110 ps), so the tree step
could see them and did not act.

We tried four ways of repairing the tree, each on the placed database of route_clean with the tree
step cut short after the repair, and read the slew at every tree pin on the placement estimate
with the own clock check (SS, TT and FF).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Tree step
     - Worst tree pin, SS (ps)
     - North port registers from the mean, SS (ps)
     - West, SS (ps)
     - Notes
   * - As in route_clean (leaf split over 50 ps or 25 um)
     - 121.4 (extracted)
     - 50.3
     - 18.0
     - 286 leaves split in the trial of 111dbd1
   * - Gates upsized, repeaters over 60 um, any buffered net over 45 ps split with a new stage, three passes
     - 53.8
     - 56.6
     - 29.4
     - 489 nets split, 9,243 hold buffers at the tree stage
   * - Same, with the driver moved and cloned on its input net instead of a new stage
     - 81.2
     - 66.1
     - 86.0
     - the gated nets spread and the gates' nets reached 65 ps on ICGx5
   * - Same as the second, two passes, on the closing run's own placement (route_close, extracted)
     - 55.6
     - 53.1 (sign-off's measure)
     - 38.3
     - 431 nets split, 862 buffers

The clone keeps the depth but not the balance, so we kept the added stage and cut the passes to
two, since every pass moves the registers of the nets it splits by one buffer delay. Sign-off holds
port registers within 50 ps of the mean at every corner, so the north figure is the one to watch in
the closing run.

Scan chains grouped by clock gate
=================================

In route_clean 11,957 of the 15,371 hold buffers sat on scan links (QN to SI), 2,460 on inputs with a
zero minimum delay and 953 on functional paths. Of 13,834 links, 7,671 joined flops behind different
clock gates (or a gate and the free tree), and those took 7,720 buffers. Links within one leaf took
0.73 buffers each, since the 15 and 20 ps hold margins exceed the bare link's slack. The chain order
now keeps the flops of one gate together inside each 20 um of a chain's path.

.. list-table::
   :header-rows: 1

   * - Window along the chain
     - Links across gates
     - Scan link length (mm)
   * - none (route_clean order)
     - about 7,700
     - 28.1
   * - 10 um
     - 3,448
     - 39.2
   * - 20 um (committed)
     - 2,437
     - 50.8
   * - 40 um
     - 1,697
     - 63.1
   * - whole half-band
     - 684
     - 120.5

The counts were taken on the route_clean placement with the new order computed but not stitched.
The closing run's hold buffers are in its record (route_close): the links across gates fell to
2,437, but the links inside a gate kept a buffer each, so the total fell by 1,004 only.
