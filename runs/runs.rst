========
Run list
========

One row per run that decided something. Timing is at SS (func mode, 5% OCV, 10% derate on the
SRAM views) for setup and at FF for hold. Before the clock tree the clocks are ideal and the
parasitics are placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 9 9 10 8 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `synth_flip_entries`_
     - bd981ec
     - synthesis
     -
     -
     -
     -
     -
     - 64,080 cells (16 flip entries)
   * - `place_first`_
     - 8438159
     - detailed placement, global-route estimate
     - +29.5
     - 0
     - -8.8 (not repaired)
     - 0
     - not run
     - 52,304 cells, 16,614 um2, 53%
   * - `cts_first`_
     - ea3c2b6
     - global route
     - -19.3
     - -105.6
     - -41.0 (FF)
     - 0
     - not run
     - +16,275 hold buffers (+6.9%)
   * - `route_first`_
     - faf1491
     - GDS, full sign-off run (FAIL)
     - +8.4
     - 0
     - -0.8 func FF, -73.3 shift SS
     - 0
     - 0 router, 0 deck
     - 67,707 cells, 58.4%
   * - `route_clean`_
     - bac904c, 95c7cce
     - GDS from a clean clone, full sign-off run (FAIL: clocks and one short)
     - +14.9
     - 0
     - +8.6 (FF, func and shift)
     - 0
     - 0 router, 1 short on M4, 2 deck markers
     - 72,449 cells, 60.5%
   * - `cts_slew`_
     - 943aa60 to 1f08a56
     - clock tree on the route_clean placement, four variants
     -
     -
     -
     -
     -
     - worst tree pin at SS 121 to 54 ps (estimate)
   * - `route_close`_
     - 159b3f3
     - GDS from a clean clone, full sign-off run (FAIL: port skew, FF slew, two port buffers)
     - +5.9
     - 0
     - +7.5 (FF, func and shift)
     - 0
     - 0 router, 0 sign-off
     - 77,363 instances without fillers, 14,367 hold buffers
   * - `route_skew`_
     - 3e2cd0f
     - GDS from a clean clone, full sign-off run (FAIL only on stale pending rows and the power record; own clock check misses tree-pin slew)
     - +7.9
     - 0
     - +7.3 (FF, func and shift)
     - 0
     - 0 router, 0 sign-off
     - 14,488 hold buffers, 72,385 cells counted by the SLVT check
   * - `route_eco`_ (first ECO)
     - d92ca52, stages through detailed route from route_skew
     - ECO of 7 clock nets, GDS, full sign-off run (FAIL: routing and drc, 5 markers against held wires)
     - +8.3
     - 0
     - +7.3 (FF, func and shift)
     - 0
     - 0 router, 1 deck, 5 sign-off routing
     - 7 clock nets rerouted on M6 and M7
   * - `route_eco`_
     - d995fc2, stages through detailed route from route_skew
     - ECO in three checker rounds, GDS, full sign-off run (SIGNOFF PASS, every own check passes)
     - +8.3
     - 0
     - +7.3 (FF, func and shift)
     - 0
     - 0 router, 0 sign-off
     - 11 nets rerouted, worst clock-tree pin 49.3 ps at SS
   * - `route_eco`_ (rebuild)
     - 3229df8, empty build folder
     - GDS from a clean clone, ECO in four checker rounds, full sign-off run (SIGNOFF PASS, every own check passes)
     - +8.7
     - 0
     - +7.5 (FF, func and shift)
     - 0
     - 0 router, 0 sign-off
     - 72,385 cells counted by the SLVT check, worst clock-tree pin 49.3 ps at SS
   * - `model_rtl_rules`_
     - fd80cbd with model/ uncommitted
     - Murphi models, 24 variants, each as expected
     -
     -
     -
     -
     -
     -
   * - `b0_eco`_
     - a6bc758 (scripts), on route_close's layout
     - B0 ECO of both changes, changed nets routed, equiv, rtl and frozen checks (frozen FAIL on M1)
     - -181.3
     - not read
     - -5.0 (FF)
     -
     - 0 router
     - 35 spare cells taken, 0 cells moved
   * - `b0_eco`_ (full sign-off)
     - 3229df8, on route_eco's seeded layout
     - B0 ECO, five checker rounds, first full B0 sign-off (SIGNOFF FAIL, 19 passing)
     - -15.8
     - not read
     - +7.3 (FF)
     - 0
     - 47 sign-off DRC, 424 nets with a new VIA12
     - 45 spare cells taken
   * - `release_1_0`_ (A0)
     - 62acb28, stages through detailed route from route_eco's rebuild
     - ECO again (same DEF), GDS, full sign-off (SIGNOFF PASS, 29 checks, every own check passes)
     - +8.7
     - 0
     - +7.5 (FF, func and shift)
     - 0
     - 0 sign-off
     - worst clock-tree pin 49.3 ps at SS
   * - `release_1_0`_ (B0)
     - 47cb338, on the release A0
     - B0 ECO keeping every landing, two checker rounds (the first stands), full B0 sign-off (SIGNOFF FAIL, 22 passing)
     - +7.6
     - 0
     - +7.5 (FF)
     - 0
     - 16 shorts, 19 sign-off DRC; no M1 change in the XOR
     - 45 spare gates and 6 tie cells taken

   * - `b0_kept_wiring`_
     - d798152, on the release A0
     - B0 route keeping the A0 wiring, drain-hold gates halfway, round 0 stands, full B0 sign-off
     - -43.4
     - -246.7
     - met (sign-off slack)
     - 0
     - 6 shorts, 8 sign-off DRC; no slew miss
     - 45 spare gates taken

   * - `b0_kept_wiring`_ (second run)
     - 43ec987, on the release A0
     - as above, with the via and last-shape rules of trials E6 and E10
     - +7.8
     - 0
     - +7.5 (FF)
     - 0
     - 4 shorts, 9 sign-off DRC; no slew miss
     - 45 spare gates taken

   * - `b0_kept_wiring`_ (third run)
     - 5c1cdaa, on the release A0
     - as above, checker rounds on the shorts' nets (round 1 stands), full B0 sign-off (SIGNOFF OPEN, 25 passing), B0 views
     - +7.8
     - 0
     - +7.5 (FF)
     - 0
     - 1 short, 10 sign-off DRC; no slew miss
     - 45 spare gates and 6 tie cells taken

   * - `b0_corner_spacing`_ (trial T4)
     - 5f5de85's route settings, on 5c1cdaa's B0 edit
     - B0 route with obstructions, stacks, legs and split landings, four rounds; sign-off routing, drc, lvs, slack, electrical, frozen
     - +7.7
     - 0
     - +7.5 (FF)
     - 0
     - no short, clean routing, DRC and LVS; frozen M1 101 nets (tool row)
     - 45 spare gates and 6 tie cells taken

   * - `signoff_clean`_
     - 604d8db, clean clone
     - A0 from synthesis to GDS and B0 on it, full sign-off of both: A0 SIGNOFF PASS, B0 SIGNOFF OPEN (frozen tool row, record), every own check passing, B0 views
     - +8.7 (A0), +7.7 (B0)
     - 0
     - +7.5 (FF)
     - 0
     - clean in both; A0 DEF equal to release 1.0's
     - 72,385 cells (A0); 45 spare gates and 6 tie cells taken (B0)
   * - `b0_mutant_runs`_
     - 024429e and 6c7c21b, clone of signoff_clean
     - B0 layout rebuilt to the same DEF, two B0 sign-off runs: SIGNOFF OPEN with only the frozen tool row open; two new B0 runs, mutants 30 of 30 and 19 of 20
     - +7.7
     - 0
     - +7.5 (FF)
     - 0
     - clean
     - unchanged
   * - `rtl_mend`_
     - f7011c7 to e0ee10c, clean clone
     - A0 rebuilt from synthesis after the RTL mends, ECO with sizing on extracted wires, B0 on it, full sign-off of both: A0 SIGNOFF FAIL on drc and port skew, B0 SIGNOFF FAIL on drc, clocks (A0's), slack and routing, with frozen open on its tool row
     - +2.0 (A0, -42.0 before the sizing), -2.5 (B0)
     - 0
     - +9.9 (FF)
     - 0
     - A0: 6 M4.S.2 markers at bias bank 2's pins; B0: the same, and 2 corner-spacing markers in the routing check
     - 51,461 cells synthesized, 72,122 placed (A0); 44 spare gates and a spare flop taken (B0)
   * - `drain_bound`_
     - a139e40 to 8342a7a, clean clone, and trials on rtl_mend's databases
     - Trials on rtl_mend's databases: the port-register moves (port skew 60.9 to 35.5 ps) and the bypass-only B0 change 1 (setup +2.0 ps, routing clean). Rebuild of the drain-bound mend to GDS with the ECO's held-net route converged; A0 SIGNOFF PASS with the own clock check failing (five loadless clock buffers, bias banks up to 101 ps early), B0 SIGNOFF FAIL on three router markers and one V1 enclosure marker
     - +7.1 (A0), +6.3 (B0)
     - 0
     - +7.7 (FF, A0 and B0)
     - 0 (global route of the rebuild)
     - A0: 0 router, 0 deck; B0: 3 router, 1 deck (V1.M2.EN.2)
     - 51,480 cells synthesized, 73,234 placed, 53.0%; B0 18 and 16 spare gates
   * - `held_rounds`_
     - 98dae40 (clean checkout), 5450487 (this rebuild)
     - Clean rebuild of 98dae40: sign-off failed A0 on one router marker (corner spacing, M5) and B0 on it and four end-of-line markers (M4), left by held-net rounds that ended at the first round that did not cut their markers. Rounds now drop such a round. Rebuild of 5450487 to GDS: ECO rounds 30, 29, 16, 12 markers, then three rounds dropped, round 3 stands; A0 sign-off clean but for the M5 row, which went, and routing then passed alone; own clock check fails on the bank windows only. B0 sign-off running at the time of writing
     - +6.6
     - 0
     - +7.6
     - 0 (global route)
     - A0 0 router, 0 sign-off routing, 0 deck
     - 51,480 cells synthesized, 73,228 placed

.. _drain_bound: drain_bound.rst
.. _held_rounds: held_rounds.rst
.. _rtl_mend: rtl_mend.rst
.. _b0_mutant_runs: b0_mutant_runs.rst
.. _b0_kept_wiring: b0_kept_wiring.rst
.. _b0_corner_spacing: b0_corner_spacing.rst
.. _signoff_clean: signoff_clean.rst
.. _release_1_0: release_1_0.rst
.. _model_rtl_rules: model_rtl_rules.rst
.. _b0_eco: b0_eco.rst
.. _synth_flip_entries: synth_flip_entries.rst
.. _place_first: place_first.rst
.. _cts_first: cts_first.rst
.. _route_first: route_first.rst
.. _route_clean: route_clean.rst
.. _cts_slew: cts_slew.rst
.. _route_close: route_close.rst
.. _route_skew: route_skew.rst
.. _route_eco: route_eco.rst

``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote in `drain_bound`_, against
which later sign-off runs are compared. It is generated and not edited by hand.

Model and bench runs that changed the design are recorded in `model_race`_ and
`bench_mutants`_.

.. _model_race: model_race.rst
.. _bench_mutants: bench_mutants.rst
