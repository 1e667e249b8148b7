# HDMB: CXL Type 2 device-coherent memory bridge

HDMB sits between a CXL 2.0 x16 transaction layer and the device-memory fabric of an
accelerator. It keeps one bias bit for every 4 KiB page of a 512 MiB shared window, passes host
requests to host-bias pages straight to device memory, claims a page for the accelerator with
CXL.cache RdOwnNoData, and recalls it when the host touches it again. Host requests that meet a
page flip wait in a 24-entry conflict queue and leave in order. The block is one flat level,
`hdmb`, in ASAP7 at 1.0 GHz, with about 52,000 standard cells and 12 SRAM macros.

<img src="runs/route.png" width="420" alt="routed hdmb (run route_skew, the layout under route_eco's ECO): write-buffer row under the north pins, bias banks in the south-east">

## Targets and results

Both columns come from run [signoff_clean](runs/signoff_clean.rst): `make signoff` in a fresh clone
with an empty build folder, on the files of commit 604d8db. It rebuilt A0 from synthesis to GDS,
ECO stage included, and gave **SIGNOFF PASS** for `hdmb` (28 checks; the lock had nothing to
compare in a clone outside the project's folder) with every own check passing, so **A0 is signed
off**. Its final DEF is the release 1.0 DEF byte for byte. B0 was built on that database and ended
in **SIGNOFF OPEN** with 27 checks passing and every own check passing. Open are `frozen`, on a
fault of the check (a `tool:` row in `signoff/pending`), and `record`, since B0 had no row in
`runs/signoff.csv` yet, so **B0 is not signed off**. Two later B0 sign-off runs on the same layout
(record [b0_mutant_runs](runs/b0_mutant_runs.rst), commits 024429e and 6c7c21b) pass 28 checks,
`record` among them, with the same figures, and leave only `frozen` open. The B0 coverage and
mutant figures come from the second. In the project's folder at 6c7c21b, `signoff run --release`
on the same layouts gave **SIGNOFF PASS** for A0 (29 checks, lock included) and SIGNOFF FAIL for B0
on `frozen` alone (29 checks passing). Timing into the SRAM macros rests on their
typical-only views (derated by 10%), so those figures and the power and IR-drop figures are
estimates.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Setup at SS, core_clk | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS +8.7 ps (func), +797.8 ps (shift), TNS 0 | WNS +7.7 ps (func), +797.7 ps (shift), TNS 0 |
| Hold at SS, TT and FF | 10 ps uncertainty | +29.2, +18.2 and +7.5 ps | +29.2 ps at SS and +7.5 ps at FF |
| cfg_clk, scan shift | 100 MHz | met in both modes | met in both modes |
| Register clock-pin slew | 60 ps at TT (sign-off) | 39.0 ps | 39.0 ps |
| Slew at every clock-tree pin | 60 ps at SS, TT and FF (own check) | 49.3, 43.7 and 42.9 ps | 49.3, 43.7 and 42.9 ps |
| Port-register skew | 50 ps from the mean at every corner | north within 37.5 ps, west within 25.7 ps at SS | north within 37.4 ps, west within 25.6 ps at SS |
| Electrical | Liberty limits, a buffer at each switching port | met | met |
| Host throughput | 64 GB/s, one request a cycle | 63.71 GB/s (bench `test=workload`) | 63.71 GB/s |
| Host request to device-memory request | at most 5 cycles | 5 cycles (bench `test=workload`) | 5 cycles |
| Standard cells | about 50,000 planned | 52,073 after synthesis, 72,385 placed with buffers | 51,893 after resynthesis of the patched RTL, 45 spare gates and 6 spare tie cells taken |
| SLVT share | at most 35% of cells | 5.09% of 72,385 cells | unchanged cells |
| Outline and starting utilization | 3:2, 30,800 to 32,000 um2, 52% | 217.08 x 144.72 um (31,416 um2), 53.1% | unchanged |
| Routing, DRC, LVS | clean | clean (sign-off) | clean (sign-off; the DRC deck on 66 of 330 windows in both) |
| Static IR drop | at most 3% per rail | 1.64% (11.5 mV) | passes |
| Power, workload at TT | | 71.7 mW | 71.7 mW |
| Spare cells | 1.5% of cell area in every 20 um square | lowest square 1.547% | lowest square 1.547%, taken spares counted as ordinary cells |
| Spare gates per change | at most 30 | | 30 (change 1), 14 and a flop (change 2) |
| Frozen layout | placement, tree and layers through M1 unchanged | | placement, tree, base layers, pins and outline unchanged; the own XOR finds **no change on M1 or below**; sign-off's `frozen` counts 101 nets with a VIA12 new or gone at a taken spare's pin (listed as a `tool:` row) |
| Equivalence to the RTL | | pass | pass against the patched RTL (equiv, rtl) |
| Scan | 16 chains | 16 chains of 74 to 919 flops, each shifted through | 16 chains shifted through |
| Coverage, mutants | 90% of lines and branches | 99.3% lines, 98.2% branches; mutants 100%, 95% on control | 99.3% lines, 98.2% branches; mutants 100%, 95% on control (run b0_mutant_runs at 6c7c21b) |

## Release 1.0

Release 1.0 is the A0 and B0 layouts of the release runs of [release_1_0](runs/release_1_0.rst),
built by the scripts of commit 47cb338. A0 was signed off there with 29 checks by `make signoff` at
62acb28; B0 (`make signoff-b0` at 47cb338) was not. A0's stages rebuilt at commit 555aefa gave the same DEF and netlist as at 62acb28, and
47cb338 changes the held-net route only in the incremental mode that B0 alone uses. Later commits
change B0's run list, the tie lines of the spare report and the view target that counts them,
`signoff/pending` and documents. A0 is signed off. B0 is not: `signoff run --release`
cannot pass while items are open, and these were open at the release (the section below gives
their state since):

- B0 routing. The changed nets are routed again with every other wire held, and each rerouted net
  keeps the V1 landings that it has on cell pins. The router checks corner spacing against held
  wires, which it sees as special nets, less than against nets, so 68 corner-spacing markers remain
  (19 of them in sign-off's DRC), and at 15 kept landings the only way out led through another
  net's landing, which left a short that LVS finds. Routing the held nets of each marker again in a
  second round raised the router's markers from 101 to 139, as the earlier rounds had, so the first
  round's layout stands.
- B0 slew. The drain-hold terms of change 1 cross 70 to 130 um from the flip engine's state
  registers to its drain counters. x1 spares and A0 drivers carry those wires, and 22 pins exceed
  320 ps at SS. Repeaters would take change 1 past its 30 spares.
- B0 frozen M1, a fault of the check. Sign-off reads a via by its name and point on every layer that
  it spans, so a VIA12 moved or added on a taken spare's pin counts as an M1 change even though its
  M1 enclosure lies inside the cell's pin. The own layout XOR stands in, and it finds no change on
  M1 or any layer below it.
- B0's row in `runs/signoff.csv`, which only a passing run may record.

`make views` built the hand-off views of both layouts, for B0 with the 51 spare cells that its
spare map counts (45 gates and 6 tie cells). `make b0_views` at 47cb338 stopped on that count,
since the spare report did not list the tie cells yet. Commit 10a043a lists them. Its edit step was
seen to write the six ties, which give the count of 51, but the corrected target has not run.

## Release 1.1

Release 1.1 is the A0 and B0 layouts of run [signoff_clean](runs/signoff_clean.rst), built from a
clean clone by the scripts of commit 604d8db. A0 is signed off and is the release 1.0 layout, the
same DEF, and it passes `signoff run --release` (record [b0_mutant_runs](runs/b0_mutant_runs.rst)).
B0 is not signed off: `signoff run --release` fails on `frozen` on layer M1 alone, which is open on
a fault of the check (its `tool:` row in `signoff/pending`). The own layout XOR stands
in for it and finds no change on M1 or any layer below it. B0's hand-off views are those that
`make b0_views` built on that layout. A0's views are the release 1.0 views, since its layout is the
same.

## B0 after release 1.0

Commits d798152 to 5c1cdaa changed how B0 is routed and where change 1's drain-hold gates stand
(record [b0_kept_wiring](runs/b0_kept_wiring.rst)). A rerouted net keeps the A0 wiring that still
joins its landings, and the router draws only the new connections. Each drain-hold AOI22 sits
halfway between the hold gate and its entry's state register. Commits 8ae789d and 5f5de85 then
removed the last short and the corner-spacing markers (record
[b0_corner_spacing](runs/b0_corner_spacing.rst)). The router's checker does not weigh corner spacing
against the special wires by which the held nets are shown to it, so held shapes near the routed
nets now stand as obstructions as well. A kept landing also keeps the V2, M3 leg and M2 legs by which
A0 left it, and a pin whose landing stood 54 nm from another landing of its old net is landed anew.
Against the release run:

| Check | Release B0 (47cb338) | B0 at 5c1cdaa | B0 of run signoff_clean (604d8db) |
|---|---|---|---|
| Verdict | SIGNOFF FAIL, 22 passing | SIGNOFF OPEN, 25 passing | SIGNOFF OPEN, 27 passing |
| Setup at SS, hold at FF | +7.6 ps, +7.5 ps | +7.8 ps, +7.5 ps | +7.7 ps, +7.5 ps |
| Slew (Liberty limit 320 ps) | 22 pins over at SS, worst 445 ps | met at every corner | met at every corner |
| Routing check | 16 shorts, 76 other markers | 1 short, 42 other markers | clean |
| DRC deck (66 of 330 windows) | 19 corner-to-corner markers | 10 | clean |
| LVS | 15 shorts | 1 short | clean |
| Frozen, layer M1 (`tool:` row) | 108 nets with a VIA12 new or gone | 100 | 101 |
| Own checks | spare count, XOR, scan, clock-tree slew pass | the same pass | the same pass, and spare density (lowest square 1.547%) |

`make b0_views` built B0's views from the layout of run signoff_clean, with 51 spare cells marked in
the spare map (45 gates and 6 ties). Their timing reports read setup +7.7 ps at SS and hold +7.5 ps
at FF in `func`, and the views self-test passed on them, its four damaged cases failing as they
should.

## Status

The RTL is frozen at commit 3b7d155. Since then an RTL change needs a reason from a report, a
review finding or a failing test, and coverage runs in CI.

Closed: the specification and interface specification (doc/), the design review table, the two
Murphi models, the RTL and its self-checking testbench with a reference model, the constraints for
`func` and `shift`, the sign-off configuration, the flow from synthesis to GDS with scan, spare
cells, clock tree, hold repair, routing, a router check, the ECO stage, fill and `make signoff`.
A0 passes sign-off and every own check. Its ECO stage reads the slew of every clock net on its own
extraction and routes the 7 slow ones (macro crossings) again on M6 and M7 with every other wire
held. B0's two changes are proved equal to the patched RTL, meet setup and hold, keep placement, the
clock tree and every layer through M1, and use at most 30 spare gates each. `make signoff` builds
both and runs sign-off and the own checks on both. `make views` builds every hand-off view (GDS,
netlist, abstract LEF, Liberty at SS and FF written one corner a session without the SDC's drivers
and loads, SPEF, SDCs, timing reports of each mode and corner, the spare-cell map and the pin file).

Open: B0's `frozen` check on layer M1, a `tool:` row in `signoff/pending`, for which the own layout
XOR stands in. Routing, DRC, LVS and slew have been closed on B0 since release 1.0. B0's figures
stand in `runs/signoff.csv` since a B0 sign-off run with `--record` on the layout of run
signoff_clean. The B0 sign-off runs of record [b0_mutant_runs](runs/b0_mutant_runs.rst), at 024429e
and 6c7c21b on that layout, pass 28 checks and leave only `frozen` open, so B0 is not signed off
on that one item alone.

Known weaknesses, not failing any check:

- A0 deadlocks when the host holds the GO of a dirty line until it gets an RwD credit while the
  queue is full of unmarked writes (design review finding M4, run `b0_reserve_cancel` on the A0
  RTL). B0 change 1 cancels early on any queued write, which ends it.
- The router check reports one short between bias bank 0 and `wdata[55]` that sign-off does not
  find, and each reroute of that net costs a whole-die router pass (about 30 minutes).
- Scan links still take a hold buffer each, since the flow's 15 and 20 ps hold margins exceed a bare
  link's slack.
- One mutant survives in A0 and in B0, a stuck term of MARKED_COUNT's saturation, which needs 2^32
  marked requests. The testbench may not reach inside the design to preset the counter.
  The reset check runs Verilator from 18 start states on the RTL as written, so it finds unknown
  values only as outputs that differ between starts.
- The B0 route needs about 32 GB to itself: with held shapes as obstructions, the router's first
  pass on stubborn tiles grew past 30 GB in a trial, and three trials beside an A0 rebuild were
  stopped by the kernel.
- The DRC deck runs on 66 of the die's 330 windows in every sign-off run, so B0's clean result
  covers a fifth of the die. The router's own check of the whole layout finds no marker on B0 that
  A0 does not have.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its Debian packages. It runs
`signoff run signoff/hdmb.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check with
its self-test on damaged databases. The function checks and the placement run side by side, each on
four threads (`make -j 2`). For B0 it then runs `make b0_bench b0_selftest` and
`signoff run signoff/hdmb_b0.toml --only design,bench,coverage,mutants` on the patched copy. A clean
clone with an empty HOME took 11 minutes here (commit b61e4f3).

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | rebuilds A0 to GDS with its ECO, builds B0 on it, runs `signoff run` and the own checks on both, and fails on a miss that `signoff/pending` does not list (about 4 hours on 8 threads) |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each rerun only when the content of its inputs changes |
| `make views`, `make views-selftest` | hand-off views of a final layout (`VIEWS_DB`): GDS, netlist, abstract LEF, Liberty at SS and FF, SPEF, SDCs, timing reports, spare-cell map, pin file; the view checks on damaged inputs |
| `make b0_synth b0_design b0_layout b0_checks` | B0: resynthesis of the patched RTL, the ECO of both changes on the A0 layout (`A0_DB`), spare counts and the layout XOR |
| `make signoff-b0`, `make b0_views` | B0's part of `make signoff` alone, and B0's hand-off views |
| `make place_image`, `make route_image` | the layout pictures in `runs/` |
| `make checks`, `make checks-selftest` | scan shift, reset check from random starts, spare density and SLVT checks, and their damaged inputs |
| `make check-drain-standins` | the drain run on RTL copies without the drain hold or with it early or late, each of which must fail |
| `make b0_rtl`, `make b0_bench`, `make b0_selftest` | the B0 patches applied to a copy under `build/b0`, the B0 and kept A0 runs on it, and the B0 runs on A0, where each must fail |
| `make check-clocks` | clock skew, insertion delay, port-register skew, macro clock windows and the slew at every tree pin at SS, TT and FF in each mode |

Tools the project needs: the `signoff` command of this machine (the project's sign-off, configured
in `signoff/hdmb.toml` with the locked limits in `signoff/hdmb.limits.toml`), OpenROAD, Yosys with
read_slang, Verilator, KLayout, rumur for the models and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/hdmb_ref.sv` | testbench and its reference model |
| `model/` | Murphi models and our own SRAM simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile`, `mk/` | the Tcl flow and its make targets |
| `eco/` | B0 patches to the RTL, reference model and testbench, and the B0 runs |
| `scripts/`, `tests/cases/` | own checks, their damaged test inputs, the layout picture |
| `signoff/`, `design.json` | sign-off configuration and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run list, run records, pictures and the recorded sign-off figures |
