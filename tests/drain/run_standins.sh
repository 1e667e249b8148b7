#!/usr/bin/env bash
# Drain run on the RTL and on copies with the host hold removed or moved: run_standins.sh WORK_DIR
set -uo pipefail

work=$1
repo=$(cd "$(dirname "$0")/../.." && pwd)
files=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$work"

# run_drain NAME [PATCH], leaves the run's output in WORK_DIR/NAME.log
run_drain() {
  local name=$1 patch_file=${2:-}
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl"
  (cd "$repo" && cp $files "$work/$name/rtl/")
  if [ -n "$patch_file" ] && ! patch -s -d "$work/$name/rtl" -p1 < "$patch_file"; then
    echo "FAIL drain/$name: the patch does not apply" > "$work/$name.log"
    return 2
  fi

  # Unoptimized C++ builds in a fraction of the time, and the one run is short.
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/$name/obj" --top-module hdmb_tb -o bench "$repo/tests/scan/ICG_ASAP7_75t.v" "$repo"/model/sram/*.v \
    $(for file in $files; do echo "$work/$name/rtl/$(basename $file)"; done) "$repo/model/hdmb_ref.sv" "$repo/tb/hdmb_tb.sv" \
    > "$work/$name/build.log" 2>&1 || { echo "FAIL drain/$name: the bench does not build" > "$work/$name.log"; return 2; }
  (cd "$repo" && "$work/$name/obj/bench" +test=drain +period_ns=1) > "$work/$name.log" 2>&1
  grep -q '^BENCH PASS' "$work/$name.log" && ! grep -q 'BENCH FAIL' "$work/$name.log"
}

status=0
if run_drain unchanged; then
  echo "PASS drain/unchanged: $(grep -m1 'drain round 0' "$work/unchanged.log")"
else
  echo "FAIL drain/unchanged: $(grep -m1 'FAIL' "$work/unchanged.log")"
  status=1
fi

for case_file in "$repo"/tests/cases/drain/*.patch; do
  name=$(basename "${case_file%.*}")
  expect=$(sed -n '1s/^# expect: //p' "$case_file")
  run_drain "$name" "$case_file"
  result=$?
  if [ $result -eq 0 ]; then
    echo "FAIL drain/$name: the run passed"
    status=1
  elif [ $result -eq 2 ]; then
    cat "$work/$name.log"
    status=1
  elif [ -z "$expect" ] || ! grep -qF -- "$expect" "$work/$name.log"; then
    echo "FAIL drain/$name: no line with '$expect'"
    status=1
  else
    echo "PASS drain/$name: $(grep -F -m1 -- "$expect" "$work/$name.log")"
  fi
done
exit $status
