# HDMB: CXL Type 2 device-coherent memory bridge

HDMB sits between a CXL 2.0 x16 transaction layer and the device-memory fabric of an
accelerator. It keeps one bias bit for every 4 KiB page of a 512 MiB shared window, passes host
requests to host-bias pages straight to device memory, claims a page for the accelerator with
CXL.cache RdOwnNoData, and recalls it when the host touches it again. Host requests that meet a
page flip wait in a 24-entry conflict queue and leave in order. The block is one flat level,
`hdmb`, in ASAP7 at 1.0 GHz, with about 52,000 standard cells and 12 SRAM macros.

<img src="runs/place.png" width="420" alt="placed hdmb: write-buffer row under the north pins, bias banks in the south-east">

## Targets and results

Figures come from commit 8438159 (RTL of 3b7d155) unless a row says otherwise. The layout has
been placed, clock-tree built and globally routed, but not yet detail-routed, so no timing
figure below is a sign-off figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS +29.5 ps, TNS 0 (ideal clocks, placement parasitics) | [place_first](runs/place_first.rst) |
| Setup at SS after the clock tree | as above | -19.3 ps, TNS -105.6 ps at global route (commit ea3c2b6) | [cts_first](runs/cts_first.rst) |
| Hold at FF | 10 ps uncertainty | -41.0 ps at global route after hold repair stopped (commit ea3c2b6) | [cts_first](runs/cts_first.rst) |
| Host throughput | at least 63 GB/s | 63.71 GB/s | bench run `test=workload` (`make ci`) |
| Host request to device-memory request | at most 5 cycles | 5 cycles | bench run `test=workload` (`make ci`) |
| Standard cells | about 50,000 planned | 52,304 after synthesis, `FLIP_ENTRIES` = 8 | [synth_flip_entries](runs/synth_flip_entries.rst) |
| SLVT share | at most 35% of cells | 7.8% after placement (`make check-vt`) | [place_first](runs/place_first.rst) |
| Outline and starting utilization | 3:2, long side north, 52% | 217.89 x 145.26 um, 51.7% | [place_first](runs/place_first.rst) |
| Routing layers | M1 to M7 signal, M8 and M9 power | set in the flow, checked in CI; global route on M2 to M7 with no overflow | [cts_first](runs/cts_first.rst) |
| Static IR drop | at most 3% per rail | not run | |
| Spare cells | 1.5% of cell area in every 20 um square | missed in 8 of 80 squares, lowest 0.741% (`make check-spares`, listed in `signoff/pending`) | [place_first](runs/place_first.rst) |
| Scan | 16 chains, 15 on core_clk within 5% | 15 chains of 913 to 914 flops and one of 74 on cfg_clk, each flushed in shift mode (`make check-scan`) | [place_first](runs/place_first.rst) |

## Status

Closed: the specification and interface specification (doc/), the design review table, the two
Murphi models of the bias protocol (`make model`), the full RTL, the self-checking testbench with
its reference model (twelve runs, all passing), the constraints for the `func` and `shift` modes,
the sign-off configuration, and the flow from synthesis through detailed placement on the designed
floorplan. Placed setup timing at SS meets the period with ideal clocks.

Open: hold after the clock tree (41 ps short at FF) and 19 ps of setup at SS at global route;
detailed routing, GDS and a full sign-off run (`make signoff` does not exist yet); IR drop; spare-cell density, which the flow misses beside the bias banks; RTL freeze.
The scan shift simulation, the four-state reset check (no control output unknown after reset)
and the spare-density and SLVT scripts exist (`make checks`, with `make checks-selftest` on
damaged inputs) and ran on the placed database, outside CI. Items that sign-off reports as failing stand in `signoff/pending`,
and the open points of the design are listed at the end of the specification. The design is not
signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its Debian packages. It runs
`signoff run signoff/hdmb.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check with
its self-test on damaged databases. It takes about 25 minutes on four threads.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun only when the content of its inputs changes |
| `make place_report`, `make place_image` | timing and congestion reports, and the layout picture |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS (detailed routing and later not yet run) |
| `make checks`, `make checks-selftest` | scan shift, four-state reset, spare density and SLVT checks, and their damaged inputs |

Tools the project needs: the `signoff` command of this machine (the project's sign-off, configured
in `signoff/hdmb.toml` with the locked limits in `signoff/hdmb.limits.toml`), OpenROAD, Yosys with
read_slang, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/hdmb_ref.sv` | testbench and its reference model |
| `model/` | Murphi models and our own SRAM simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile`, `mk/` | the Tcl flow and its make targets |
| `scripts/`, `tests/cases/` | floorplan and scan check, its damaged test inputs, the layout picture |
| `signoff/`, `design.json` | sign-off configuration |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run list, run records and pictures |
