===============================================
Protocol models on the RTL rules
===============================================

We brought both Murphi models to the RTL at the points where they had simplified, and ran every
variant of ``make model`` on the final source, one variant at a time on four threads, with rumur
2025.02.02 beside a layout run that used 8 of the 15 cores::

   make -C model BUILD=/var/cache/hdmb/model2 THREADS=4 <variant>

The pipeline model had cancelled early when the free entries fell to the reserve, handed a free
entry over on any edge, moved an entry on the edge of its last GO and released one cycle early. It
now has the M2S credit pools and the registered early-cancel flag, the hand-over request with its
empty-pipeline condition, the drain counter and ``host_hold``, the release pick a cycle ahead, flip
transitions on the registers before the edge, and live bits from a write's arrival. The message
model now gives M2S credits as the RTL does, with the host holding them in its hand, sets the
early-cancel flag from them, hands a free entry to the oldest waiting page in a step of its own,
offers no flip entry to a new request while a page waits, and keeps live bits from arrival in
every variant. A dirty line that RdOwnNoData claims stays at the host until it has an RwD credit
for its write-back, and its GO waits for that write-back. Before, the bridge held back the
RdOwnNoData itself until a credit was free.

Cause and fix
=============

The write-back variants of the pipeline model found three deadlocks, and the reruns show each
one again on the final source. In A0 a write-back gets no RwD credit when unmarked writes and idle
Req credits hold the queue, and nothing cancels the flip, since the early cancel waits for a marked
write (M4). The end state of ``pipeline_a0_writeback``::

   flip[0].state TD_ACTIVE    flip[0].bits[1] ISSUED    dirty[1] true
   queue[0].kind WRITE        queue[0].line 0           (unmarked)
   read_held 2    write_held 0    free_count 2    queue_low true

B0's bypass keeps marked writes out of the queue, so the same state cannot be broken at all
(M5, ``pipeline_b0_writeback`` and ``pipeline_b0_writeback_wait`` end in it). B0 change 1 in
``eco/b0_change1.patch`` now cancels early on any queued write, and the model's B0 setting takes
that rule, so ``pipeline_b0`` and ``pipeline_b0_writeback_any_write`` check the patched RTL. A host
that holds each GO until its write-back completes still deadlocks with that patch (M6). The end
state of ``pipeline_b0_writeback_wait_any_write``::

   flip[0].state TD_CANCEL    flip[0].bits[1] ISSUED    flip[0].drain 2
   sent[1] true    host_hold true    write_held 2

The entry cancelled with the GO of line 1 owed, stayed in TD_CANCEL past the drain bound, and
``host_hold`` keeps the write-back of line 1 in the RwD header FIFO. The host waits for that
write before its GO, so the entry can never re-arm. ``pipeline_b0_writeback_wait_fixed`` passes
with the drain counter counting TD_CANCEL cycles only while no GO is owed. That change is not in
the B0 patch, which is the one place where the model's B0 setting and the patched RTL differ. The
interface specification's B0 rows allow a host to hold a GO until its write completes, so the
patch needs the drain-counter change before that holds.

The message model found nothing new. At its size, with three host operations, the host never
uses up its RwD credits while a write is queued under a flip, so the early-cancel flag is never
set and the early cancel never fires. A first run with the two covers for it stopped on "cover
not hit" for both in ``messages_a0``, and we removed them. Early cancel is checked by the pipeline
model only. A trial in which the bridge gave Req and RwD credits in separate steps did set the flag,
but ``messages_a0`` then grew past 10 million states and its liveness check was cut at 300 s, so we
give both kinds on the same counts as the RTL does.

Results
=======

