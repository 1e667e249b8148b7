# HDMB: CXL Type 2 device-coherent memory bridge

HDMB sits between a CXL 2.0 x16 transaction layer and the device-memory fabric of an
accelerator. It keeps one bias bit for every 4 KiB page of a 512 MiB shared window, passes host
requests to host-bias pages straight to device memory, claims a page for the accelerator with
CXL.cache RdOwnNoData, and recalls it when the host touches it again. Host requests that meet a
page flip wait in a 24-entry conflict queue and leave in order. The block is one flat level,
`hdmb`, in ASAP7 at 1.0 GHz, with about 51,500 standard cells and 12 SRAM macros.

<img src="runs/route.png" width="420" alt="routed hdmb, the A0 layout of run drain_bound: write-buffer row under the north pins, bias banks in the south-east">

## Targets and results

Both columns come from run [drain_bound](runs/drain_bound.rst): a rebuild from synthesis of the
drain-bound mend (commit a139e40) in a fresh clone, finished with `make final`, `make signoff-a0`
and `make signoff-b0` on the files of commit 8342a7a. A0's sign-off run gives **SIGNOFF PASS** (27
checks), but **A0 is not signed off yet**, since the own check `clocks` fails on two items: five clock buffers
that the ECO's port-register moves left without loads (the ECO removes them since commit 9a4630a,
routed once since, without a full sign-off) and the four bias banks clocked up to 101 ps ahead of the register mean,
outside the check's window of -40 ps. **B0 is not signed off** (SIGNOFF FAIL, 25 checks passing):
its held-net route left three router markers on M2 and one V1 enclosure marker, listed in
`signoff/pending`, and its `frozen` check stays a `tool:` row. Timing into the SRAM macros rests on
their typical-only views (derated by 10%), so those figures and the power and IR-drop figures are
estimates.

A clean rebuild of commit 98dae40 with `make signoff` did not repeat these results. Sign-off failed
A0 on one router marker (corner spacing on M5) and B0 on that marker and four end-of-line markers
on M4, all left by the held-net rounds of the ECO and of B0 (run
[held_rounds](runs/held_rounds.rst)). The rounds now drop a round that does not cut its markers
(commit 0e9dea7). A rebuild of commit 5450487, whose flow files are the current ones, then went
through A0's sign-off with clean routing, DRC and LVS, setup +6.6 ps and hold +7.6 ps. It failed
only on the pending row of the M5 marker, which had nothing under it and has gone, and the routing
check then passed on its own. A0's own clock check still fails on the bank windows, so **A0 is not
signed off**. B0's sign-off of that rebuild was running at the time of writing.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Setup at SS, core_clk | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS +7.1 ps (func), +805.6 ps (shift), TNS 0 | WNS +6.3 ps (func), +805.5 ps (shift), TNS 0 |
| Hold at SS, TT and FF | 10 ps uncertainty | +21.2, +14.1 and +7.7 ps | +21.2, +14.1 and +7.7 ps |
| cfg_clk, scan shift | 100 MHz | met in both modes, every register clocked in both (own check) | met in both modes, every register clocked in both (own check) |
| Register clock-pin slew | 60 ps at TT (sign-off) | 38.0 ps | 38.0 ps |
| Slew at every clock-tree pin | 60 ps at SS, TT and FF (own check) | 49.6, 42.9 and 40.8 ps | the A0 tree |
| Port-register skew | 50 ps from the mean at every corner | 39.1 ps (sign-off) | 38.9 ps |
| Macro clock windows | bias banks -40 to +80 ps, buffer macros -200 to +20 ps from the register mean (own check) | **banks 0 and 1 at -47.4 and -46.0 ps, banks 2 and 3 at -97.7 and -100.6 ps at SS; banks 2 and 3 at -75 ps at TT and -60 ps at FF** | the A0 tree |
| Electrical | Liberty limits, a buffer at each switching port | met | met |
| Host throughput | 64 GB/s, one request a cycle | 63.71 GB/s (bench `test=workload`) | 63.71 GB/s |
| Host request to device-memory request | at most 5 cycles | 5 cycles (bench `test=workload`) | 5 cycles |
| Standard cells | about 50,000 planned | 51,480 after synthesis, 73,234 placed with buffers | 51,870 after resynthesis of the patched RTL; 34 spare gates and a spare flop taken |
| SLVT share | at most 35% of cells | 5.82% of 72,421 cells | unchanged cells |
| Outline and starting utilization | 3:2, 30,800 to 32,000 um2, 52% | 217.08 x 144.72 um (31,416 um2), 53.0% | unchanged |
| Routing, DRC, LVS | clean | clean | LVS clean; **routing: 3 markers on M2; DRC: 1 marker of V1.M2.EN.2** |
| Static IR drop | at most 3% per rail | 1.64% (11.5 mV) | 1.64% |
| Power, workload at TT | | 72.4 mW | 72.4 mW |
| Spare cells | 1.5% of cell area in every 20 um square | lowest square 1.744% | lowest square 1.677%, taken spares counted as ordinary cells |
| Spare gates per change | at most 30 | | 18 (change 1), 16 and a flop (change 2) |
| Frozen layout | placement, tree and layers through M1 unchanged | | placement, tree, base layers, pins and outline unchanged (sign-off); the own XOR finds **no change on M1 or below**; sign-off's `frozen` counts 64 nets with a VIA12 new or gone at a taken spare's pin (a `tool:` row) |
| Equivalence to the RTL | | pass | pass against the patched RTL (equiv, rtl) |
| Scan | 16 chains | 16 chains of 74 to 919 flops, each shifted through | 16 chains shifted through, A0's chain file |
| Coverage, mutants | 90% of lines and branches | 99.1% lines, 97.9% branches; mutants 100%, 95% on control | 99.1% lines, 97.9% branches; mutants 100%, 95% on control |

