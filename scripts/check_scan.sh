#!/usr/bin/env bash
# Scan shift simulation of a placed database: check_scan.sh DATABASE CHAIN_LIST WORK_DIR [EDIT]
set -euo pipefail

database=$1
chain_list=$2
work=$3
edit=${4:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# Netlist
SCAN_DB=$database SCAN_EDIT=$edit SCAN_NETLIST=$work/hdmb.v \
  openroad -no_init -exit "$repo/scripts/write_scan_netlist.tcl" > "$work/netlist.log" 2>&1 ||
  { tail -5 "$work/netlist.log"; exit 1; }

# Cell models from the typical Liberty of every Vt
reads=""
for group in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    reads+="read_liberty -ignore_miss_func $(ls $libs/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*); "
  done
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null

# Build and run
verilator --cc --exe --build -j 4 -O1 -CFLAGS -O1 --top-module hdmb -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -Mdir "$work/obj" -o scan_shift \
  "$work/hdmb.v" "$work/cells.v" "$repo/tests/scan/ICG_ASAP7_75t.v" "$repo"/model/sram/*.v \
  "$repo/tests/scan/scan_shift.cpp" > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; exit 1; }

# Flops start from random values, so only the shifted pattern can pass.
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "$chain_list" | tee "$work/shift.log"
