=====================================
B0 route that keeps the A0 wiring
=====================================

The release B0 layout (run release_1_0) left 16 shorts and 68 corner-spacing markers in sign-off's
routing check and 22 pins over the 320 ps slew limit at SS. This record covers the two fixes that
followed and the sign-off run on their layout.

Routing: cause
==============

The held-net route removed every wire of a rerouted net and kept only its V1 landings, each as an
M2 terminal. The router then drew each net anew between landings, next to held wires that it treats
as fixed shapes, against which it does not repair corner spacing well. A short came where a kept
landing could be left only through another net's landing. Two cases read from the release layout:

- ``_11646_`` left its landing at (67.311, 29.511) um in A0 by an 18 nm M2 stub to a V2. In B0 the
  router came in along M2 from the west, across the landing of ``_03409_`` at (67.203, 29.511) um.
  Both nets were rerouted; the A0 route of ``_03409_`` was redrawn unchanged.
- ``_01552_`` against ``_14307_`` at (67.644, 33.939) um: the same pattern, where A0 had left each
  landing by its own V2.

Most of each rerouted net's A0 wiring still served it: only the branches to pins that changed net,
and the wiring over taken spares, had to go.

Routing: fix
============

``flow/landings.tcl`` (``HELD_KEEP_WIRING``, set for B0 in ``mk/b0.mk``). Each rerouted net's
wiring is read item by item (wire segment, via, patch) from the start DEF. An item is cut where it
lies over a taken spare (or, in a later round, within 100 nm of a marker), where it runs over a pin
whose landing went to another net, or where a new landing stands under it. Landings of pins that
left the net go too. Branches that then end on no landing, macro pin, port or M2 pin are cut back to
the junction. Each remaining piece becomes one terminal of its net, with its metal on M2 and above
as pin shapes and its cuts and M1 as obstructions, and the router draws only the connections
between pieces, bare landings and new pins. The final step writes the kept items back as they were.

Three smaller changes came out of the trials:

- A new landing on a taken spare gets an M2 patch to the side that keeps 20 nm of corner spacing to
  the landings beside it, so that the router may also leave it by a V2. Patches to the left alone
  put 15 corner-spacing markers between the landings of spare pins 54 nm apart (trial K2).
- A pin that stays on the net that landed it keeps its landing.
- A scan flop's input pin has an M2 shape, which A0 reached with no landing. Such a pin counts as a
  terminal of the piece that touches it, but a via alone does not: kept as a terminal, the via
  stood with a bare M3 enclosure (8 minimum-area markers, trial E2).

Trials, by hand with the route and final steps of ``flow/held_route.tcl`` at 6 threads, round 0
only, on the edit of the release scripts (K) or of commit d798152's change 1 (E). Markers are the
router check's markers on rerouted nets that A0's own check does not have.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 14 16

   * - Trial
     - Route
     - Router left
     - Markers
     - Of them shorts
   * - release
     - landings kept, all other wiring of the net drawn anew
     - 30
     - 104
     - 16
   * - K1
     - wiring kept (7,313 of 11,531 items in 225 pieces)
     - 8
     - 34
     - 7
   * - K1 round 1
     - the 56 nets of those markers, cut within 100 nm of each marker
     - 12
     - 50
     - 3
   * - K2
     - K1, wiring under another net's landing cut, every new landing patched to the left
     - 6
     - 50
     - 4
   * - E1
     - K2 with patches placed by corner spacing, E edit
     - 7
     - 47
     - 6
   * - E2
     - E1, pieces touching M2 pins kept and their pins taken off the net
     - 24
     - 43
     - 6
   * - E3
     - E2 without patches on new landings
     - 24
     - 42
     - 6

E1 also left an open: a piece that was only a V2 on a flop's D pin was dropped while the pin had
been taken off the net, which the fix of E2 and the via rule above correct.

Slew: cause and fix
===================

All 22 pins over 320 ps at SS sat on five nets, each crossing from an entry's state register and
``cancel_settled`` to its drain-hold AOI22, which stood at the OAI22 of ``host_hold``:

::

    pin                       net             driver                span     slew
    spare_9_0_1_aoi22_7/B2    _24779_         _54404_ AND3x1_R    123.7 um  445 ps
    spare_9_0_1_aoi22_7/A2    b0_change1_43   INVx1_L (spare)     131.5 um  428 ps
    spare_9_0_0_aoi22_7/B2    b0_change1_32   NOR2x1_L (spare)    145.4 um  406 ps
    spare_6_1_1_aoi22_7/B2    _23649_         _52770_ AND3x1_R     99.5 um  403 ps
    spare_6_1_0_aoi22_7/B2    _22412_         _51155_ AND4x1_R     88.4 um  385 ps

The A0 nets also slowed their own loads (``_54405_/B`` 438 ps). Change 1 now places each
drain-hold AOI22 halfway between the OAI22 and the mean of the state register and the nearest pin of
``cancel_settled``, so that each such wire is split in two, with no more spares (change 1 still
takes 30). On trial E1's layout, extracted by the flow, ``report_check_types -max_slew`` at SS
listed no violator.