## Releases

Release 1.0 is the A0 and B0 layouts of the release runs of [release_1_0](runs/release_1_0.rst),
built by the scripts of commit 47cb338, and release 1.1 the layouts of run
[signoff_clean](runs/signoff_clean.rst), built by those of commit 604d8db. In both A0 is signed off
and B0 fails sign-off on its `frozen` tool row alone. Both predate the RTL mends of commits f7011c7
and a139e40, so both send ItoMWr's opcode for every RdOwnNoData, count one cancel where several
entries cancel on one edge, and A0 can hang on unmarked writes (design review M4) and on a
cancelled flip that is owed GOs for dirty lines (M6). Their B0 ECO scripts, which tie the
queue's marked flags to make A0's early cancel take any write, run at commit 54dc1b6 and do not fit
the mended A0. The layouts described above are not released yet.

## Status

The RTL was frozen at commit 3b7d155 and changed twice since, each time for failing testbench
runs. Commit f7011c7 mended three defects: every RdOwnNoData carried ItoMWr's opcode, CANCEL_COUNT
counted one for several cancels on one edge (`cancel_count`), and A0 hung when unmarked writes
filled the queue under a flip whose host held a dirty line's GO for its write-back credit
(`writeback_credit`, design review M4). Commit a139e40 made the drain bound hold no host request
for a cancelled flip that is still owed a GO, since the host may hold that GO until the line's
write-back has an RwD credit and the hold kept the credits from coming (`dirty_page`,
`drain_go_owed` and `cancel_hold`, design review M6). B0's change 1 carried that term before and is
now the bypass of marked writes alone. An RTL change needs a reason from a report, a review finding
or a failing test.

Closed: the specification and interface specification (doc/), the design review table, the two
Murphi models, the RTL and its self-checking testbench with a reference model, the constraints for
`func` and `shift`, the sign-off configuration, the flow from synthesis to GDS with scan, spare
cells, clock tree, hold repair, routing, a router check, the ECO stage, fill and `make signoff`.
The shift constraints hold `scan_en` at the scan flops' own SE pins, so that every flop behind a
clock gate is clocked in shift timing, and an own check (`clocked`) fails when any register has no
clock in a mode. The ECO stage sizes up drivers on the extracted wires where they miss setup,
moves port registers that the tree clocks more than 40 ps after the register mean onto an earlier
buffer of their gated tree, and routes slow clock nets again on M6 and M7, with every other wire
held. Held shapes stand as obstructions there, and each round after the first routes the nets of
the router markers that the routed layout lacked. A round that does not cut the markers is
dropped, and the next one starts from the layout that stands, with held nets within 0.5 um of the
markers routed again too, then within 1.5 um. B0's two changes are proved
equal to the patched RTL, keep placement, the clock tree and every layer through M1, and use at most
30 spare gates each. `make signoff` builds both and runs sign-off and the own checks on both.
`make views` builds every hand-off view (GDS, netlist, abstract LEF, Liberty at SS and FF written
one corner a session without the SDC's drivers and loads, SPEF, SDCs, timing reports of each mode
and corner, the spare-cell map and the pin file).

Open, each a row of `signoff/pending`:

- B0's routing in the clean rebuild of commit 98dae40 (run held_rounds): the corner-spacing marker
  on M5 between `clock_split_24_clk6598` and `m2s_rwd_byte_en[35]` that B0 kept from A0, and three
  end-of-line keep-out markers and one end-of-line spacing marker on M4 between `_20883_` and
  `net4947`. A0's marker is not in the rebuild of commit 5450487, whose B0 sign-off had not ended at
  the time of writing.
- A0's own clock check (`clocks`) on the bias bank windows. On the rebuild of commit 5450487 the
  check finds the bias banks clocked ahead of the register mean by more than its window's 40 ps: at
  SS banks 0 and 1 by 47.4 and 45.9 ps and banks 2 and 3 by 97.6 and 100.6 ps, at TT and FF banks 2
  and 3 by up to 74.8 and 60.0 ps. Sign-off's timing meets setup (+6.6 ps) and hold (+7.6 ps) with
  those arrivals. The loadless clock buffers that run drain_bound's ECO left are gone (commit
  9a4630a). The next step is a tree or ECO change that brings the bank clocks into their window.
- B0's routing and DRC: one corner-spacing and two minimum-area markers on M2 and one V1 enclosure
  marker at the same place as one of them, which the held-net route's fourth round did not clear.
