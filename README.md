# HDMB: CXL Type 2 device-coherent memory bridge

HDMB sits between a CXL 2.0 x16 transaction layer and the device-memory fabric of an
accelerator. It keeps one bias bit for every 4 KiB page of a 512 MiB shared window, passes host
requests to host-bias pages straight to device memory, claims a page for the accelerator with
CXL.cache RdOwnNoData, and recalls it when the host touches it again. Host requests that meet a
page flip wait in a 24-entry conflict queue and leave in order. The block is one flat level,
`hdmb`, in ASAP7 at 1.0 GHz, with about 52,000 standard cells and 12 SRAM macros.

<img src="runs/route.png" width="420" alt="routed hdmb: write-buffer row under the north pins, bias banks in the south-east">

## Targets and results

The figures come from the run [route_close](runs/route_close.rst): `make signoff` on a fresh clone
whose flow stages ran at commit 159b3f3, with the ECO stage passing the routed database through
(`ECO_HOLD_TARGET=0`, since 7f42bdb the default). The design is not signed off. That run ended in
SIGNOFF FAIL: two checks miss (clocks on port skew at SS, electrical on one FF slew and two port
buffers), and the routing, DRC and LVS checks failed only on rows in `signoff/pending` that no
longer had anything under them, which are now removed. Timing paths into the SRAM macros rest on
their typical-only views (derated by 10%), so those figures and the power and IR-drop figures are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS +5.9 ps (func), +800 ps (shift), TNS 0 | route_close |
| Hold at SS, TT and FF | 10 ps uncertainty | +28.3, +22.4 and +7.5 ps in `func` and in `shift` | route_close |
| cfg_clk, scan shift | 100 MHz | met in both modes | route_close |
| Register clock-pin slew | 60 ps at TT (sign-off) | 39.8 ps | route_close |
| Slew at every clock-tree pin | 60 ps at SS, TT and FF (own check) | 55.6, 49.5 and 48.6 ps | route_close |
| Port-register skew | 50 ps from the mean at every corner | 53.1 ps at SS, **missed**; 41.6 at TT, 34.8 at FF | route_close |
| Clock latency and skew (SS) | | 382 ps, 167 ps | route_close |
| Macro clock windows | banks -40 to +80 ps, buffer macros -200 to +20 ps of the register mean | banks +31 to +52, buffer macros -130 to -89 ps at SS | route_close |
| Electrical | Liberty and SDC limits, a buffer at each switching port | FF slew 325 ps against 320 on one net, two ports unbuffered, **missed** | route_close |
| Host throughput | 64 GB/s, one request a cycle | 63.71 GB/s | bench run `test=workload` |
| Host request to device-memory request | at most 5 cycles | 5 cycles | bench run `test=workload` |
| Standard cells | about 50,000 planned | 52,073 after synthesis, 77,363 instances without fillers, 14,367 of them hold buffers | route_close |
| SLVT share | at most 35% of cells | 5.15% of 71,385 cells | route_close |
| Outline and starting utilization | 3:2, 30,800 to 32,000 um2, 52% | 217.08 x 144.72 um (31,416 um2), 53.2% | route_close |
| Routing layers | M1 to M7 signal, M8 and M9 power | signals on M2 to M7, grid on M1 and M2 rails and M5 to M9 | route_close |
| Routing, DRC, LVS | clean | clean (0 router violations, no deck marker, LVS match) | route_close |
| Static IR drop | at most 3% per rail | 1.64% (11.5 mV) | route_close |
| Power, workload at TT | | 69.8 mW, 48.6 mW of it in the macros | route_close |
| Spare cells | 1.5% of cell area in every 20 um square | lowest square 1.556% | route_close |
| Scan | 16 chains, 15 on core_clk within 5% | 15 chains of 919 to 920 flops and one of 74 on cfg_clk, each shifted through | route_close |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | route_close, and in CI |
| Mutants | | 100% killed, 95.0% on control | route_close, and in CI |
| B0 RTL runs | | 6 B0 directed runs and 11 A0 runs pass on the patched RTL; each B0 run fails on A0 | `make b0_bench`, `make b0_selftest` at fd80cbd |