Rerun through make
==================

``make signoff-b0 A0_DB=... B0_THREADS=6 THREADS=8`` at commit d798152, in a clone whose
``build/hdmb`` holds the release A0 database (DEF md5 adfc70d0, GDS md5 9422c551), with ``A0_DB``
naming a copy of that database outside the build so that make could not rebuild it. Resynthesis
82 s, edit 379 s, base check 84 s, route 563 s and final 92 s for round 0. Round 1 routed the nets of
round 0's markers and left more of them, so round 0 stands::

    landings: 9188 of 12685 wiring items kept in 249 pieces
    held: round 0, 40 router markers on rerouted nets, 61 held nets in them
    held: round 1, 62 router markers on rerouted nets, 86 held nets in them

Sign-off on that layout, against the release run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release (47cb338)
     - d798152
   * - electrical
     - 22 pins over 320 ps at SS, worst 445 ps
     - no pin over; only the stale pending row fails
   * - slack
     - setup +7.6 ps at SS
     - **setup -43.4 ps** at SS on 11 endpoints, TNS -0.247 ns
   * - routing
     - 16 shorts, 68 corner spacing, 6 end-of-line, 2 spacing
     - 6 shorts, 30 corner spacing, 4 end-of-line
   * - drc (66 of 330 windows)
     - M2.S.6 5, M3.S.6 14
     - M2.S.6 2, M3.S.6 6
   * - lvs
     - 15 shorts
     - 5 shorts
   * - frozen, layer/M1
     - 108 nets with a VIA12 new or gone
     - 101 nets
   * - equiv, bench, gatesim, coverage, mutants, ir, power, crossings
     - pass
     - pass

The setup miss is new. Its worst path runs from ``u_lookup.s2_in_window_reg`` through A0 gates
to ``u_conflict_queue.wait_fifo[18][2]_reg/D``::

    u_lookup.s2_in_window_reg/QN  5 loads  17.5 fF  228 ps slew  0.514
    _49421_/Y (NAND2x1_R)        11 loads  13.0 fF  204 ps slew  0.910
    place3041/Y (BUFx2_L)        19 loads  29.5 fF  195 ps slew  1.259
    wait_fifo[18][2]_reg/D                                       1.339  slack -0.043

None of its gates is a spare, and the register's QN also feeds change 1's pass term. The release
run's reports do not list this path, so its loads there were not compared, and the cause has not
been found. One guess to check first: the global router takes a single point for a terminal of many
shapes, so a new connection may run to that point instead of the nearest kept wire.

Setup miss: cause and fix
=========================

The lengths of the nets on the failing path, A0 against d798152's B0, pointed at one net::

    net        A0       release B0   d798152
    _14307_    56.7 um  51.2 um      91.6 um   s2_in_window QN
    _20968_    35.8 um  57.7 um      78.1 um

The scan input ``u_flip_engine.d2h_req_addr[12]_reg/SI`` on ``_14307_`` is an M2 pin that A0 reached
by a V2 on the pin. Under the rule of E2 that V2 was no terminal, so it was cut back with its stub,
and the router then joined the pin to the net's piece by 44.6 um of new wire, from the piece's far
end. Two changes followed (trials by hand as above, on the same edit):

- A via on an M2 pin is a terminal where no wire or patch of the net meets that pin. A via alone in
  its piece goes, and its pin stays on the net (E6: ``_14307_`` back to 47.5 um, no minimum-area
  marker, 39 markers).
- On E5's layout the product copy's new input on the bias net ``net2985`` joined the net's piece at
  its far end, by 65 um of M6 (``net2985`` A0 96.0 um, release 101.0 um, E5 163.8 um). That was
  the worst remaining path: -3.3 ps at SS in sign-off's slack check on E5's layout, from bias bank
  3 to ``u_issue.live[1]_reg``, and -3.3 ps on the flow's own extraction. Putting the shape nearest
  to the new input first, and offering only the piece's M2 and M3 shapes (trial E9), made it longer
  still (178.5 um): the route ended at the last shape written. With that shape last (trial E10) the
  net is 100.7 um long, and the flow's extraction reads setup +7.8 ps and hold +7.4 ps.

Trials that were not kept:

- E4: pins taken off their nets for a terminal keep their M2 shapes as obstructions. The same 41
  markers and 6 shorts.
- E7: a bare landing with a patch and room above also offers a V2 and its M3 enclosure, which the
  final step keeps where the route meets it. Only 18 of 55 offers were taken, the same shorts
  remained, and 7 minimum-area markers on M3 came with them (45 markers). The router's pin access
  to these terminals is planar: none of 356 bare landings in E5 was left by a V2.
- E11: as E7 on E10, with 18 nm of room on M3 and an M3 patch to minimum area. 67 of 106 offers
  were taken, but the router left 8 shorts (3 new on M4, one with VDD) and 44 markers.

