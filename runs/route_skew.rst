=================================================
Port skew, port buffers and fanout (route_skew)
=================================================

The closing run of A0 (route_close) left two misses in sign-off. Port skew at SS was 53.1 ps
against 50 on 17 of 2,634 port registers, and the electrical check found 13 pins at 325 ps of FF
slew against Liberty's 320 on one placement buffer net (``net4590``, a BUFx10 with 102 loads over
37 um) and two input ports (``dev_recall_ack_id[0..1]``) that met a scan flop with no buffer.

Causes
======

The late port registers were the ``dmem_rdat`` and ``s2m_drs`` data registers of the response
unit. Their clock path on the route_close layout reads, at SS on the sign-off SPEF::

  u_response.u_rdat_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)      263.2
  clkbuf_0_u_response.rdat_in_clk/Y (BUFx12_ASAP7_75t_L)     296.4
  clkbuf_1_0_0_u_response.rdat_in_clk/Y (BUFx12_ASAP7_75t_L) 331.7
  clkbuf_2_0__f_u_response.rdat_in_clk/Y (BUFx12_ASAP7_75t_L) 362.9
  clock_split_195961/Y (BUFx12_ASAP7_75t_L)                  397.6
  clkbuf_leaf_30_u_response.rdat_in_clk/Y (BUFx12_ASAP7_75t_L) 429.7
  clock_split_175959/Y (BUFx12_ASAP7_75t_L)                  461.1

The tree step's splitting passes had put two added stages on this path, one on a trunk net and
one on its leaf, and each costs about 32 ps.

The two ports got no buffer because the tree step buffered only ports that meet logic gates, on
the assumption that hold repair puts a buffer in front of every port register. The ``dev_`` inputs
have a nonzero minimum delay, so these two needed no hold buffer. The slow net came from
placement repair, which judged it on estimates and had no fanout limit. Before the change 137
signal nets had more than 40 loads after placement.

Fixes
=====

* Ports: a second pass after hold repair buffers every input that still meets any cell other than
  a buffer or inverter (0 or 2 per run so far).
* Fanout: the flow holds signal nets to 40 loads (``set_max_fanout`` in the flow setup, not in the
  SDC). After placement only the tie net is left over 40, which the tree step splits.
* Tree: clusters of 10 sinks within 20 um instead of 16 within 30, a split of a net with buffer
  loads by a copy of its driver (no new stage) where a buffer drives its input and both halves lie
  within 20 um, no new stage in the second pass, and clock buffers upsized where a net still reads
  over 45 ps at SS.

Tree experiments
================

Each row is the tree step on a placed database, judged on placement estimates at SS with the own
clock check (north port registers and the worst pin of the tree). The spread is the distance from
the earliest to the latest north port register.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 12 24

   * - Tree step (placement)
     - North port registers (ps)
     - Spread (ps)
     - Worst tree pin (ps)
     - Notes
   * - As in route_close (route_close)
     - 377.7 to 477.4
     - 99.7
     - under 60
     - 431 nets split with a stage each, 862 buffers
   * - Copies for trunk nets of buffers only (route_close)
     - 382.7 to 477.3
     - 94.6
     - under 60
     - 9 copies
   * - Copies for any net with a buffer load (route_close)
     - 382.7 to 455.2
     - 72.5
     - 123.6
     - a copy behind an ICGx1 loaded the gate
   * - Same, no copy behind a gate (d52685a, fanout limit)
     - 334.7 to 460.7
     - 125.9
     - 99.7
     - registers on trunk nets stayed early, copies moved 60 um off
   * - Clusters of 10 in 20 um, copies (d52685a)
     - 364.2 to 440.0
     - 75.8
     - 68.6
     - two copies of repeaters 60 um off their input net
   * - Clusters of 10 in 20 um, new stages only (d52685a)
     - 368.3 to 462.0
     - 93.6
     - 51.1
     -
   * - Clusters of 10 in 20 um, copies, three passes (d52685a)
     - 367.9 to 436.9
     - 69.0
     - 86.0
     - 49 pins over 60 ps, the copies' input nets
   * - Copies within 20 um of the driver (5a43dc7)
     - 368.3 to 462.2
     - 93.9
     - 51.1
     - five ``rwd_byte_en_q`` registers behind two added stages, 72 ps after the mean
   * - No new stage in the second pass (3e2cd0f, this run)
     - 368.3 to 436.5
     - 68.2
     - 51.1
     - mean 390.4 ps, latest 46.1 ps after it; setup +4.0 ps, hold +13.3 ps at the tree

