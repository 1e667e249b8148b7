=========================
Mutants and better tests
=========================

The first mutant run on the bench (``signoff run signoff/hdmb.toml --only coverage,mutants
-j 8``, RTL of 3b7d155) caught 23 of 30 mutants over all modules, against a bar of 26, and 15 of
20 in control logic. Coverage of lines and branches passed. Each survivor got a better test in an
existing run, written from the interface specification.

.. list-table::
   :header-rows: 1

   * - Survivor
     - New check
     - Run
   * - A GO whose CQID has bit 11 set
     - It is dropped and counted in UNMATCHED_COUNT, and the real GOs still finish the flip
     - ``regs``
   * - A recall acknowledge with a wrong id
     - With all eight recalls held, seven acknowledges with unknown ids are dropped and counted,
       and no queued read reaches device memory
     - ``regs``
   * - Write-buffer refill while the free list is empty
     - Device memory answers after 500 cycles while 72 reads and 72 writes are sent, so exactly
       64 of each are outstanding, and no write tag is reused while outstanding
     - ``full``
   * - Device-memory read-request credit count
     - The fabric gives two read credits, and a burst of twelve reads must never exceed them
     - ``writes_inflight``
   * - Any queued write cancels at commit, and early cancel on a marked write
     - An unmarked write in queue entry 20 cancels its flip once, and a marked write in entry 10
       completes through early cancel while the flip's GOs are still held
     - ``devflip``

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 23 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 15 of 20
     - 16 of 20
   * - Bench wall time, twelve runs
     - 1.7 s
     - 2.0 s

Second round
============

Six mutants survived the first round. A rerun on the same RTL (``signoff run signoff/hdmb.toml
--only mutants -j 4``) gave the same six and 28 of 30 and 16 of 20. No run covered the design
review's findings M2 and M3 at their exact cycles either, so we added directed tests for them and
one for the read-tag table. The sign-off takes at most twelve runs, so the bench now accepts
``+then=`` and runs further tests after the first in one simulation, each from its own power-on
reset. The first test of each entry runs exactly as before, and its output is unchanged up to its
summary line.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run list entry
     - Added test
     - What it checks
   * - ``test=marked,then=rearm``
     - ``rearm``
     - M2. A flip cancels early for a marked write while it still owes the GOs of lines 20 and 30.
       The last GO is timed so that a write to line 5, whose bit cleared long before, is in S1
       in the cycle whose edge re-arms the flip. The write must count in MARKED_COUNT (2 in all),
       enqueue rather than pass, and cancel the re-armed flip at once because the queue is at its
       reserve, so it reaches device memory while the new GOs are held. The flip re-arms only
       after the first marked write has left, claims line 0 three times, cancels twice
       (CANCEL_COUNT) and is granted once with every GO in.
   * - ``test=full,then=handover``
     - ``handover``
     - R2 sweep: a read of a to-device flip's page on its port from 7 cycles before the grant
       to 1 cycle after it. A read queued before the grant edge turns the flip into a recall
       through its own entry. A read that reaches S1 after the edge finds the page device bias
       and takes the lowest free entry. No read may be on its port 4 cycles before the grant,
       since the bias write takes only a cycle with no request ready.
   * -
     -
     - M3 sweep: with every entry busy a read of a device-bias page waits. The last entry's flip
       grants and frees, and a second read of the page is on its port from 6 cycles before the
       grant to 1 cycle after. The page must be recalled exactly once, through the freed entry,
       after the grant, and both reads must complete in order.
   * -
     -
     - S1 candidate: a device request for a device-bias page holds the only free entry in S2, so
       the write behind it waits, in queue entry 15. The accelerator's request for that page must
       be dropped until the page has been recalled and claimed again with 64 RdOwnNoData.
   * -
     -
     - Bias write: 14 reads on consecutive cycles across the end of a flip all keep the 5-cycle
       latency and the grant follows the last of them. With 40 reads the grant still comes
       before the stream ends (16-cycle limit).
   * - ``test=writes_inflight,then=read_tags``
     - ``read_tags``
     - With device memory answering after 300 cycles, exactly 64 reads are outstanding, a 65th
       waits, and it reaches device memory no later than 5 cycles after the first DRS, as a
       read arriving with that DRS would.

