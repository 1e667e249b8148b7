=================
Integration notes
=================

HDMB is delivered as one hard block, ``hdmb``, with its GDS, LEF, Liberty, netlist, SPEF and SDC.
The chip uses it twice, once per CXL x16 port, and both instances come from the same layout. Each
instance sits between its port's transaction layer and the device-memory fabric, abutting both on
its north edge, and has its own clocks, resets, accelerator link and register port. Nothing is
shared between the two instances.

Clocks
======

``core_clk`` (1.0 GHz) and ``cfg_clk`` (100 MHz) enter on the west edge. They are asynchronous to
each other, and the block synchronizes everything that crosses between them. The north neighbours
exchange registered signals with the block on ``core_clk`` and have 350 ps of the cycle on their
side. The neighbours' clock arrival must therefore be balanced with the block's insertion delay at
its port registers, which the clock-tree run reports. The accelerator has 500 ps on the ``dev_``
port and the register master 4.5 ns on the ``reg_`` port. In scan shift both clocks run at 100 MHz
with ``scan_en`` and ``test_mode`` high. In mission mode ``scan_en``, ``test_mode`` and
``scan_in`` must be held low.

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
- Each neighbour gives its initial credits after the reset. A credit pulse is counted only if it is
  sampled at the fourth ``core_clk`` edge after ``core_rst_n`` rises or later.
- The accelerator gives up every page of the window, because the block's bias table returns to
  host bias. It writes its dirty lines back to device memory over its own path, drops the lines,
  and then raises ``dev_clean``. It must drive ``dev_clean`` low no later than the rise of
  ``core_rst_n`` if it holds any page, since the block samples it from the first cycle after the
  release and opens the host channels as soon as it has seen it high. Outstanding recalls and
  grants from before the reset are void.
- The register master is reset with ``cfg_rst_n`` and keeps ``reg_req`` low while that reset is
  asserted, since a request still high afterwards is taken as a new access. A write that was in
  flight when ``cfg_rst_n`` asserted is repeated after the reset.

Channel limits
==============

The block counts up to 255 D2H Req credits and up to 255 credits on each of ``dmem_rreq`` and
``dmem_wreq``, so the transaction layer and the fabric must never give more than that. It gives 8
H2D Rsp credits. It ignores ``m2s_rwd_poison``, because the device-memory write channel has no
poison bit, so a poisoned host write reaches device memory as good data (specification, section
Open points).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Contents
   * - North
     - Every host, CXL.cache and device-memory channel, 2,625 signals on M5 and M7. The headers,
       credits and control signals take the west 40 um, and the four data buses follow
       bit-interleaved as RwD, DRS, device-memory read and device-memory write, with each byte
       enable and mask bit beside its byte. The neighbours' pins must follow the same order.
   * - West
     - ``dev_`` and ``reg_`` ports, ``core_clk``, ``cfg_clk``, both resets, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out``
   * - South, east
     - None

Power
=====

The block's supply pins are its VDD and VSS straps on M9. M8 and M9 inside the block carry
nothing but power, and signals use M2 to M7. The chip grid must connect to every M9 strap. The
block's limit is a static drop of 3% of the supply measured from its M9 pins, with its macros at 4 mW
per bias bank and 1.5 mW per write-buffer macro, and it needs about 120 mW (plan figure). Any drop
in the chip grid up to those pins adds to the block's own, so the chip's IR budget must leave the
block its 3%.

Two instances
=============

Both instances are the same layout with the same pin file. Place them unrotated or mirrored east
to west, never rotated, because the north pins are on the vertical layers M5 and M7. A mirrored
instance has its west-edge pins on the east and its north pin order reversed, so its transaction
layer and fabric must be mirrored to match. Each instance is programmed separately over its own
register port, and each has its own WINDOW_BASE, which may be the same or different for the two.