Routed result
=============

``make signoff`` on a fresh clone, with every stage at the content of commit 3e2cd0f (synthesis and
placement from d52685a, whose files are unchanged since). Stage times on 8 threads: placement 497 s,
tree 327 s, global route 3,008 s, detailed route 8,406 s. The detailed route took 77 minutes to its
first clean state. The router check then found the same bias-bank short as in route_close, rerouted
``u_bias_table.g_bank[0].u_bank.wdata[55]`` twice (each a whole-die pass of about 30 minutes) and left
it::

  drt: WARNING 1 shorts left after 2 reroutes, nets: {u_bias_table.g_bank\[0\].u_bank.wdata\[55\]}

Sign-off's routing, DRC and LVS checks all pass on that layout, as in route_close. The ECO stage
passed the database through (setup +7.9 ps, hold +7.3 ps on its own extraction).

Sign-off ended in SIGNOFF FAIL, but only on rows of ``signoff/pending`` under which nothing failed
any more (clocks and electrical) and on the record check, where power rose from 69.8 to 71.7 mW
against an allowance of 1.4 mW, from the larger clock tree. Every other item passed. The own clock
check failed on the slew at 16 tree pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - route_close
     - route_skew
   * - Port-register skew, core_clk, SS / TT / FF (ps)
     - 53.1 / 41.6 / 34.8
     - 33.9 / 25.8 / 22.2
   * - FF slew, worst pin (limit 320 ps)
     - 325
     - passes
   * - Ports without a buffer
     - 2
     - 0
   * - Register clock-pin slew at TT (ps)
     - 39.8
     - 40.0
   * - Worst tree pin, SS / TT / FF (own check, 60 ps)
     - 55.6 / 49.5 / 48.6
     - 67.6 / 62.1 / 60.9
   * - Setup SS, hold FF (ps)
     - +5.9, +7.5
     - +7.9, +7.3
   * - Hold SS, TT (ps)
     - +28.3, +22.4
     - +29.1, +18.0
   * - Clock skew at SS, own check (ps)
     - 167
     - 145.7
   * - Hold buffers
     - 14,367
     - 14,488
   * - SLVT share
     - 5.15%
     - 5.09% of 72,385 cells
   * - Power at TT, IR drop
     - 69.8 mW, 1.64%
     - 71.7 mW, 1.64%
   * - Lowest spare square
     - 1.556%
     - 1.547%

With those two rows removed (commit f13f810), ``signoff run --record`` on the same layout gave::

  SIGNOFF PASS hdmb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote its figures, power 71.74 mW among them, to ``runs/signoff.csv``. The own clock check is not
part of that run, so A0 is still not signed off.

The tree now misses the own check's 60 ps at SS on 16 pins, all input pins of split buffers whose
nets the second pass no longer splits with a stage. The upsizing that takes their place works on
placement estimates with a 45 ps threshold, which the routed wires exceed by up to 22 ps. The next
tree run should judge the upsizing with a lower threshold, or upsize on the global-route parasitics.

ECO repair branch
=================

While this run placed and routed, the ECO stage ran again on the routed database of route_close
with ``ECO_HOLD_TARGET=10`` (6 threads). It repaired as intended::

  eco: worst setup 5.9 ps, worst hold 7.4 ps, hold target 10.0 ps
  [INFO RSZ-0046] Found 6 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4 hold buffers.
  eco: 8 nets changed

The reroute did not stay local. The router's first iteration worked through the whole die again
(23 min) and ended with 502 violations, 185 of them M1 and 286 M2 spacing, and its second with 479.
The third stopped on a pin that had lost its access point::

  [ERROR DRT-1231] Pin u_write_buffer.g_slice\[3\].u_slice.u_macro/rdata_out[0] does not have access point
  reroute: u_write_buffer.g_slice\[3\].u_slice.u_macro/rdata_out[0] has no access point, u_issue.wbuf_read_data\[192\] loses its wires

The retry started over, and the session was stopped after 85 minutes, at 26.5 GB, before the
detailed route of this run needed the memory. The repair branch is therefore still unproven to the
end. The B0 ECO (run record b0_eco) routes its changed nets with every other net held as a special
net, and routed 183 nets with 0 violations in 15.6 minutes. The ECO stage should route the same way.