Markers of the trials on the rerouted nets (router check, A0's own markers left aside):

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 40

   * - Trial
     - Markers
     - Shorts
     - Corner spacing
     - Other
     - Worst setup at SS (flow extraction)
   * - E5
     - 41
     - 5
     - 30
     - 6
     - -3.3 ps
   * - E6
     - 39
     - 5
     - 30
     - 4
     - -3.3 ps
   * - E9
     - 34
     - 5
     - 29
     - 0
     - not read
   * - E10
     - 41
     - 4
     - 32
     - 5
     - +7.8 ps
   * - E11
     - 44
     - 8
     - 26
     - 10
     - not read

Rerun through make at 43ec987
=============================

``make signoff-b0`` as above, at commit 43ec987 (edit 355 s, route 9 min). Round 0 left 41 markers
on rerouted nets and round 1, on every marker's nets, 57, so round 0 stands. Sign-off::

    SIGNOFF FAIL hdmb_b0 (not signed off): 24 passed; failed: slack; open: frozen, routing, drc, lvs, record
    FAIL  slack        48 of 49 items passed
            fail pending/*: nothing fails under the pending row hdmb_b0:slack: remove the row
    figures: setup_slack_ns=0.007796 hold_slack_ns=0.007518 power_mw=71.742

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - d798152
     - 43ec987
   * - slack
     - setup -43.4 ps at SS
     - setup +7.8 ps, hold +7.5 ps
   * - electrical
     - no pin over
     - no pin over
   * - routing
     - 6 shorts, 30 corner spacing, 4 end-of-line
     - 4 shorts (M2), 33 corner spacing, 4 end-of-line (M2)
   * - drc (66 of 330 windows)
     - M2.S.6 2, M3.S.6 6
     - M2.S.6 2, M3.S.6 7
   * - lvs
     - 5 shorts
     - 4 shorts
   * - frozen, layer/M1
     - 101 nets
     - 100 nets

The own checks passed on both layouts: 30 and 15 spare cells, no XOR difference at or below M1,
16 chains shifted through, and every clock-tree pin within 60 ps of slew.

Rounds on the shorts
====================

A round after the first now takes only the nets of the shorts while any remain, and stands if it
leaves fewer shorts than the round before, or as many and fewer markers. By hand on trial E9's
layout (``held_route.tcl`` at 64d11f2 with this change):

::

    held: round 0, 34 markers not on the start layout, 5 of them shorts
    held: round 1, 42 markers not on the start layout, 1 of them shorts
    held: round 2, 42 markers not on the start layout, 1 of them shorts
    held: WARNING round 2 leaves no fewer shorts, or as many and no fewer markers, than round 1, whose layout stands

On E10's layout, a round on the shorts' nets alone had cut them from 4 to 1 for 5 more corner-spacing
markers (41 to 43), which the old rule discarded.

Rerun through make at 5c1cdaa
=============================

``make signoff-b0`` as above, at commit 5c1cdaa, then ``make b0_views``::

    held: round 0, 41 markers not on the start layout, 4 of them shorts
    held: round 1, 43 markers not on the start layout, 1 of them shorts
    held: round 2, 43 markers not on the start layout, 1 of them shorts
    SIGNOFF OPEN hdmb_b0 (not signed off): 25 passed; open: frozen, routing, drc, lvs, record
    figures: setup_slack_ns=0.007807 hold_slack_ns=0.007518 power_mw=71.742

Round 1 stands. Sign-off's routing check finds the one short (``_12793_`` to ``net2652`` on M2),
38 corner-spacing markers (M2 4, M3 32, M4 1, M5 1) and 4 end-of-line markers on M2; the DRC deck
M2.S.6 2 and M3.S.6 8; LVS the same short; frozen 100 nets with a VIA12 new or gone. The own
checks pass (30 and 15 spares, no XOR difference at or below M1, 16 chains, clock-tree slew). The
views' timing reports read setup +7.8 ps at SS and hold +7.5 ps at FF in ``func``, and the spare
map marks 51 cells. The views self-test, which took A0's count of 0 used spares for granted, now
takes the count as an argument (``make views-selftest`` passes ``VIEWS_SPARES_USED``). Run on B0's
views with 51, it passed on the unchanged database and failed each of its four damaged cases with
the expected line::

    PASS model_clock_driver: ... FAIL model constraints keep 1 port drivers or loads ...
    PASS pins_swapped: FAIL north pin 2: 'm2s_req_opcode[1] M7 1.168' in the layout, ...
    PASS spare_flop_load: used spare_0_0_0_flop_8: QN drives spare_0_0_0_inv_4/A
    PASS spare_gate_input: used spare_0_0_0_nand2_0: A on dev_clean

Not done
--------

- The short and the corner-spacing markers are open in ``signoff/pending``. The short is at a
  landing whose M2 track is taken on both sides. Five shorts repeat in every
  trial, at landings whose M2 track is taken on both sides within about 100 nm.
- The spare-density check was not run on B0, since it counts a taken spare as a spare.
