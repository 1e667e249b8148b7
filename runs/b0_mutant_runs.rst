==================================================
B0 runs for the last two B0 mutants, and sign-off
==================================================

Two mutants of B0's patched RTL survived every B0 run in run `signoff_clean <signoff_clean.rst>`_.
Both sit in the terms that change 1 edits, and both showed only in queue and flip-table entries
that the B0 runs never reached.

- Mutant 4 inverts the write bit of conflict-queue entry 20 in the per-flip "a write is queued
  under this flip" summary. Each queue request is 137 bits wide and Yosys puts entry 0 at the top
  of the flattened vector, so bit 547 is entry 20's write bit (an earlier note read it as entry
  3's). With the mutant, a read in entry 20 cancels a to-device flip. No B0 run had queued more
  than a few reads under a flip.
- Mutant 16 inverts ``cancel_settled`` of flip entry 5 in its drain-bound term, so that entry
  raises ``host_hold`` while a GO is still owed and drops it once the cancel has settled. The run
  ``b0_drain_go_owed`` checks the rule on a lower entry only.

Fix
===

Two B0 runs were added to the B0 testbench, written from the specification's sections on flips,
the early cancel and the drain bound. Their rows stand in the specification's table of B0 testbench
runs (section "B0 changes").

- ``b0_queued_reads`` fills queue entries 0 to 15 with writes under a held recall, then entries
  16 to 23 with eight reads under a to-device flip that owes every GO. No read may leave the queue
  while the early-cancel flag is set, the flip must commit and be granted without a cancel, and
  CANCEL_COUNT must stay 0. An unmarked write at the queue reserve must then cancel a flip at once.
- ``b0_cancel_hold`` keeps flip entries 0 to 4 busy, so that the flip under test takes entry 5.
  Cancelled early with a dirty line's GO owed, it must not hold another page's requests past the
  drain bound. Cancelled at its commit with no GO owed, it must hold them until it re-arms.

Each run was first seen to catch its mutant with the mutant put into a scratch copy of the patched
RTL by hand (20 of 20 seeds each), and to pass without it. Both runs fail on the A0 RTL, as every
B0 run must, with "did not cancel the flip within 300 cycles" and "was not cancelled within 400
cycles".

Sign-off
========

Both sign-off runs below ran in the clone of run signoff_clean, brought forward, on the same A0
database. The clone first moved from 604d8db to 024429e, whose comment-only change to
``flow/held_route.tcl`` changed the B0 layout's stamp, so the B0 edit and route ran again (27
minutes on 6 threads). They wrote the same DEF as before (MD5 ``4ef5dafe709ba80a899d270d189a7264``).
``make signoff-b0 THREADS=8`` then gave::

    SIGNOFF OPEN hdmb_b0 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults

This is the first B0 run with only the ``tool:`` row of ``frozen`` open, since ``record`` now finds
B0's rows in ``runs/signoff.csv``. At 6c7c21b, with the two new runs and the same layout,
``make signoff-b0 THREADS=12`` gave the same verdict and figures (setup +7.7 ps at SS, hold +7.5 ps
at FF, power 71.7 mW)::

    PASS  mutants      2 of 2 items passed, 632 s
            note: survivor 107 (control): build/b0/src/rtl/hdmb_regs.sv:95: 'marked_count != '1' stuck at 1, in the logic of u_regs.marked_count
    OPEN  frozen       7 of 8 items passed, 242 s
            fail layer/M1: 101 changes: _01247_ (VIA12 new at 4.077 30.591), ... and 96 more [open: tool: ...]

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - B0 check
     - 024429e
     - 6c7c21b
   * - Mutants, all modules
     - 28 of 30 (survivors 4 and 16)
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20 (survivor 107)
     - 19 of 20 (survivor 107)
   * - Lines, branches
     - 99.3%, 98.2%
     - 99.3%, 98.2%
   * - Sign-off verdict
     - OPEN, 28 passed, open ``frozen``
     - OPEN, 28 passed, open ``frozen``

The one survivor left is the saturation term of MARKED_COUNT, which A0 shares. It needs 2^32 marked
requests, and the testbench may not reach inside the design to preset the counter.

Every own B0 check passed in both runs (spare count 30 and 15, lowest spare square 1.547%, XOR with
no change at or below M1, 16 scan chains, clock-tree slew). Sign-off's ``bench`` and ``gatesim``
checks ran the new runs on the patched RTL, on the resynthesized netlist and on the B0 final
netlist, and passed.

Release bars
============

``signoff run --release`` ran in the project's folder at 6c7c21b on the same two layouts (A0 of run
signoff_clean, B0 of this record), so the lock was compared as well::

    SIGNOFF PASS hdmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hdmb_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

A0 passes the release bars. B0 fails them on ``frozen`` alone, whose ``tool:`` row a release run
does not accept. Every other B0 check, the lock included, passes.
