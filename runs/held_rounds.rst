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

The change is not yet shown on a layout. A rebuild of commit 5450487 (8 threads) was started from
synthesis and had reached detailed routing when this record was written: synthesis gave 51,480
cells, global routing ended with no overflow at +5.6 ps of setup at SS on its estimates, and
detailed routing ended its passes with no violation in the router's own count. The router check
then found the usual short between bias bank 0 and its ``wdata[55]`` among 301 other markers of
the bare check. The first reroute of that net left the same short, as in drain_bound, and the
second was running at the time of writing::

    drt: router check round 0, markers by type: {Corner Spacing} 23 {Metal Spacing} 48 Lef58SpacingEndOfLine 13 Lef58EolKeepOut 201 {Min Width} 16 Short 1

Its ECO, sign-off, B0 and own checks were not run.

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

- The ECO, sign-off and B0 of the rebuild, so the four markers above stay in ``signoff/pending``
  and the change to the rounds is not yet shown to clear them.
- The logs of the held-net rounds of the rebuild of 98dae40, which would show whether its A0 marker
  was in the last round's check or only in sign-off's.
