=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it, with only the
requirements and the plan as input. Findings O1 to O4 concern ordinary operation, L1 to L5
limits, errors and mode changes, and B1 to B5 budgets. A second review of the flip protocol gave
the cases R1 to R6, the protocol models found M1 to M6, and the top-level testbench found T1 and
T2 in the RTL. Every fix below is part of the specification, and each finding names the testbench
run or other run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A sweep of device-bias page P queues ten requests behind to-host flip 3. The flip retires
       and frees, so the next request for P matches queued entries of a flip that no longer
       exists and is never released.
     - high
     - A finished to-host entry stays in DRAIN while any queue entry points at it, takes new
       requests for its page, and is skipped by allocation.
     - ``collide``
   * - O2
     - A write whose S1 falls in the cycle where its to-device flip is allocated, or where the GO
       for its line arrives, reads a bitmap one cycle old and gets the wrong ``marked``.
     - medium
     - S1 selects the bit after this cycle's GO clear, and S2 takes a flip allocated in the
       previous cycle as marked on every line.
     - ``marked``, ``make model``
   * - O3
     - A release takes S3 while a host request passes S2 into it, and a bias write's row read
       displaces the bank read of the request in S1, which then reads a device-bias page as host
       bias.
     - medium
     - Releases and bank steals are scheduled a cycle ahead from registers and leave S1 empty.
     - ``collide``
   * - O4
     - A device request for a page with queued host requests holds S2, stopping all host
       traffic, and its match register is never reloaded, so it waits for ever.
     - high
     - Device requests never wait in S2. They are dropped and presented again from the ``dev_``
       input register, and enter S1 only while a flip entry is free.
     - ``devflip``
   * - L1
     - A request held in S2 on a full flip table loses its bias bit to the next bank read. With
       24 reads of P queued and a 25th held, a host write of a marked line never reaches S2 and
       the flip never finishes.
     - high
     - S2 never holds. Credits reserve a queue entry for every request in flight, Req and RwD
       pools are separate, read credits keep at least 4 entries for RwD, and a request that finds
       every flip entry busy waits in the queue. A0 states the host GO rule.
     - ``full``, ``make model``
   * - L2
     - Flip 5's row write completes in the cycle in which request R for its page enqueues behind
       it. The entry frees having seen nothing queued, and R is never released.
     - high
     - An entry frees only when the registered S2 match vector does not hit it.
     - ``collide``, ``make model``
   * - L3
     - After ``core_rst_n`` alone the bridge's S2M credit count restarts while credits are still
       outstanding, and a GO for a RdOwnNoData sent before the reset clears a line of a new flip
       in the same entry.
     - high
     - ``core_rst_n`` is the reset of every north channel and the neighbours reset their credit
       and request state with it. A response that matches nothing is dropped and counted.
     - ``core_reset``
   * - L4
     - ASAP7 has no scan flop with an asynchronous reset, so valids, free lists, counters and
       registers would drop off the chains, and a synchronous reset alone lets a port accept a
       transfer on the edge that clears it.
     - medium
     - Only the synchronizers keep an asynchronous reset, with a test-mode bypass, and stay off
       the chains. Every other flop resets synchronously, and every valid, ready and credit
       output is gated with the synchronizer output.
     - scan shift simulation, ``core_reset``, ``cfg_reset``
   * - L5
     - ``cfg_rst_n`` asserted between ``reg_req`` and the core's use of ``reg_addr`` and
       ``reg_wdata`` writes reset values or a mix into a core register.
     - medium
     - The cfg side copies the access into holding registers that its reset does not clear and
       starts only while the synchronized acknowledge is low. An access in flight completes
       exactly once or not at all.
     - ``cfg_reset``, ``reset_min``
   * - B1
     - S2 comes to about 1,057 ps at SS, from the bank clock-to-output of 240 ps with the
       derate, eleven logic levels, 170 um of wire, an ICG capture and the margins.
     - high
     - S2 drives only the valid bits of entries chosen in S1 and written every cycle, and the
       bank clocks are tapped up to 150 ps early, paid for by the S1 address path.
     - Placed timing report of the S2 path at SS
   * - B2
     - With the banks in the west half under buffer macros 0 to 2, 13 um remain for halos and
       logic, and the space above the banks offers 3,500 um2 for 4,160 um2 of cells.
     - high
     - The banks stand on the south edge of the east half, and the pipeline, flip table and
       queue fill the south-west and the centre.
     - Floorplan check in CI
   * - B3
     - Seventeen device requests for host-bias pages hold S2 for at least 1,009 cycles, which
       stops all host traffic.
     - high
     - As O4, device requests enter S1 only with a free flip entry and never wait in S2. Bias
       writes take two scheduled bank cycles.
     - ``full``, ``workload``
   * - B4
     - A 25 fF macro clock pin on a BUFx4 leaf with 20 port flops delays those flops by 80 ps and
       gives about 150 ps of clock slew against 60 ps.
     - medium
     - Each macro clock pin gets its own leaf buffer at the pin, off the port registers' leaves.
     - Clock-tree and port-skew script
   * - B5
     - The macro Liberty charges 1.345 pJ per clock edge, so free-running macro clocks add
       about 54 mW to the 28 mW that the IR budget counted.
     - medium
     - Each macro clock is gated with its enable, and the grid is sized for about 120 mW.
     - Sign-off ir check
   * - R1
     - A host write-back of line L is queued, marked, under a to-device flip when the last GO
       arrives. Granting the page would let the accelerator read device memory without that
       data.
     - high
     - The flip is cancelled. It sends no grant, releases its queue in order and re-arms with a
       full bitmap, claiming again from line 0 (CANCEL_COUNT).
     - ``devflip``, ``make model``
   * - R2
     - A request for the page meets a to-device flip on its grant edge and enqueues behind an
       entry that frees, so it is never released.
     - high
     - On the grant edge, an entry with queued requests or a hit in the registered S2 match
       becomes a to-host flip and recalls the page at once.
     - ``devflip``, ``make model``
   * - R3
     - A host write that passed S2 before the flip was allocated is still on its way to device
       memory when the last GO arrives, and the accelerator reads the old data after the grant.
     - high
     - When the bitmap empties the entry copies the live bit of every write-buffer slot and
       grants only after each of those writes has its ``dmem_wrsp`` or has been queued.
     - ``writes_inflight``, ``make model``
   * - R4
     - The host holds more than 24 dirty lines of the page. Their marked write-backs fill the
       queue, the host gets no more credits, and the GOs for its other dirty lines never come.
     - high
     - A flip with any write queued cancels at once when the host has used every RwD credit
       and the queue entries promised to no credit are 4 or fewer (T1, T2).
     - ``devflip``, ``make model``
   * - R5
     - After ``core_rst_n`` alone every page reads host bias while the accelerator still holds
       dirty lines of device-bias pages, and the host reads stale data.
     - high
     - The accelerator gives up every page on ``core_rst_n`` and raises ``dev_clean``. The host
       channels open only after the sweep and ``dev_clean``.
     - ``core_reset``
   * - R6
     - Steady host traffic to a draining page enqueues under it every cycle, so the entry never
       frees and the flip table starves.
     - medium
     - An entry in DRAIN, or in TD_CANCEL with no GO owed, for more than 64 cycles raises
       ``host_hold``, which keeps host requests out of S1 until the entry frees or re-arms (M6).
     - ``drain``, which checks forward progress, that a write sent 61 cycles into a drain is
       held and one sent 40 cycles in is not. Copies of the RTL without the hold, or with it at
       40 or 68 cycles, fail it (``tests/drain/run_standins.sh``). ``cancel_hold`` checks the
       same for a cancelled flip under steady reads of its page.
   * - M1
     - The host sends a write-back of line L and then its GO. The GO clears L one cycle after the
       boundary while the write waits for S1, so the snapshot misses the write and the page is
       granted with the old line in device memory.
     - high
     - A write is live from the arrival of its data in the buffer, so the snapshot takes every
       write that has reached the bridge and is undecided, and a flip cancels on any write
       queued under it at commit. The host sends a write-back no later than its GO.
     - ``make model`` (messages_race, messages_late_write_fix), ``writes_inflight``
   * - M2
     - A cancelled flip re-arms while a write to its page is in S1. The write reads the bit from
       before the refill and reaches S2 unmarked while its line is owed a GO.
     - medium
     - A re-armed entry counts as allocated at the last edge, so the request is marked on every
       line.
     - ``make model`` (pipeline_rearm_unmarked), ``rearm`` (a write in S1 on the exact re-arm
       edge is marked and cancels the re-armed flip)
   * - M3
     - A device-bias page waits for a flip entry. An entry frees and is given to it on the edge
       where a second request for the page enqueues as waiting, so the page gets a flip and keeps
       a waiting request. Separately, S1 can pick a candidate that the request in S2 takes.
     - high
     - S1 skips S2's candidates, and requests with no candidate wait or are retried. A free
       entry goes to the oldest waiting page on any edge on which S1 and S2 are empty, and
       admission stops until then, so S2 cannot enqueue behind the page on that edge.
     - ``make model`` (pipeline_reassign_unchecked), ``full`` and ``handover`` (a second read of
       the waiting page on the first edge that can hand the entry over)
   * - M4
     - A host writes a line of a page under a to-device flip after its GO and holds its Req
       credits idle. The unmarked write queues, the read credits promise the other entries, and
       the write-back of a dirty line gets no RwD credit. No marked write is queued, so the entry
       never cancels and waits for ever for that line's GO.
     - high
     - A0 takes any write queued under the entry, marked or not, for the early cancel together
       with the early-cancel flag.
     - ``writeback_credit`` and ``reserve_cancel`` (unmarked writes fill the queue under a flip
       whose host waits for an RwD credit), ``make model`` (pipeline_cancel_marked_only_writeback
       fails as expected, pipeline_a0_writeback passes)
   * - M5
     - Review finding L1 with the B0 bypass. Marked write-backs pass S2 and never queue, so an
       early cancel on marked writes alone never triggers, and the M4 case deadlocks whether or
       not the host waits for its write.
     - high
     - B0 keeps A0's early cancel on any queued write (M4).
     - ``make model`` (pipeline_bypass_marked_only_writeback and
       pipeline_bypass_marked_only_writeback_wait fail as expected, pipeline_b0 and
       pipeline_b0_writeback pass), ``reserve_cancel`` in both benches
   * - M6
     - With the M4 cancel, an entry cancelled with GOs owed stays in TD_CANCEL past the drain
       bound while the host holds those GOs until the lines' write-backs have RwD credits, or in
       B0 until they complete. ``host_hold`` then keeps the write-backs in the RwD header FIFO,
       the GOs never come and the hold never drops. In A0 a page of 64 dirty lines claimed while
       the host keeps its Req credits idle hangs this way.
     - high
     - An entry in TD_CANCEL raises ``host_hold`` only once no GO is owed (the drain-bound term
       of ``hdmb_flip_engine``), in A0 and so in B0. The count still runs from the cancel, so
       the hold comes at once after the last owed GO if the bound has passed.
     - ``make model`` (pipeline_bypass_hold_while_owed_writeback_wait fails as expected,
       pipeline_a0_writeback, pipeline_b0_writeback and pipeline_b0_writeback_wait pass),
       ``dirty_page`` (every line of a page dirty), ``drain_go_owed`` and ``cancel_hold``
   * - T1
     - The host holds the GO of each dirty line of a claimed page until it has sent the line's
       write-back, and sends no reads. Sixteen marked write-backs queue, the 8 idle Req credits
       keep the other 8 entries, so no RwD credit can be given, and the free entries never fall
       to 4. The flip never ends.
     - high
     - Early cancel counts the entries promised to no credit instead of the free entries.
     - ``devflip`` (R4 with an idle Req channel)
   * - T2
     - With the T1 fix alone, one marked write queued while the host keeps all its credits idle
       cancels the flip with 15 entries free and most GOs still owed.
     - medium
     - Early cancel also needs every RwD credit used, since a host with an RwD credit can still
       send its write-backs.
     - ``marked``

The testbench runs are ``workload`` (sustained traffic with light device requests, which reports the
throughput and latency figures), ``collide`` (same-page collisions in consecutive cycles), ``full``
(full queue and full flip table together), ``devflip`` (device requests for flipping pages under
host load), ``marked`` (the marked counter at both edges), ``core_reset`` and ``cfg_reset`` (each
reset alone in mid-traffic and the first access after it), ``reset_min`` (minimum-length resets
alone and together from random start states, a core reset while recall acknowledges that match no
open recall arrive, and a reset in each cycle of a register transfer), ``writes_inflight`` (slow
device memory) and ``drain``. The other runs are the Murphi models (``make model``), the scan shift
simulation, the floorplan check in CI, the clock-tree and port-skew script, the placed S2 timing
report and sign-off's ir check.