A new monitor in every run checks that the S2M DRS and NDR payloads change only with a transfer,
or two cycles after a device-memory response, which loads the output registers even when it
matches nothing. The interface specification does not say what the payloads hold between
transfers, so this check holds the RTL to its own register enables. It should either go into the
interface specification or be dropped, which brings back the DRS LD-ID survivor below.

Exact cycles
------------

The port-level tests cannot see inside the block, so the exact alignment was checked once on a
scratch copy of the bench that prints internal signals every cycle. For ``rearm`` the write to line
5 is in S1 in cycle 1430 while entry 1 is in TD_CANCEL, the edge ending that cycle re-arms the
entry, and S2 enqueues the write marked into queue entry 15 in cycle 1431 with only the re-arm
term of ``marked`` set::

    probe 1430 s1 10 012f1 line 5 | s2 00 ... | states 53000000 rearmed 00000000
    probe 1431 s1 00 ... | s2 10 012f1 enq 1 wait 0 mark 1 entry 008000 | states 51000000 rearmed 00000010

For the M3 sweep, in the trial whose second read is on its port 3 cycles before the grant, the row
write ends in cycle 6427, entry 7 is free in 6428, and in 6429 the hand-over request is up while S2
enqueues the second read as waiting. The hand-over waits for the empty pipeline and happens in
6430, so this is the edge that review finding M3 describes::

    probe 6429 s1 00 ... | s2 10 00e1c enq 1 wait 1 ... | ho_req 1 ho 0 pipe_empty 0 | states 11111110
    probe 6430 s1 00 ... | s2 00 ... | ho_req 1 ho 1 pipe_empty 1 | states 11111110

The grant-edge rule has two terms, a queue entry pointing at the flip and a hit in the registered
S2 match. The second cannot be reached at the present timing, because the bias write leaves S1
empty in both bank cycles. The tightest case is the read in S2 during the row read, enqueued on the
edge before the grant edge, which the sweep reaches (read 5 cycles before the grant, recall 1 cycle
after it through entry 2). The first read after the edge is in S1 one cycle after it and allocates
entry 1.

New checks on broken RTL
------------------------

Each new test was run against a scratch copy of the RTL with the fix that it covers taken out.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL copy
     - Result
   * - ``marked`` without the re-arm term (M2)
     - ``rearm`` fails: the write did not cancel the re-armed flip, and MARKED_COUNT reads 1,
       expected 2. ``marked``, ``devflip``, ``collide``, ``full`` and ``random`` all pass.
   * - Hand-over without the empty-pipeline condition (M3)
     - ``handover`` fails in the trial with the second read 3 cycles before the grant, which
       never completes. ``full`` also fails on it.
   * - Grant edge that looks only at the S2 match (R2)
     - ``handover`` fails in the first trial: the queued read is never released and the page is
       never recalled. ``full``, ``collide`` and ``devflip`` also fail.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Mutant
     - Now
     - Check, or why it stays
   * - ``s2_queue_match[15]`` stuck at 0
     - caught
     - ``handover``: the device request for the page waiting in queue entry 15 is granted at
       once, before the recall
   * - ``~reserve_read`` stuck at 0 in the read-tag flag (refill one cycle late)
     - caught
     - ``read_tags``: the waiting read reaches device memory 6 cycles after the DRS
   * - Bias write takes the bank at once
     - caught
     - ``handover``: reads across the end of a flip reach device memory after 7 cycles
   * - DRS LD-ID register loads every cycle
     - caught
     - Payload monitor, first in ``marked``: the DRS payload changes between transfers
   * - First stage of the cfg reset synchronizer without its reset
     - survives
     - See below
   * - MARKED_COUNT saturation stuck at 1
     - survives
     - See below

