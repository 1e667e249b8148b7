#!/usr/bin/env bash
# Four-state reset simulation of the RTL: check_xreset.sh WORK_DIR [PATCH]
set -euo pipefail

work=$1
patch_file=${2:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# RTL copy, patched for a test case
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
files=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
(cd "$repo" && cp $files "$work/rtl/")
if [ -n "$patch_file" ]; then
  patch -s -d "$work/rtl" -p1 < "$patch_file"
fi

# Icarus 13 rejects an enum from a conditional without a cast and aborts on a field of an
# unpacked array element, so the copy gets the same bits written in forms it accepts.
sed -i -f "$repo/tests/xreset/icarus.sed" "$work"/rtl/*.sv

# The kit's models hold the ICG. Their specify blocks give warnings that do not matter here.
iverilog -g2012 -o "$work/xreset.vvp" -s hdmb_xreset_tb \
  $(for file in $files; do echo "$work/rtl/$(basename $file)"; done) "$repo"/model/sram/*.v "$cells" \
  "$repo/tests/xreset/hdmb_xreset_tb.sv" > "$work/iverilog.log" 2>&1 || { grep -v sorry "$work/iverilog.log"; exit 1; }

# Once with every input at 0, once with dev_clean high
status=0
vvp -n "$work/xreset.vvp" | tee "$work/xreset.log" || true
grep -q '^PASS' "$work/xreset.log" || status=1
vvp -n "$work/xreset.vvp" +dev_clean | tee "$work/xreset_dev_clean.log" || true
grep -q '^PASS' "$work/xreset_dev_clean.log" || status=1
exit $status
