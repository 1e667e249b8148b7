===========================================
Held-net rounds that stop with markers left
===========================================

``make signoff`` from a clean checkout of commit 98dae40, on the default 8 threads (B0 on 4), did
not give the result of run drain_bound, whose A0 and B0 had been built with the files of commit
8342a7a. Sign-off failed both levels on router markers that ``signoff/pending`` did not list::

    hdmb:routing:rules/Corner_Spacing/M5: 1 in build/signoff_full/routing/violations.txt: clock_split_24_clk6598 and m2s_rwd_byte_en[35] at 136.500 143.257 um
    hdmb_b0:routing:rules/Corner_Spacing/M5: 1 in build/signoff_b0/routing/violations.txt: clock_split_24_clk6598 and m2s_rwd_byte_en[35] at 136.500 143.257 um
    hdmb_b0:routing:rules/Lef58EolKeepOut/M4: 3 in build/signoff_b0/routing/violations.txt: _20883_ and net4947 at 83.317 49.584 um, _20883_ and net4947 at 83.317 49.596 um, _20883_ and net4947 at 83.317 49.608 um
    hdmb_b0:routing:rules/Lef58SpacingEndOfLine/M4: 1 in build/signoff_b0/routing/violations.txt: _20883_ and net4947 at 83.317 49.596 um

Only these lines of that rebuild were read. Its logs, layouts and other figures were not.

Cause
=====

No stage up to detailed routing changed between the two builds, and this session's rebuild of
the same commits reached global routing with the figures of drain_bound (51,480 cells, no
overflow, +5.6 ps at SS). The ECO stage differs: commit 9a4630a removes clock buffers left without
loads, so the edit and every held-net round after it route another set of nets. A0's marker lies
between a net of the clock tree and a port net, and B0's between two signal nets.

Without the rebuild's logs, the cause was read from the script and from drain_bound's B0, which
fits both markers. Each held-net round after the first routed only
the nets named in the markers that the start layout lacked, and the rounds ended at the first round
that did not cut those markers, with the layout of the round before standing, markers and all.
drain_bound's B0 had ended that way with three markers, which sign-off found. The fifth round
there routed the nets of those three markers again and left the same three, since the held wire
beside each one left the router no other way.

Change
======

Commit 0e9dea7 keeps the layout that stands by number (``TAG_standing.txt``). A round that leaves
no fewer shorts, or as many shorts and no fewer markers, is dropped, and the next round starts
again from the layout that stands, with every held net that has a shape within 0.5 um of its
markers routed again too, and after a second dropped round within 1.5 um. A third dropped round
ends the rounds with a warning. The stage now allows 8 rounds, dropped ones included, where it
allowed 5. A0 and B0 share the change.

Rebuild with the change
=======================

A rebuild of commit 5450487 from synthesis, whose flow files are those of the current commit, ran
``make signoff`` on a new machine. Synthesis, placement, the clock tree and detailed routing ran on
8 threads, and the ECO, fill and A0 sign-off on 14 (``THREADS=14``); B0 ran beside A0's sign-off on
its own 4 threads. Detailed routing took 8,350 s and gave the same layout figures as before: no
violation in the router's count, and the short between bias bank 0 and ``wdata[55]`` still there
after its two reroutes::

    drt: router check round 2, markers by type: {Corner Spacing} 23 {Metal Spacing} 48 Lef58SpacingEndOfLine 13 Lef58EolKeepOut 201 {Min Width} 16 Short 1
    drt: WARNING 1 shorts left after 2 reroutes, nets: {u_bias_table.g_bank\[0\].u_bank.wdata\[55\]}

The ECO moved 154 port registers, removed the clock buffers that this left without loads, and
routed 145 nets. Its held-net rounds went as follows, and the layout of round 3 stands::

    held: WARNING round 4 leaves no fewer shorts, or as many and no fewer markers, than round 3, whose layout stands
    held: WARNING 12 router markers left after round 6, with held nets released up to 1500 nm from them