The cfg reset synchronizer mutant is not equivalent. While ``cfg_rst_n`` is low the first stage
keeps sampling 1, so the cfg side leaves reset one ``cfg_clk`` edge early. On a scratch copy with
the mutant, the first access after each cfg reset in ``cfg_reset`` was acknowledged on the 6th
``cfg_clk`` edge after the release instead of the 7th, and the run still passed. The
specification gives the handshake latency only as about three cycles, and an access taken on the
first edge after a two-stage synchronizer lets the cfg side out would be acknowledged on the 6th
edge too. The RTL's 7th comes from the holding registers waiting one more cycle after the reset.
No check that follows from the specification can tell the two apart, and at the specified minimum
reset lengths the core has dropped its acknowledge long before the cfg side samples it.

MARKED_COUNT saturates at ``32'hFFFFFFFF``, which needs 2^32 marked requests, over four seconds of
simulated time at one a cycle, against 0.11 ms for the whole bench. The counter can only be
cleared, not loaded, so a check needs a formal property or a test hook, which the RTL does not
have.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 16 of 20
     - 19 of 20
   * - Simulated time, twelve runs
     - 99 us
     - 111 us
   * - Bench check, build and twelve runs
     - 45.5 s
     - 46.4 s
   * - Lines and branches covered
     - 99.3%, 98.2%
     - 99.3%, 98.2%

The after figures come from ``signoff run signoff/hdmb.toml --only bench``, ``--only mutants -j 4``
and ``--only design,coverage`` on the RTL of 3b7d155, which passed with
``bench_host_gbps=63.71`` and ``bench_dmem_latency_cycles=5`` unchanged. No new test failed on the
RTL. ``--only gatesim`` passed all twelve runs on the synthesized netlist from three random starts
and from all ones. The final netlist did not exist yet, so that half of the check was not run.

Third round
===========

The mutant run on the RTL of 3b7d155 (``signoff run signoff/hdmb.toml --only mutants -j 4``)
still left the two survivors above, with 29 of 30 caught over all modules and 19 of 20 in control
logic::

    note: survivor 12 (all): rtl/hdmb_sync.sv:14: u_cfg_reset_sync.u_sync.sync_stage is never reset
    note: survivor 108 (control): rtl/hdmb_regs.sv:93: 'marked_count != '1' stuck at 1, in the logic of u_regs.marked_count

The design review also noted that ``drain`` passed on a design without ``host_hold``. This round
answers the synchronizer survivor with a test, shows why the counter survivor stays, and makes
``drain`` check the 64-cycle figure itself.

cfg reset synchronizer
----------------------

The argument of the second round holds at the nominal clocks only. The minimum length of
``cfg_rst_n`` is two ``cfg_clk`` cycles and at least four ``core_clk`` cycles (specification,
section Minimum reset lengths), so the rule also covers a core clock slower than 5 ns, and there
the sampling point of the acknowledge matters. The RTL's cfg side leaves reset on the second
``cfg_clk`` edge after the release and samples the core's acknowledge on the third. The mutant's
first stage keeps loading 1 during the reset, so it leaves one edge earlier and samples on the
second.

A write that the core starts in the cycle in which the cfg request level falls raises its
acknowledge on the fourth ``core_clk`` edge after the fall and drops it on the fifth, one more
than the specification counts. With ``core_clk`` at 9 ns, a 36 ns reset asserted within 4 ns of
the edge that took the write, and the fall of the request in the right phase of ``core_clk``,
that acknowledge is high on the second ``cfg_clk`` edge after the release and low on the third.
The mutant then takes it as the answer to the next access, so a read of ID returns the old
SCRATCH value that the core had read for the write.

