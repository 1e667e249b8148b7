# HDMB: CXL Type 2 device-coherent memory bridge

HDMB sits between a CXL 2.0 x16 transaction layer and the device-memory fabric of an
accelerator. It keeps one bias bit for every 4 KiB page of a 512 MiB shared window, passes host
requests to host-bias pages straight to device memory, claims a page for the accelerator with
CXL.cache RdOwnNoData, and recalls it when the host touches it again. Host requests that meet a
page flip wait in a 24-entry conflict queue and leave in order. The block is one flat level,
`hdmb`, in ASAP7 at 1.0 GHz, with about 52,000 standard cells and 12 SRAM macros.

<img src="runs/route.png" width="420" alt="routed hdmb (run route_skew, the layout under route_eco's ECO): write-buffer row under the north pins, bias banks in the south-east">

## Targets and results

The A0 figures come from the run [route_eco](runs/route_eco.rst), section "Rebuild from an empty
folder": `make signoff` on a fresh clone of commit 3229df8 with an empty build folder. It gave
**SIGNOFF PASS** for `hdmb` (28 checks) and every own check passed, so **A0 is signed off** on that
layout. The same run on a build folder seeded from route_skew (commit d995fc2) had passed too.
Later commits change the ECO scripts only by moving two list procedures into `flow/lists.tcl`, and
B0's make files. Timing into the SRAM macros rests on their
typical-only views (derated by 10%), so those figures and the power and IR-drop figures are
estimates. The B0 figures come from [b0_eco](runs/b0_eco.rst), section "Full sign-off on
route_eco's layout": `make signoff` built B0 on route_eco's A0 database with the scripts of commit
3229df8 and ran sign-off on it, which ended in **SIGNOFF FAIL** (19 checks passing).

| Target | Limit | A0 (route_eco, rebuild) | B0 (b0_eco) |
|---|---|---|---|
| Setup at SS, core_clk | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS +8.7 ps (func), +798 ps (shift), TNS 0 | **-15.8 ps** on six queue-valid loads of the bypass |
| Hold at SS, TT and FF | 10 ps uncertainty | +29.2, +18.2 and +7.5 ps in `func` and `shift` | +29.1, +18.0 and +7.3 ps |
| cfg_clk, scan shift | 100 MHz | met in both modes | met in both modes |
| Register clock-pin slew | 60 ps at TT (sign-off) | 39.0 ps | 39.1 ps |
| Slew at every clock-tree pin | 60 ps at SS, TT and FF (own check) | 49.3, 43.7 and 42.9 ps | 49.3, 43.7 and 42.9 ps (own check passes) |
| Port-register skew | 50 ps from the mean at every corner | 34.0, 26.0 and 22.2 ps at SS, TT and FF | 33.9 ps at SS |
| Electrical | Liberty limits, a buffer at each switching port | met | **20 pins over** 320 ps at SS (x1 spare outputs on long wires) |
| Host throughput | 64 GB/s, one request a cycle | 63.71 GB/s (bench `test=workload`) | sign-off bench, gate-level runs, coverage and mutants pass on B0's run list |
| Host request to device-memory request | at most 5 cycles | 5 cycles (bench `test=workload`) | |
| Standard cells | about 50,000 planned | 52,073 after synthesis, 14,488 hold buffers (route_skew) | 45 spare cells taken |
| SLVT share | at most 35% of cells | 5.09% of 72,385 cells | |
| Outline and starting utilization | 3:2, 30,800 to 32,000 um2, 52% | 217.08 x 144.72 um (31,416 um2), 53.1% | unchanged |
| Routing, DRC, LVS | clean | clean (sign-off) | **47 DRC markers** (M2, M3 corner spacing, M4 spacing); routing check stopped on memory; LVS clean |
| Static IR drop | at most 3% per rail | 1.64% (11.5 mV) | 1.64% |
| Power, workload at TT | | 71.7 mW | 71.7 mW |
| Spare cells | 1.5% of cell area in every 20 um square | lowest square 1.547% | not checked after the ECO |
| Spare gates per change | at most 30 | | 30 (change 1), 14 and a flop (change 2) |
| Frozen layout | placement, tree and layers through M1 unchanged | | placement and tree unchanged; **M1 differs** (424 nets with new VIA12, 700 shapes in the XOR) |
| Equivalence to the RTL | | pass | pass against the patched RTL (equiv, rtl) |
| Scan | 16 chains | 16 chains of 74 to 919 flops, each shifted through | 16 chains shifted through |
| Coverage, mutants | 90% of lines and branches | 99.3% lines, 98.2% branches; mutants 100%, 95% on control | |