- B0's own clock check (`b0_clocks`), on A0's tree as above, from run drain_bound.

Also open, as a `tool:` row of `signoff/pending` with the own check that stands in:

- B0's `frozen` check on layer M1: sign-off reads a via by its name and point on every layer that
  it spans, so a VIA12 new or gone on a taken spare's pin counts as an M1 change even though its M1
  enclosure lies inside the cell's pin. The own layout XOR stands in.

The rows for DRC rule M4.S.2 went, since neither level's sign-off found that rule broken in run
drain_bound. The gaps behind them are still in the layout: the kit's fakeram_256x128 abstract has
a signal pin 24 nm from the end of one of the macro's own M4 supply stripes, 268 times over the 12
macros, and the deck's window over bias bank 2's pins found three of them in run rtl_mend. The own
check `macro_gaps` finds no such gap under 40 nm outside the abstracts.

Known weaknesses:

- The router check reports one short between bias bank 0 and `wdata[55]` that sign-off does not
  find, and each reroute of that net costs a whole-die router pass (about 30 minutes).
- The ECO stage's sizing stops when no driver on the worst path helps. On run rtl_mend it reached
  +2.8 ps on its own extraction against a target of 5 ps, and sign-off read +2.0 ps.
- Scan links still take a hold buffer each, since the flow's 15 and 20 ps hold margins exceed a bare
  link's slack.
- One mutant survives in A0 and in B0, a stuck term of MARKED_COUNT's saturation, which needs 2^32
  marked requests. The testbench may not reach inside the design to preset the counter.
  The reset check runs Verilator from 18 start states on the RTL as written, so it finds unknown
  values only as outputs that differ between starts.
- The bench's model of CANCEL_COUNT counts a cancel when a claim starts again from line 0 before its
  grant, so it would miss a flip cancelled twice before it sends line 0 again. No run has shown
  this.
- The clock check `clocked` counts a register as clocked when one of its inputs has a finite slack,
  so an input reached only through a `set_max_delay` path could pass without a clock.
- The held-net rounds end after three dropped rounds in a row or after eight rounds, and the
  layout that stands then keeps its markers for sign-off to judge. On the rebuild of commit
  5450487, the two rounds that released held nets near the markers left 38 and 59 markers against
  the 12 that stood, so the release has not yet cut a marker there. The rounds count the router
  check's false markers at its tiles' edges too, which sign-off leaves out, so these can cost
  rounds.
- The B0 route needs about 32 GB to itself: with held shapes as obstructions, the router's first
  pass on stubborn tiles grew past 30 GB in a trial, and three trials beside an A0 rebuild were
  stopped by the kernel.
- The DRC deck runs on 66 of the die's 330 windows in every sign-off run, so a clean result covers
  a fifth of the die.
- The ECO stage moves each late port register on our own extraction, without timing again after
  each move, so a register moved onto a leaf slows that leaf's other loads a little.
- The pipeline model runs one device request and four host requests, too few to reproduce the hang
  of a page with 64 dirty lines; `dirty_page` in the testbench shows it.
- The A0 reference model clears the GOs that it has seen for a page when the accelerator asks for
  the page again during its claim. The random run with seed 25 and `+phases=40`, which is not in the
  run list, fails on this with either RTL. B0's model patch mends it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its Debian packages. It runs
`signoff run signoff/hdmb.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, the floorplan and scan check with its
self-test on damaged databases, the clock check `clocked` in both modes with its self-test on
the shift SDC that held `scan_en` at the port, and the self-test of `macro_gaps` on two small
generated layouts. The function checks and the placement run side by
side, each on four threads (`make -j 2`). For B0 it then runs `make b0_bench b0_selftest` and
`signoff run signoff/hdmb_b0.toml --only design,bench,coverage,mutants` on the patched copy. A clean
clone with an empty HOME took 16 minutes here (commit 3317996), beside a layout run.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | rebuilds A0 to GDS with its ECO, builds B0 on it, runs `signoff run` and the own checks on both, and fails on a miss that `signoff/pending` does not list (about 5 hours to A0's verdict, detailed routing 2.3 hours of them) |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each rerun only when the content of its inputs changes |
| `make views`, `make views-selftest` | hand-off views of a final layout (`VIEWS_DB`): GDS, netlist, abstract LEF, Liberty at SS and FF, SPEF, SDCs, timing reports, spare-cell map, pin file; the view checks on damaged inputs |
| `make b0_synth b0_design b0_layout b0_checks` | B0: resynthesis of the patched RTL, the ECO of both changes on the A0 layout (`A0_DB`), spare counts and the layout XOR |
| `make signoff-a0`, `make signoff-b0`, `make b0_views` | A0's and B0's parts of `make signoff` alone (they can run side by side once A0 is built), and B0's hand-off views |
| `make place_image`, `make route_image` | the layout pictures in `runs/` |
| `make checks`, `make checks-selftest` | scan shift, reset check from random starts, spare density, SLVT and the `clocked` check (a clock at every register in each mode), and their damaged inputs; `make check-macro-gaps` (M4 end gaps outside the SRAM abstracts) and its self-test |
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
