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

Six mutants still survive, and each is a weakness of the tests as they stand:

- The DRS LD-ID register loads in every cycle, not only with a response. The change shows only on
  ``s2m_drs_ld_id`` while ``s2m_drs_valid`` is low, and the interface specification does not say
  what response fields hold between transfers.
- A bias write that takes the bank at once, and a read-tag refill one cycle late, change only
  which request waits one or two cycles. The specification gives no latency bound for either.
- The first stage of the cfg reset synchronizer without its reset lets the cfg side leave reset
  one ``cfg_clk`` edge early. At the specified minimum reset lengths no port shows a difference.
- The S2 match of queue entry 15 stuck at 0 was targeted by a sweep in ``full`` that did not reach
  it.
- Saturation of a 32-bit counter cannot be reached in a short run.