``cfg_reset`` now ends with a second power-on at 9 ns and 90 resets of exactly 36 ns, one for
each of nine ``core_clk`` phases of the edge that takes the write and ten assertion delays from
0.5 to 9.5 ns after it. A read of ID and a read of SCRATCH follow each release. On a scratch copy
of the RTL with the mutant, and in the sign-off's own mutant run, 16 of the 90 fail::

    BENCH FAIL cycle 10316: first read after a 36.0 ns cfg reset, 0.5 ns into a write, returned 600dcafe, expected ID 48444d42

The RTL passes all 90. The first part of ``cfg_reset``, at 1 ns, is unchanged.

MARKED_COUNT saturation
-----------------------

This mutant is not equivalent, so no proof can replace it. After 2^32 marked requests the RTL
holds ``32'hFFFFFFFF`` and the mutant wraps to 0, which a read of MARKED_COUNT shows. No bench run
can get there. A marked request is a host request queued under a to-device flip, at most one a
cycle, so 2^32 of them take at least 4.3 s of simulated time at 1 GHz. The bench simulates about
80 us a second (the ``drain`` run does 9 us in 0.11 s), which makes about 15 hours for one run
against the 40 s that sign-off allows for all twelve. No port loads the counter, a write only
clears it, and the bench may not reach inside the design. The mutant stays a survivor, which the
control bar of 14 of 20 allows for.

Drain bound
-----------

We rebuilt the stand-in of the review, a copy of the RTL with ``host_hold`` tied low. The
unchanged ``drain`` run fails on it (four errors)::

    BENCH FAIL cycle 3268: device request for a draining page made no progress for 2478 cycles

The run still did not check the 64 cycles, since its limits of 250 and 700 cycles without
progress let a hold that comes well after 64 cycles pass. ``drain`` now ends with eight directed
rounds on the DRAIN that follows each recall of its page under steady reads. The first release
of the page's queue reaches the device-memory port at least four cycles after the entry entered
DRAIN. A write to another page sent 61 cycles after that release is admitted after more than 64
cycles of DRAIN, so it must wait until the entry frees, and it may not reach device memory more
than 12 cycles before the accelerator's next claim of the page. A write sent 40 cycles after the
release must reach device memory within 12 cycles. On the RTL the first held write is the one
sent 59 cycles after the release, the 61-cycle write waits 21 cycles and reaches device memory 2
cycles after the claim, and the 40-cycle write takes 5 cycles.

``tests/drain/run_standins.sh WORK_DIR`` builds the bench on the RTL and on copies patched with
the cases in ``tests/cases/drain``, runs ``drain`` on each, and fails unless the RTL passes and
every copy fails with the line given in its case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL copy
     - ``drain``
   * - unchanged
     - pass
   * - ``host_hold`` tied low (``hold_removed``)
     - fails: ``write to another page reached device memory in cycle 8736, and the draining page
       was not claimed again: the host was not held after 64 cycles of DRAIN``
   * - DRAIN_LIMIT 68 (``hold_late``)
     - fails: ``write to another page reached device memory in cycle 8934, and the draining page
       was claimed again in cycle 8948``
   * - DRAIN_LIMIT 40 (``hold_early``)
     - fails: ``write to another page sent 40 cycles into a drain took 22 cycles to device memory``

By the same sweep, a hold that comes three or more cycles late lets the 61-cycle write through,
and one that comes 19 or more cycles early holds the 40-cycle write. The directed rounds cover DRAIN only. TD_CANCEL under the same hold is still checked by the
progress limit of the write stream alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Simulated time, twelve runs
     - 111 us
     - 157 us
   * - Lines and branches covered
     - 99.3%, 98.2%
     - 99.3%, 98.2%

The after figures come from ``signoff run signoff/hdmb.toml --only mutants -j 4`` and
``--only design,bench,coverage`` on the RTL of 3b7d155, which passed with
``bench_host_gbps=63.71`` and ``bench_dmem_latency_cycles=5`` unchanged. The gate-level runs
(``--only gatesim``) were not repeated, so the slow-clock part of ``cfg_reset`` and the drain
rounds have not run on a netlist.
