=====================================
First clock tree and global route
=====================================

The first clock tree (``make cts``, 8 threads, 286 s) and global route (``make route`` up to
``5_1_grt.odb``, 81 s) ran on the placed design of `place_first <place_first.rst>`_, rebuilt
from the same inputs. Detailed routing was not run on the flow's database.

What the tree builder did
=========================

The builder put the 70 clock gates on a tree of their own (CTS-0011). With the macro clock pins
lifted before the tree, the four bank clock gates had no sinks, and the builder padded them with
15 delay buffers, so the banks were clocked at 723 ps against about 346 ps for the flops. The S2
decision path then failed setup at SS by 343 ps. ``flow/cts.tcl`` now removes those single-load
delay buffers and hangs each macro clock pin on a BUFx12 leaf beside the pin (a BUFx4f gave 83 ps
of clock slew on the 25 fF pin). Setup at SS after the tree went from -343 ps to +7.7 ps.

Insertion delay at SS is 330 to 425 ps at the register clock pins, 376 ps on average for
ungated flops and 369 ps behind clock gates. The write-buffer macros are clocked first, at about
147 ps. ``report_clock_skew`` gives 279 ps for core_clk, measured to a clock-gate pin rather than
between registers. cfg_clk has 36 ps of skew.

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
   * - Clock tree, placement parasitics
     - +7.7
     - +292
     - -57.1
     - -43.9
     -
   * - Global route, route parasitics
     - -19.3 (TNS -105.6)
     - +272.9
     - -43.9
     - -41.0 (TNS -22,500)
     - 0

Hold repair started with 15,127 failing endpoints, inserted 16,275 buffers (6.9% more area)
and stopped with RSZ-0064 before it had repaired every check. Nearly every remaining miss is a
bare QN to SI link of a scan chain or a north input with a zero minimum delay. Global routing
has no overflow (M2 41.5%, M3 44.3%, 642,299 um of wire), and the antenna check finds nothing
because the kit's LEF has no antenna rules.

A detailed route trial on a copy of the global-route database reached 80% of its first pass in
14 minutes with 11,492 violations and 22 GB of memory, and was stopped. Fill and GDS streaming
were tried on a copy and took 20 s and 6 s.

Next
====

Hold must close before detailed routing: a tighter balance between the gated and free clock
branches (about 95 ps apart now), hold repair on the global-route parasitics, and a placement
with the tie cells' fanout repaired (the reset synchronizers' set pins share one TIEHI with a
7.9 ns slew). Clock slew and port skew at the macro clock pins (review finding B4) were not yet
measured.

.. image:: route.png
   :width: 600
