===============================
Closing run of A0 (route_close)
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone, from synthesis to GDS, then
``signoff run signoff/hdmb.toml`` in both modes and the own checks. The flow up to global
placement ran at commit 5bd3a77 and the clone then moved to 1f08a56 and to 159b3f3, which changed
only the clock-tree script, the router check and files outside the flow. The content stamps show
that synthesis, floorplan and placement had the same inputs at all three, and every later stage ran
at 159b3f3. The ECO stage first ran with a hold target of 10 ps and was stopped (below), and then
with ``ECO_HOLD_TARGET=0``, which passed the routed database through. The summary of the own checks
was read again with the script of c50cd25, since the reset check's output had changed under it.

Result: SIGNOFF FAIL, with 22 checks passing and the routing, DRC and LVS checks failing only on
their stale rows in ``signoff/pending`` (nothing else fails under them). Two checks miss. The clocks
check misses port skew at SS by 3.1 ps, and the electrical check misses an FF slew limit by 5 ps on one
net and finds two input ports without a buffer. Every own check passes: scan shift on 16 chains,
the reset check, SLVT 5.15%, spare density (lowest square 1.556%), the floorplan, and the clock
check with every tree pin under 60 ps at SS, TT and FF and every macro clock pin in its window.

What changed against route_clean
================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route_clean
     - route_close
   * - Register clock-pin slew at TT (sign-off)
     - 94.8 ps, failed
     - 39.8 ps
   * - Worst tree pin at SS, TT, FF (own check, extracted)
     - 121.4 ps at SS
     - 55.6, 49.5 and 48.6 ps
   * - Routing, DRC, LVS
     - one M4 short, VSS to net2680
     - clean
   * - Setup at SS, hold at FF
     - +14.9 ps, +8.6 ps
     - +5.9 ps, +7.5 ps
   * - Clock latency, skew, port skew (SS)
     - 347, 126, 45.4 ps
     - 382, 167, 53.1 ps (failed)
   * - Hold buffers in the final database
     - 15,371
     - 14,367
   * - Of them on scan links
     - 11,957
     - 10,786
   * - Scan links across clock gates, and their buffers
     - 7,671 links, 7,720 buffers
     - 2,437 links, 2,311 buffers
   * - Instances other than fillers
     - 77,615
     - 77,363
   * - Wire length
     - 527,395 um
     - 555,455 um
   * - Power at TT (workload), IR drop
     - 69.2 mW, 1.64%
     - 69.8 mW, 1.64%

The tree step upsized 15 clock gates, put 54 repeaters on 45 long clock wires and split 431 clock
nets with 862 BUFx12 (log ``cts.log``)::

    cts: 15 clock gate upsizing steps
    [INFO RSZ-0048] Inserted 54 buffers in 45 nets.
    cts: 431 long clock nets split, 862 buffers

Grouping the scan chains by clock gate removed most links across gates, but the links inside a gate
now take a buffer almost as often (4,794 of 5,723 inside a gate, 4,319 of 5,679 inside a leaf). The
bare link's hold slack is below the 15 ps margin of the tree stage and the 20 ps of global route, so
the margins, not the skew, are now the cause of most scan-link buffers. Hold buffers fell by 1,004
only.

The M4 short
============

The route_clean short was a line-end patch that the router added to net2680: two ``RECT`` pieces at
the via of (98.181, 3.804) that reach x = 98.091 and touch the M4 pad of a VSS grid via stack
(VIA45 and VIA34 under the M5 strap at x = 98.04). The router's last pass counted 0 violations,
while its own checker, run on the written routes, reports the short::

    violation type: Short
        srcs: net:net2680 net:VSS
        bbox = (98.0910, 3.7910) - (98.0920, 3.7930) on Layer M4

The route stage now runs that checker over the die after detailed routing (two minutes on a GCell
grid of 1.86 um, put back afterwards) and reroutes every signal net in a short. In this run it found
one short, between bias bank 0 and ``u_bias_table.g_bank[0].u_bank.wdata[55]`` on M4, but its
parser read the escaped net name as a Tcl list and lost the name, so nothing was rerouted. Sign-off
finds no short in this layout, so that marker does not stand in the deck's check. The parser is
fixed in a9ae346, which no run has used yet.

Rerouting net2680 alone on the route_clean database took 13 minutes a pass with 425 violations after
each of the first two, and stopped with DRT-1231 (a pin without access point on an untouched net)
in the third. The reroute now unroutes such a net too and starts again.

The ECO repair branch
=====================

The ECO stage now extracts in a session of its own and repairs in a second one that reads the
routes as written and the SPEF, so the router's patches survive. With a hold target of 10 ps it found
setup +5.9 ps and hold +7.4 ps on its extraction, inserted 4 hold buffers (8 nets changed) and
rerouted. The first pass left 502 violations and the second 479, and the third stopped with
DRT-1231 on ``u_write_buffer.g_slice[3].u_slice.u_macro/rdata_out[0]``. The retry unrouted
``u_issue.wbuf_read_data[192]`` and started again, and the run was stopped there for time, 35 minutes
in. So the repair branch has now inserted a repair and reached its reroute, but no repaired
database has been routed to the end or signed off. The default target is 0 since 7f42bdb.

Flow corners
============

The flow's FF timing reads ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, which in this kit is a
link to the 250407 release, while the SS file is the 211120 release itself. Sign-off's timing script
of this run (``timing/func/FF/sta.tcl``) lists the same paths for every library and corner, so the
flow repairs against the Liberty that sign-off judges. The newer FF file has arcs that the SS file
lacks, which OpenSTA reports as STA-1111 warnings in both.

Not checked
===========

- A clean run of the current main, with the parser fix and the ECO pass-through dated (1693dee).
- The routed slew of net4590 was not read at the route stage: the flow repairs slew on the
  global-route estimate only.
