==========================================
B0 route: corner spacing and the last short
==========================================

After commit 5c1cdaa the B0 layout still left one short and 38 corner-spacing markers in sign-off's
routing check (record `b0_kept_wiring <b0_kept_wiring.rst>`_). This record covers their causes, the
three route settings that followed, and the trials that judged them.

The last short
==============

``_12793_`` joins the QN pin of ``u_conflict_queue.g_entry[16].entry_marked_reg`` to a hold buffer.
In A0 it left its QN landing at (85.869, 37.305) um by a V2 straight up. In B0 two of its four pins
moved to other nets, the kept-wiring rule cut the branches to them, and what was left of the piece
above the landing was pruned back to the landing and its M2 patch. The router leaves a landing
terminal only along M2 (none of 356 by a V2, see the earlier record), and here M2 is taken on both
sides: 76 nm to the west lies the M2 pin of the same flop's SE input (``net2652``, M2 from 84.775
to 85.793 um in the cell's LEF). The router ran across it::

    Short/M2: _12793_ and net2652 at 85.734 37.305 um

Fix (``HELD_KEEP_STACKS``): where A0 left a kept landing by a V2 straight above it, that V2 and its
M3 leg, up to 1 um long, are kept as terminals with the landing, so the piece offers M3 to the
router as well. On the start layout of 5c1cdaa, 320 such stacks are kept.

Corner spacing: cause
=====================

Every marker left at 5c1cdaa was between a rerouted net and a held one. One case, read from that
layout: ``net5352`` was rerouted with a V3 at (73.197, 24.108) um, whose M3 enclosure ends 8 nm
below and 18 nm beside the M3 enclosure of a held V2 of ``_21671_``. The corner-to-corner distance
is 19.7 nm against the rule's 20 nm.

The router sees held nets as special wires. To see what its checker makes of them, the router's
check ran on a 4 x 4 um box around that point of the 5c1cdaa layout (``drt::check_drc``), three
times: with every net as it is, with every net but ``net5352`` turned into special wires (as the
held-net route does), and with those nets' shapes turned into obstructions instead.

.. list-table::
   :header-rows: 1

   * - Held nets as
     - Corner-spacing markers found in the box
   * - ordinary nets
     - 4, among them ``_21671_`` to ``net5352``
   * - special wires
     - none
   * - obstructions
     - ``net5352`` to an obstruction at the same place, and one on M4 between unmerged boxes

So the checker does not weigh corner spacing between a net and a special wire, and the router never
saw the markers that it made. It does weigh it against an obstruction.

Fix (``HELD_CORNER_OBSTRUCTIONS``): every held shape on M2 and above also stands as an obstruction
during detailed routing, added after global routing, which already counts the special wires. All
1.97 million of them took the router's last pass past 23 GB, so only shapes with an end within 1 um
of a routed net's guides are added (320,574 on the 5c1cdaa start layout). Obstruction boxes are not
merged, so a few corners inside one held net count as well; the router routes round them.

End of line between split landings
==================================

Two landings of ``_12616_`` stood 54 nm apart on one M2 track, joined by M2 in A0. Change 1 moves
the NOR2 input at (83.781, 38.223) um to the tie net ``spare_4_1_2_low``, so the two M2 enclosures
now stand 26 nm end to end, under the 31 nm of the end-of-line rule, and no route can mend that.

Fix (``HELD_SPLIT_LANDINGS``): where two landings of one net stand less than 59 nm apart on a track
and their pins are now on different nets, the cell whose pin left the net is released like a taken
spare, so that the pin gets a new landing on another track where there is room. On 5c1cdaa's edit
this releases the NOR2 ``_74220_`` (and the taken spare ``spare_5_1_0_nand2_0``, already released).
A round after the first also gets 15 router passes in place of 5 (``HELD_LATER_PASSES``), since it
routes only a few nets.

Landing ends
============

A landing terminal and an obstruction are both fixed shapes, and the checker does not weigh two
fixed shapes against each other, so the obstructions cannot show a corner between a landing's own
M2 enclosure and a held wire. ``_22334_`` is such a case: A0 left its landing at (94.149, 26.037) um
eastward on M2, past a held V2 of ``_22360_`` one track up. In B0 the router left it westward, and
the landing's east end stood 8 nm beside and 18 nm below that V2's M2 enclosure.

