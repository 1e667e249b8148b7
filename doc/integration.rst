=================
Integration notes
=================

HDMB is delivered as one hard block, ``hdmb``, 217.08 by 144.72 um, with the views listed in
section Hand-off views. The chip uses it twice, once per CXL x16 port, and both instances come
from the same layout. Each instance sits between its port's transaction layer and the
device-memory fabric, abutting both on its north edge, and has its own clocks, resets, accelerator
link and register port. Nothing is shared between the two instances.

Clocks
======

``core_clk`` (1.0 GHz) and ``cfg_clk`` (100 MHz) enter on the west edge. They are asynchronous to
each other, and the block synchronizes everything that crosses between them. Every port budget
counts from the mean clock arrival at the block's registers, so the neighbours' clock must reach
their port registers at that time. The A0 layout gives the figures below (timing reports of the
functional mode).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mean clock arrival at the registers
     - SS
     - FF
   * - ``core_clk``
     - 381.9 ps
     - 232.1 ps
   * - ``cfg_clk``
     - 63.0 ps
     - 38.1 ps

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high. In mission mode
``scan_en``, ``test_mode`` and ``scan_in`` must be held low.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted at any time, together or
alone, and released in either order. The block synchronizes their release itself.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 22 ns (2 ``core_clk`` + 2 ``cfg_clk`` cycles)
     - All traffic, every flip and queued request, and every register
   * - ``cfg_rst_n``
     - 20 ns (2 ``cfg_clk`` cycles)
     - The cfg side of the register port only

Both clocks must run while either reset is low. After ``core_rst_n`` rises the block clears its
bias table in 256 cycles, then accepts device requests, and opens the host channels once
``dev_clean`` has been seen high. Firmware may use the register port at any time after
``cfg_rst_n`` rises. An access made while the core is in reset is completed when it leaves reset.
Firmware should set WINDOW_BASE before the accelerator asks for pages and change it only while
no flip is active and no page is device bias.

What the neighbours do on ``core_rst_n``
=========================================

``core_rst_n`` is the reset of every north channel, so the neighbours must treat it as their own
channel reset:

- The transaction layer and the device-memory fabric clear their credit counts and forget every
  request, GO and response that belongs to traffic from before the reset. No response to a
  request sent before the reset may be delivered after it.
- Each neighbour gives its initial credits after the reset, but none before the fourth
  ``core_clk`` edge after ``core_rst_n`` rises. A pulse sampled at the third edge may be counted or
  lost, so giving that credit again could leave the block one credit more than it can take.
- The accelerator gives up every page of the window, because the block's bias table returns to
  host bias. It writes its dirty lines back to device memory over its own path, drops the lines,
  and then raises ``dev_clean``. It must drive ``dev_clean`` low no later than the rise of
  ``core_rst_n`` if it holds any page, since the block samples it from the first cycle after the
  release and opens the host channels as soon as it has seen it high. Outstanding recalls and
  grants from before the reset are void.
- The register master is reset with ``cfg_rst_n`` and keeps ``reg_req`` low while that reset is
  asserted, since a request still high afterwards is taken as a new access. A write that was in
  flight when ``cfg_rst_n`` asserted is repeated after the reset.

Port budgets
============

The block's SDC gives each port a share of the cycle outside the block, counted from the mean
clock arrival. An input must reach the block's pin within that share after the mean arrival, and
the block delivers each output early enough to leave the same share to the neighbour before the
next edge. Every minimum delay is 0, so the hold checks on both sides assume that no output
changes before the mean arrival. This is why the neighbours' clock must match it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Ports
     - Clock
     - Outside the block
     - Mode
   * - North channels (``m2s_``, ``s2m_``, ``d2h_``, ``h2d_``, ``dmem_``)
     - ``core_clk``
     - 350 ps
     - both
   * - ``dev_``
     - ``core_clk``
     - 500 ps
     - both
   * - ``reg_``
     - ``cfg_clk``
     - 4.5 ns
     - both
   * - ``scan_out[14:0]``
     - ``core_clk``
     - 500 ps
     - functional
   * - ``scan_out[15]``
     - ``cfg_clk``
     - 4.5 ns
     - functional
   * - ``scan_in``, ``scan_out`` and the resets, chains 0 to 14 and ``core_rst_n`` on
       ``core_clk``, chain 15 and ``cfg_rst_n`` on ``cfg_clk``
     - either, at 100 MHz
     - 4.0 ns
     - shift

