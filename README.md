# HDMB: CXL Type 2 device-coherent memory bridge

HDMB sits between a CXL 2.0 x16 transaction layer and the device-memory fabric of an
accelerator. It keeps one bias bit for every 4 KiB page of a 512 MiB shared window, passes host
requests to host-bias pages straight to device memory, claims a page for the accelerator with
CXL.cache RdOwnNoData, and recalls it when the host touches it again. Host requests that meet a
page flip wait in a 24-entry conflict queue and leave in order. The block is one flat level,
`hdmb`, in ASAP7 at 1.0 GHz, with about 52,000 standard cells and 12 SRAM macros.

<img src="runs/route.png" width="420" alt="routed hdmb: write-buffer row under the north pins, bias banks in the south-east">

## Targets and results

The figures come from the run [route_clean](runs/route_clean.rst): `make signoff` on a clean clone
of commit bac904c, with the ECO, fill and GDS stages rerun at commit 95c7cce, unless a row says
otherwise. The design is not signed off: that run ended in SIGNOFF FAIL, and its four failing
checks stand in `signoff/pending`. Timing paths into the SRAM macros rest on their typical-only
views (derated by 10%), so those figures and the power and IR-drop figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS +14.9 ps, TNS 0 (both modes) | route_clean |
| Hold at SS, TT and FF | 10 ps uncertainty | +28.9, +16.6 and +8.6 ps in `func` and in `shift` | route_clean |
| cfg_clk, scan shift | 100 MHz | met in both modes | route_clean |
| Register clock-pin slew | 60 ps at TT (sign-off) | 94.8 ps on 8 pins of one gated leaf, **missed** | route_clean |
| Clock latency, skew, port skew (SS) | | 347 ps, 126 ps, 45.4 ps | route_clean |
| Host throughput | 64 GB/s, one request a cycle | 63.71 GB/s | bench run `test=workload` |
| Host request to device-memory request | at most 5 cycles | 5 cycles | bench run `test=workload` |
| Standard cells | about 50,000 planned | 52,073 after synthesis, 72,449 placed with tree and repair buffers | route_clean |
| SLVT share | at most 35% of cells | 5.11% of 71,637 cells | route_clean |
| Outline and starting utilization | 3:2, long side north, 52% | 217.08 x 144.72 um, 53.2% (60.5% routed) | route_clean |
| Routing layers | M1 to M7 signal, M8 and M9 power | signals on M2 to M7, grid on M1 and M2 rails and M5 to M9 | route_clean |
| Routing, DRC, LVS | clean, no class of error beyond a stock block's | 0 router violations; one M4 short (VSS to one signal net), **missed** | route_clean |
| Static IR drop | at most 3% per rail | 1.64% (11.5 mV) | route_clean |
| Power, workload at TT | | 69.2 mW, 48.6 mW of it in the macros | route_clean |
| Spare cells | 1.5% of cell area in every 20 um square | lowest square 1.554% | route_clean |
| Scan | 16 chains, 15 on core_clk within 5% | 15 chains of 919 to 920 flops and one of 74 on cfg_clk, each shifted through | route_clean |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | route_clean, and in CI |
| Mutants | | 96.7% killed, 95.0% on control | route_clean, and in CI |

## Status

The RTL is frozen at commit 3b7d155. Since then an RTL change needs a reason from a report, a
review finding or a failing test, and coverage runs in CI.

Closed: the specification and interface specification (doc/), the design review table, the two
Murphi models of the bias protocol (`make model`), the RTL and its self-checking testbench with a
reference model, the constraints for the `func` and `shift` modes, the sign-off configuration,
and the flow from synthesis to GDS with scan, spare cells, clock tree, hold repair, routing, fill
and the `make signoff` target. In the last full run, 23 sign-off checks and all own checks passed,
among them slack in both modes at every corner, electrical, equivalence, the RTL-to-netlist
comparison, gate-level simulation, crossings, power, IR drop and coverage.

Open, each with its figure in `signoff/pending`:

- Clock-pin slew at TT: 94.8 ps against 60 ps on the eight registers of one gated leaf, whose
  buffer stands 43 um from them. The leaf splitter at the clock tree judged slew on M5 estimates
  only. Since commit 111dbd1 it also splits a leaf with a register over 25 um from its driver,
  which a trial took through global route (setup +8.3 ps, hold +18.0 ps, no overflow) but not
  through detailed routing, so the figures above are from the flow before it.
- One short on M4 between VSS and a signal net at 98.091 3.792 um, which the router's own count
  did not show, and the DRC and LVS markers that it causes. A reroute of that net alone did not
  converge (425 violations after two passes).

Known weaknesses, not failing any check:

- The repair branch of the ECO stage writes the database after an extraction, which drops the
  router's patches, and its detailed route has started over on every net before. Only the
  pass-through branch has run.
- At SS the write-buffer macros are clocked 97 to 122 ps before the mean of the registers, where
  the plan balances them, and the bias banks 1 to 49 ps after it, where the plan taps them early.
  Both modes meet timing with these arrivals, and the own clock check passes, since it bounds only
  how early a bank may be (`make check-clocks`, run route_clean).
- The payload-hold assertion of the testbench checks a rule that the interface specification adds
  to the requirements. Two mutants survive (a synchronizer stage without reset, and a saturating
  count's stuck term); the bench mutants record argues both.
- `make views` (hand-off views at SS and FF, one corner a session) has not run on the last layout.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its Debian packages. It runs
`signoff run signoff/hdmb.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check with
its self-test on damaged databases. It takes about 30 minutes on four threads.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | rebuilds to GDS, runs `signoff run` in both modes and the own checks, and fails on a miss that `signoff/pending` does not list (about 3 hours on 8 threads) |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each rerun only when the content of its inputs changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS and FF, SPEF, netlist and the SDC of each mode |
| `make place_image`, `make route_image` | the layout pictures in `runs/` |
| `make checks`, `make checks-selftest` | scan shift, four-state reset, spare density and SLVT checks, and their damaged inputs |
| `make check-clocks` | clock skew, insertion delay, port-register skew and clock-pin slew at each corner and mode |

Tools the project needs: the `signoff` command of this machine (the project's sign-off, configured
in `signoff/hdmb.toml` with the locked limits in `signoff/hdmb.limits.toml`), OpenROAD, Yosys with
read_slang, Icarus Verilog, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/hdmb_ref.sv` | testbench and its reference model |
| `model/` | Murphi models and our own SRAM simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile`, `mk/` | the Tcl flow and its make targets |
| `scripts/`, `tests/cases/` | own checks, their damaged test inputs, the layout picture |
| `signoff/`, `design.json` | sign-off configuration and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run list, run records, pictures and the recorded sign-off figures |