Every variant was run on the final source. No cut was raised, and every run ended within the
300 s limit.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Variant
     - Before (earlier model or trial)
     - After (final source)
   * - pipeline_a0
     - cut at 300 s beside another run
     - pass, 5,884,196 states, 19,659,788 rules, 197 s
   * - pipeline_b0 (now with the cancel on any queued write)
     - pass, 5,375,512 states, 297 s, bypass only
     - pass, 5,495,440 states, 20,100,116 rules, 191 s
   * - pipeline_grant_delay
     - pass, 6,355,028 states, 296 s
     - pass, 6,355,028 states, 20,994,248 rules, 213 s
   * - pipeline_a0_writeback_any_write
     - pass, 2,657,060 states, 215 s
     - pass, 2,657,060 states, 11,127,154 rules, 170 s
   * - pipeline_b0_writeback_any_write
     - not finished
     - pass, 2,357,172 states, 10,119,274 rules, 153 s
   * - pipeline_b0_writeback_wait_fixed
     - not run
     - pass, 1,784,304 states, 7,120,486 rules, 120 s
   * - pipeline_free_unchecked
     - not run
     - "queue entry points at a free flip", 825,976 states, 2,213,417 rules, 20 s
   * - pipeline_old_bitmap
     - not run
     - "marked differs from the line's ownership", 10,884 states, 14,736 rules, under 1 s
   * - pipeline_rearm_unmarked
     - not run
     - "marked differs from the line's ownership", 972,745 states, 2,769,929 rules, 26 s
   * - pipeline_steal_unscheduled
     - not run
     - "bit select used another request's row", 1,051,155 states, 2,949,584 rules, 29 s
   * - pipeline_reassign_unchecked
     - not run
     - "waiting page has no flip", 2,987,283 states, 9,808,141 rules, 96 s
   * - pipeline_cancel_off
     - not run
     - deadlock (marked write queued, flag set, no cancel), 1,217,785 states, 4,294,513
       rules, 70 s
   * - pipeline_a0_writeback
     - deadlock (M4), 1,445,589 states, trial
     - deadlock (M4), 1,241,148 states, 4,476,343 rules, 70 s
   * - pipeline_b0_writeback
     - deadlock (M5), 868,516 states, trial
     - deadlock (M5), 1,305,221 states, 5,240,811 rules, 81 s
   * - pipeline_b0_writeback_wait
     - not finished
     - deadlock (M5), 1,048,071 states, 3,941,177 rules, 66 s
   * - pipeline_b0_writeback_wait_any_write
     - deadlock (M6), 685,359 states, trial
     - deadlock (M6), 676,703 states, 2,473,503 rules, 42 s
   * - pipeline_a0_writeback_wait
     - deadlock, 88,764 states, trial
     - deadlock (marked write queued, GO held, RwD credits idle), 312,318 states, 932,361
       rules, 17 s
   * - messages_a0
     - pass, 2,655,991 states, 82 s
     - pass, 1,208,155 states, 4,930,060 rules, 42 s
   * - messages_b0 (now with the cancel on any queued write)
     - pass, 2,358,713 states, 73 s
     - pass, 1,138,959 states, 4,847,304 rules, 38 s
   * - messages_b0_wait
     - pass, 2,270,233 states, 71 s
     - pass, 901,535 states, 3,705,096 rules, 33 s
   * - messages_one_flip
     - pass, 518,895 states, 15 s
     - pass, 280,581 states, 1,025,106 rules, 10 s
   * - messages_late_write_fix
     - pass, 2,643,047 states, 85 s
     - pass, 1,326,255 states, 5,369,628 rules, 51 s
   * - messages_a0_wait
     - deadlock, 657,303 states, 4 s
     - deadlock (marked write queued, GO held, RwD credits idle), 97,609 states, 334,750
       rules, 1 s
   * - messages_race
     - "device read old data", 124,258 states
     - "device read old data", 87,394 states, 290,365 rules, under 1 s

The deadlock variants end on rumur's "deadlock", and we read the last state of each trace to
check that it is the case named in the table. The state counts of failing variants vary from run
to run, since the search stops at the first error that a thread finds. The message model's state
counts fell by about half. We did not trace the cause. The likely one is that the RTL's credit pools
keep most of a three-entry queue for RwD credits, so fewer reads are in flight than the old
check allowed.

What was not checked
====================

The message model never sets the early-cancel flag at its size, so its B0 setting of the cancel
on any queued write has no effect there, and early cancel with a real credit state is checked by
the pipeline model alone. The message model has no S1, so a write counts as held for the flag
until S2 decides it, while the RTL stops counting it when it enters S1. The pipeline write-back
variants still run one flipping page and at most one dirty line at a time, and none has a waiting
host whose write-backs outnumber the queue entries. The drain-counter change of M6 is neither in
the RTL nor in the B0 patch, and no testbench run covers M6. The B0 bench, including
``b0_reserve_cancel`` for M4 and M5, was not run with these model runs.