In the functional mode the resets are asynchronous and have no budget, and the scan inputs are held
low. The block bounds its own wire from each reset pin to the synchronizer to 1 ns. The SDC times
the ports with a BUFx4 driving each input and a BUFx8 driving each clock, and loads of 4 fF on the
north pins (15 um of wire to the abutting neighbour) and 20 fF on the west pins (about 100 um of
wire). The integrator's own wires may differ from these, and the Liberty views carry neither.

Channel limits
==============

The block counts up to 255 D2H Req credits and up to 255 credits on each of ``dmem_rreq`` and
``dmem_wreq``, so the transaction layer and the fabric must never give more than that. It gives 8
H2D Rsp credits. It ignores ``m2s_rwd_poison``, because the device-memory write channel has no
poison bit, so a poisoned host write reaches device memory as good data (specification, section
Open points).

Pins
====

Every signal pin sits on the north or west edge. The pin file lists them in order, one a line,
with direction, edge, layer and the middle of the pin's edge on the die boundary in um.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Contents and order
   * - North
     - Every host, CXL.cache and device-memory channel, 2,625 pins on M5 and M7, from west to
       east. The headers, credits and control signals take the west 40 um in the order M2S Req,
       M2S RwD, S2M NDR, S2M DRS, D2H Req, H2D Rsp and the four device-memory channels, each
       field from its low bit. The four data buses follow bit-interleaved as RwD, DRS,
       device-memory read and device-memory write, with each byte enable ahead of its byte and
       each write-mask bit after it. Neighbouring pins alternate between M5 and M7, and no pin
       touches a power strap of its own layer. The neighbours' pins must follow the same order and
       positions.
   * - West
     - 180 pins on M4, every eighth track (0.384 um), from north to south in five groups: the
       ``dev_`` port from 80% of the die height, ``core_clk`` and ``core_rst_n`` from 55%,
       ``scan_en``, ``test_mode`` and the pairs ``scan_in[n]``, ``scan_out[n]`` from 50%,
       ``cfg_clk`` and ``cfg_rst_n`` from 33%, and the ``reg_`` port from 30% of the height
   * - South, east
     - None

For example, the file begins::

    # pin direction edge layer x_um y_um
    m2s_req_valid input north M7 1.040 144.720
    m2s_req_opcode[0] input north M7 1.168 144.720

The north order comes from the floorplan's north pin file, which the neighbours' layouts are made
from too. The view is written from the final database, and its north pins are checked line by line
against that file, so a pin that moved in layout fails the views.

Power
=====

The block's supply pins are its VDD and VSS straps on M9. M8 and M9 inside the block carry
nothing but power, and signals use M2 to M7. The chip grid must connect to every M9 strap. The
block's limit is a static drop of 3% of the supply measured from its M9 pins, with its macros at 4
mW per bias bank and 1.5 mW per write-buffer macro. The grid is sized for 120 mW (specification,
section Power and IR drop).

Run route_eco of A0 (rebuild at commit 3229df8) measured 71.7 mW at TT with the activity of the testbench
workload and a static drop of 1.64% (about 11.5 mV at 0.7 V). Any drop in the chip
grid up to the block's M9 pins adds to the block's own, so the chip's IR budget must leave the
block its 3%.

Two instances
=============

Both instances are the same layout with the same pin file. Place them unrotated or mirrored east
to west, never rotated, because the north pins are on the vertical layers M5 and M7. A mirrored
instance has its west-edge pins on the east and its north pin order reversed, so its transaction
layer and fabric must be mirrored to match. Each instance is programmed separately over its own
register port, and each has its own WINDOW_BASE, which may be the same or different for the two.

B0
==

B0 is a metal-only respin of the A0 layout, so the footprint, the pins and their order, the supply
straps, the clocks, the resets and the port budgets stay as in A0, and both modes keep their SDC.
B0 therefore takes the place of A0 in the chip's floorplan. What changes is seen at the ports and
in the registers (interface specification, section B0):

- A marked host write no longer waits for its page's to-device flip. The host may hold the GO of
  a line until the NDR of its own write to that line, which A0 forbids. It must still answer
  without waiting for its own outstanding read of the line.
- STATUS[3] at 0x0C is set while a device request waits on a full flip table and is cleared by
  writing 1 to it. It reads 0 in A0.