Fix (``HELD_KEEP_LEGS``): an M2 wire of up to 1 um by which A0 left a kept landing for a via stays
with the landing as part of its terminal, and the via's M2 enclosure stays at the leg's far end as a
patch, so that the leg ends exactly where A0's metal ended. The M3 leg of a kept stack gets the same
patch where its far via goes. On 5c1cdaa's edit this keeps 852 M2 legs.

Trials
======

Each trial ran the B0 route and its checker rounds by hand on the B0 edit of 5c1cdaa's run (the
same ``b0_edit.odb``), with ``flow/held_route.tcl`` and ``flow/landings.tcl`` of this change and
the settings of ``mk/b0.mk`` plus those named. Markers are those of the router's check of the whole
layout that the A0 layout does not have.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings added
     - Round 0: markers, shorts
     - Standing round: markers, shorts
   * - 5c1cdaa (make run)
     - none
     - 41, 4
     - 43, 1
   * - T1
     - stacks
     - 40, 3
     - 42, 0
   * - T2
     - stacks, obstructions (all 1.97 million)
     - 11, 1
     - 13, 0
   * - T3
     - stacks, obstructions near guides, split landings, 15 later passes
     - stopped by the kernel for memory in the router's fifth pass (with the A0 rebuild beside it)
     -
   * - T4
     - as T3, with M2 legs
     - 22, 0
     - 0, 0 (round 3)

T1 cleared the ``_12793_`` short in round 0. T2's 13 markers are five places: two corner-spacing
markers of ``_22334_`` (M2 against a held V2 of ``_22360_``, where A0's M2 ran on past the corner,
and M4), the end-of-line pair of ``_12616_`` above, and two end-of-line places on M4 between nets
that the rounds rerouted (``net3665`` and ``net3597``, ``net5368`` and ``_43731_``).

With the obstructions, the router's fifth pass (its first on stubborn tiles) grows from about 17 to
over 30 GB in T2; without them it stayed under 16 GB. T3 was stopped there three times, at 6, 4 and 2
threads, while the A0 rebuild's router held 25 GB, so the obstructions were narrowed to the shapes
near the routed nets' guides (320,574), which did not keep the pass under 23 GB. A B0 route therefore
needs about 32 GB to itself.

T4's rounds, each on the nets of the round before's markers::

    held: round 0, 22 markers not on the start layout, 0 of them shorts
    held: round 1, 6 markers not on the start layout, 0 of them shorts
    held: round 2, 1 markers not on the start layout, 0 of them shorts
    held: round 3, 0 markers not on the start layout, 0 of them shorts

The M2 legs cost the first route more end-of-line work (the router's own count ended at 52, against
3 in T2), but the rounds, with 15 passes on few nets, cleared every marker.

Sign-off on T4's layout
=======================

T4's layout was streamed to GDS and judged by ``signoff run signoff/hdmb_b0.toml --only
frozen,lvs,routing,drc,parasitics,slack,electrical``, with ``signoff/pending`` still at 5c1cdaa::

    PASS  slack        48 of 48 items passed, 139 s
    FAIL  lvs          7 of 8 items passed, 187 s
            fail pending/*: nothing fails under the pending row hdmb_b0:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 459 s
            fail pending/*: nothing fails under the pending row hdmb_b0:routing: remove the row
    FAIL  drc          3 of 4 items passed, 608 s
            fail pending/*: nothing fails under the pending row hdmb_b0:drc: remove the row
    figures: wire_length_um=5.6422e+05 period_ns=1 setup_slack_ns=0.007685 hold_slack_ns=0.007518

Routing, DRC and LVS passed, so commit 604d8db removed their rows. ``frozen`` still counts 101 nets
on layer M1, the ``tool:`` row. The full run from a clean clone, record
`signoff_clean <signoff_clean.rst>`_, routed B0 to the same DEF as T4 and passed the same checks.

Not done
========

- The obstructions were not tried without the guide filter at the settings of the last trials, and
  the memory of the router's stubborn-tile pass was not brought down.
- The DRC deck judged 66 of the die's 330 windows, as in every sign-off run, and no other seed was
  drawn.