## Status

The RTL is frozen at commit 3b7d155. Since then an RTL change needs a reason from a report, a
review finding or a failing test, and coverage runs in CI.

Closed: the specification and interface specification (doc/), the design review table, the two
Murphi models brought to the RTL's early cancel, hand-over, drain bound and release timing
(`make model`, [model_rtl_rules](runs/model_rtl_rules.rst)), the RTL and its self-checking
testbench with a reference model, the constraints for the `func` and `shift` modes, the sign-off
configuration, and the flow from synthesis to GDS with scan, spare cells, clock tree, hold repair,
routing, a router check, fill and `make signoff`. In the last full run 22 sign-off checks and all own
checks passed. The clock-pin slew of the earlier run is closed by the tree step
([cts_slew](runs/cts_slew.rst)), and the M4 short did not recur (cause in
[route_close](runs/route_close.rst)). `make views` ran once on the final layout of route_close and
built the abstract LEF, the Liberty at SS and at FF (one corner a session), the SPEF, the netlist and
the SDC of both modes.

Open, each with its figure in `signoff/pending`:

- Port-register skew at SS: 53.1 ps against 50 ps on 17 of 2,634 core_clk port registers. The tree
  step splits slow clock nets with a new buffer stage, which moves their registers late. A clone of
  the driver keeps the depth but spread the port registers further (66 ps, on estimates).
- Electrical: the slew on net4590 (a BUFx10 with 102 loads over 37 um) reads 325 ps at FF against
  320 ps, and `dev_recall_ack_id[0]` and `[1]` meet a scan flop's D pin with no buffer, since the
  tree step buffers only ports that meet combinational cells and these two got no hold buffer.
- The ECO stage's repair branch has inserted a repair on the routed database and reached its
  reroute, which stopped on a pin without access point, retried and was stopped for time. No
  repaired database has been routed to the end or signed off.
- B0: the RTL patches, their model and testbench patches and the B0 directed runs are in `eco/`
  (`make b0_bench`). The layout ECO scripts, the B0 sign-off configuration, the layout XOR, the B0
  views and release 1.0 are not started. The pipeline model shows that the B0 patch still
  deadlocks a host that holds a GO until its write-back completes once a cancelled entry passes
  the drain bound (finding M6); the drain counter's GO term that fixes it in the model is not in the
  patch.

Known weaknesses, not failing any check:

- A0 deadlocks when the host holds the GO of a dirty line until it gets an RwD credit while the
  queue is full of unmarked writes (design review finding M4, run `b0_reserve_cancel` on the A0
  RTL). B0 change 1 cancels early on any queued write, which ends it.
- Scan links still take a hold buffer each: grouping the chains by clock gate cut the links across
  gates from 7,671 to 2,437, but the 15 and 20 ps hold margins of the flow exceed a bare link's slack.
- The route stage's checker reported one short (bias bank 0 against `wdata[55]`) that sign-off
  does not find, and a parser fault kept it from rerouting the net. The fix (a9ae346) has not run.
- One mutant survives, a stuck term of MARKED_COUNT's saturation, which needs 2^32 marked requests;
  the bench mutants record argues it. The reset check runs Verilator from 18 start states on the
  RTL as written, so it finds unknown values only as outputs that differ between starts.
- The payload-hold assertion of the testbench checks a rule that the interface specification adds
  to the requirements.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its Debian packages. It runs
`signoff run signoff/hdmb.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check with
its self-test on damaged databases. The function checks and the placement run side by side, each on
four threads (`make -j 2`), and a clean clone took 11 minutes here (commit 1693dee).

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | rebuilds to GDS, runs `signoff run` in both modes and the own checks, and fails on a miss that `signoff/pending` does not list (about 3 hours on 8 threads) |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each rerun only when the content of its inputs changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS and FF, SPEF, netlist and the SDC of each mode |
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