In the layout the changes use spare gates and the spare flop only, and V1 and the routing on M2 to
M7 change with them. On run drain_bound's A0 database, change 1 (the bypass alone) took 18 spare
gates and change 2 16 and the flop, and the held-net route left three router markers on M2 and one
V1 enclosure marker after five rounds, so that B0 is not signed off (README, section Status). ``make b0_views`` built B0's
views last from run rtl_mend's B0, whose change 1 still held the drain-bound term (29 gates, 45
spare cells marked in the spare map); those views predate the current RTL. Every B0 view
is made by the same target, pointed at the B0 database, with the number of spare cells that its
changes use.

Hand-off views
==============

``make views`` writes the views of the final database ``build/hdmb/6_final.odb`` to
``build/hdmb/views``. ``VIEWS_DB`` selects another database, whose views go to ``views/`` beside
it, and ``VIEWS_SPARES_USED`` gives the number of spare cells the layout must use (0 by default).
The target needs the database, its GDS and its north pin file. Each OpenROAD session loads the
Liberty of one corner only. ``make b0_views`` does the same for B0, with A0's north pin file and the
number of spare cells that the B0 spare report counts.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Contents and how it is made
     - Corner
   * - ``hdmb.gds``
     - Copy of the layout's GDS, which ``make final`` writes from the final DEF with KLayout
     -
   * - ``hdmb.v``
     - Netlist of the final database, without supply pins (``write_verilog``)
     -
   * - ``hdmb.lef``
     - Abstract with the signal pins, the M9 supply straps as VDD and VSS pins, and every layer the
       block uses blocked over the whole footprint (``write_abstract_lef
       -bloat_occupied_layers``)
     -
   * - ``hdmb.spef``
     - Parasitics of every routed net, extracted with OpenRCX and the kit's extraction rules
     - the kit's one RC corner
   * - ``hdmb_ss.lib``, ``hdmb_ff.lib``
     - Timing model of the functional mode (``write_timing_model``), with the clock insertion
       delays, setup and hold of each input, and clock-to-output delay against output load
     - SS and FF, one session each
   * - ``hdmb_func.sdc``, ``hdmb_shift.sdc``
     - The block's constraints of each mode, as committed
     -
   * - ``timing_<mode>_<corner>.rpt``
     - Worst and total negative slack and violating endpoints for setup and hold, the mean clock
       arrivals, and the worst setup and hold path of each path group, with extracted parasitics
     - SS and FF, each mode
   * - ``hdmb.pins``
     - The pin file of section Pins (``scripts/write_pin_file.tcl``)
     -
   * - ``hdmb_spares.txt``
     - Every spare cell with its instance name, cell, lower-left corner in um, 20 um square
       (column, row from the core's lower-left corner) and state, with the connection that uses it
       (``scripts/write_spare_map.tcl``)
     -

The timing model is written from the functional SDC without its ``set_driving_cell`` and
``set_load`` lines, so that the integrator's own drivers and wires are not counted twice.
``write_timing_model`` adds an input's driving cell into every arc from that input, the clock ports
included, and keeps the driving cell under ``set_drive 0``. It also adds the SDC's port load to each
output arc and pin capacitance. On the A0 layout at SS the clock driver added about 5 ps to the
``core_clk`` insertion delay and to every arc from it, and the port loads added 7 ps to a north
output and 25 ps to a west output. Each session writes its constraints back
(``logs/model_<corner>_as_read.sdc``) and stops if any port driver or load is left. The model has
no arcs for ``scan_en``, ``test_mode`` and ``scan_in``, which the functional mode holds low, so
scan shift is covered by the timing reports of the shift mode only. The tool also lists VDD and
VSS as inputs without arcs, and a netlist may leave them unconnected.

A spare cell counts as used once a gate input leaves its group's tie net, a gate output has a
load, or a tie net reaches outside its group. A spare flop keeps its clock, scan enable and scan
links, so only its data input and loads beyond the scan chain count. The target fails when the
count differs from ``VIEWS_SPARES_USED``.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - A0 views
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Functional
     - +7.1 ps
     - +21.2 ps
     - +270.5 ps
     - +7.7 ps
   * - Shift
     - +805.6 ps
     - +21.2 ps
     - +904.0 ps
     - +7.7 ps

These come from the A0 database of run drain_bound (commit 8342a7a), and agree with sign-off's
timing of that run. In shift mode every scan flop is clocked, the gated ones included. Every one of
the 2,620 spare cells in 262 groups is free, and the north pins match the floorplan's file (2,625
north and 180 west).
``make views-selftest`` then passed on that database, with each damaged input failing its check.

The damaged inputs under ``tests/cases/views`` must each fail their check, which
``scripts/views_selftest.sh`` runs on a database and its views.