## Status

The RTL is frozen at commit 3b7d155. Since then an RTL change needs a reason from a report, a
review finding or a failing test, and coverage runs in CI.

Closed: the specification and interface specification (doc/), the design review table, the two
Murphi models, the RTL and its self-checking testbench with a reference model, the constraints for
`func` and `shift`, the sign-off configuration, the flow from synthesis to GDS with scan, spare
cells, clock tree, hold repair, routing, a router check, the ECO stage, fill and `make signoff`.
A0 passes sign-off and every own check in route_eco, on a rebuild from an empty folder. Its ECO stage reads the slew of every clock
net on its own extraction and routes the 7 slow ones (macro crossings) again on M6 and M7 with
every other wire held, in rounds that add each held net that the router's checker finds against
them; that closed the tree-pin slew (67.6 to 49.3 ps at SS) and proved the ECO stage on a routed
database with routing, DRC and LVS clean. `make signoff` now also builds B0 from the A0 database of
the same build and runs sign-off and the B0 own checks on it. `make views` builds every hand-off
view (GDS, netlist, abstract LEF, Liberty at SS and FF written one corner a session without the
SDC's drivers and loads, SPEF, SDCs, timing reports of each mode and corner, the spare-cell map and
the pin file). It ran on the rebuild's A0 layout of route_eco and on the seeded one (timing of the
rebuild's views: setup +8.7 ps at SS, hold +7.5 ps at FF in `func`; 2,560 free spare cells; 2,625
north and 180 west pins), and `make views-selftest` passed on both, with each damaged view input
failing its check. B0 views are not built.

Open, each with its figure in `signoff/pending`:

- B0 setup at SS misses by 15.8 ps on the six queue-valid loads, where two x1 spare NAND2 replace
  A0's AND2x2 on the bias path. Change 1 uses all 30 of its spares. Twenty inputs behind x1 spares
  on long wires break the 320 ps slew limit at SS.
- B0's M1 differs from A0. The held-net route removes every wire of a changed net, so A0 landings
  on pins that stay on the net disappear, and the router's via-in-pin option does not keep a new
  V1's M1 enclosure inside the pin. Keeping M1 needs the route to keep each changed net's A0 wiring
  at its unchanged pins.
- B0's held-net route leaves router markers against held wires (151 after five rounds), which the
  rounds do not clear at over 300 nets, and sign-off's DRC finds 47 (M2 and M3 corner spacing, M4
  spacing). Part of the router's markers are ones that sign-off does not judge. B0's routing check
  was stopped by the memory limit. Its bench, gate-level, coverage and mutant checks first ran A0's
  run list; with B0's (`make b0_design`) all four pass. B0's views and release 1.0 are not done.

Known weaknesses, not failing any check:

- A0 deadlocks when the host holds the GO of a dirty line until it gets an RwD credit while the
  queue is full of unmarked writes (design review finding M4, run `b0_reserve_cancel` on the A0
  RTL). B0 change 1 cancels early on any queued write, which ends it.
- The router check reports one short between bias bank 0 and `wdata[55]` that sign-off does not
  find, and each reroute of that net costs a whole-die router pass (about 30 minutes).
- Scan links still take a hold buffer each, since the flow's 15 and 20 ps hold margins exceed a bare
  link's slack.
- One mutant survives, a stuck term of MARKED_COUNT's saturation, which needs 2^32 marked requests.
  The reset check runs Verilator from 18 start states on the RTL as written, so it finds unknown
  values only as outputs that differ between starts.
- The own spare-density check counts a taken spare as a spare, so it is not run on B0.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its Debian packages. It runs
`signoff run signoff/hdmb.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check with
its self-test on damaged databases. The function checks and the placement run side by side, each on
four threads (`make -j 2`), and a clean clone took 17 minutes here at low priority beside a flow run (commit 75587b1).

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | rebuilds A0 to GDS with its ECO, builds B0 on it, runs `signoff run` and the own checks on both, and fails on a miss that `signoff/pending` does not list (about 4 hours on 8 threads) |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each rerun only when the content of its inputs changes |
| `make views`, `make views-selftest` | hand-off views of a final layout (`VIEWS_DB`): GDS, netlist, abstract LEF, Liberty at SS and FF, SPEF, SDCs, timing reports, spare-cell map, pin file; the view checks on damaged inputs |
| `make b0_synth b0_design b0_layout b0_checks` | B0: resynthesis of the patched RTL, the ECO of both changes on the A0 layout (`A0_DB`), spare counts and the layout XOR |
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
