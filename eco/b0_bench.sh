#!/usr/bin/env bash
# Builds the testbench on a B0 source copy and runs a list of runs: b0_bench.sh OUT SRC RTL RUNS EXPECT
# EXPECT is pass, or fail for runs that must fail on the unpatched A0 RTL.
set -euo pipefail

out=$1
src=$2
rtl=$3
runs=$4
expect=$5
threads=${B0_THREADS:-4}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out/logs"

# Sources in design.json order, from the copy
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources="$cells model/sram/fakeram_256x128.v model/sram/fakeregfile_64x64.v"
for file in $files; do
  sources="$sources $rtl/$(basename "$file")"
done
sources="$sources $src/model/hdmb_ref.sv $src/tb/hdmb_tb.sv"

# Verilator build, skipped when no source has changed since the last one
hash=$(cat $sources "$src"/tb/*.svh | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/Vhdmb_tb" ] || [ "$(cat "$out/sources.hash" 2>/dev/null)" != "$hash" ]; then
  echo "verilator: $out/verilator.log"
  rm -rf "$out/obj" "$out/sources.hash"
  # Unoptimized C++, since the trigger function of the testbench took 16 minutes to compile at -Os
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module hdmb_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -I"$src/tb" $sources -Mdir "$out/obj" > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; exit 1; }
  echo "$hash" > "$out/sources.hash"
fi

# Runs, a few at a time. A run passes when its last BENCH line is BENCH PASS.
rm -f "$out"/logs/*.log
mapfile -t entries < <(grep -v '^\s*\(#\|$\)' "$runs")
index=0
for entry in "${entries[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  "$out/obj/Vhdmb_tb" $entry +period_ns=1.0 > "$out/logs/$name.log" 2>&1 &
  index=$((index + 1))
  if [ $((index % threads)) -eq 0 ]; then
    wait
  fi
done
wait

status=0
for entry in "${entries[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$out/logs/$name.log" | tail -1 || true)
  first=$(grep -m1 '^BENCH FAIL' "$out/logs/$name.log" || true)
  case "$expect:$verdict" in
    pass:"BENCH PASS") echo "PASS $name" ;;
    fail:"BENCH FAIL"*) echo "PASS $name fails on this RTL as expected: ${first#BENCH FAIL }" ;;
    fail:"BENCH PASS") echo "FAIL $name passes on this RTL, where B0 behaviour differs"; status=1 ;;
    *) echo "FAIL $name: ${first:-no BENCH line}"; status=1 ;;
  esac
done
exit $status