.. list-table::
   :header-rows: 1

   * - Round
     - Held nets released near the markers
     - Router markers not on the start layout
     - Kept
   * - 0
     - none
     - 30 (1 short)
     - yes
   * - 1
     - none
     - 29
     - yes
   * - 2
     - none
     - 16
     - yes
   * - 3
     - none
     - 12
     - yes
   * - 4
     - none
     - 12
     - dropped
   * - 5
     - within 0.5 um
     - 38
     - dropped
   * - 6
     - within 1.5 um
     - 59
     - dropped

Releasing the held nets near the markers made each round worse here, so on this layout the gain
comes from dropping round 4 and keeping round 3, not from the release. The 12 markers of round 3
are at three places, (60.96, 10.73), (133.99, 140.37) and (31.63, 133.99) um, and sign-off's
routing check finds none of them. A0's sign-off passed every check except routing, which failed
only because the row for the M5 corner-spacing marker had nothing under it::

    FAIL  routing      6 of 7 items passed, 861 s
            fail pending/rules/Corner_Spacing/M5: nothing fails under the pending row hdmb:routing:rules/Corner_Spacing/M5: remove the row

That row is gone, and ``signoff run --only routing`` on the same layout then passed::

    PASS  routing      6 of 6 items passed, 456 s
A0's figures of this run match run drain_bound's within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - drain_bound
     - This run
   * - Setup at SS, func and shift
     - +7.1 and +805.6 ps
     - +6.6 and +805.6 ps
   * - Hold at SS, TT and FF
     - +21.2, +14.1 and +7.7 ps
     - +21.2, +14.1 and +7.6 ps
   * - Port-register skew
     - 39.1 ps
     - 39.5 ps
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Static IR drop, power
     - 1.64%, 72.4 mW
     - 1.64%, 72.4 mW

The own checks passed except ``clocks``, which now fails on the bias bank windows alone, within 0.1 ps of
drain_bound's figures (banks 2 and 3 at -97.6 and -100.6 ps at SS). The five loadless clock
buffers of drain_bound are gone.

A fault that no run caught
==========================

A flip engine without the reset of its unmatched-acknowledge pulse (``ack_unmatched``) passed every
testbench run. Such a pulse is held through a core reset that asserts while a recall acknowledge
with an unknown id is in the pipeline, and counts once in UNMATCHED_COUNT after the reset. Run
``reset_min`` now sends eight acknowledges with ids that no flip entry carries and asserts a
minimum-length core reset while they arrive. It fails on that fault::

    BENCH FAIL cycle 3771: register 14 (UNMATCHED_COUNT after a core reset among stray acknowledges) reads 00000001, expected 00000000

and passes on the design with seeds 1, 2, 3, 7 and 11. All twelve runs took 18.7 s one after
another. ``signoff run --only design,bench,coverage,mutants`` passed on it (one survivor in the
draw, the known MARKED_COUNT saturation term), as did ``make b0_bench b0_selftest``, and CI passed
at commit 0e9dea7 on a clean clone with an empty HOME in 1,272 s.

Not done in this run
====================

- B0's sign-off of the rebuild, which was running at the time of writing, so B0's four rows from
  the rebuild of 98dae40 stay in ``signoff/pending``. B0's own held-net rounds left 10, 9, 7 and 3
  markers in rounds 0 to 3, then 3, 6 and 13 (one short) in rounds 4 to 6, which were dropped, so
  round 3's layout stands with 3 router markers. Its sign-off had just started.
- A full A0 sign-off after the M5 row went. Only the routing check was run again.
- The ECO on the default 8 threads. It ran on 14, so whether its held-net rounds give the same
  layout on 8 was not shown.
- The logs of the held-net rounds of the rebuild of 98dae40, which would show whether its A0 marker
  was in the last round's check or only in sign-off's.
