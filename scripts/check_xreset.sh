#!/usr/bin/env bash
# Reset check of the RTL from unknown start states: check_xreset.sh WORK_DIR [PATCH]
set -euo pipefail

work=$1
patch_file=${2:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# RTL copy, patched for a test case
rm -rf "$work/rtl" "$work/obj" "$work"/start_*.log
mkdir -p "$work/rtl"
files=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
(cd "$repo" && cp $files "$work/rtl/")
if [ -n "$patch_file" ]; then
  patch -s -d "$work/rtl" -p1 < "$patch_file"
fi

# Icarus cannot read the RTL as written, and Verilator keeps two states. An unknown therefore shows as a value
# that changes with the start state: every flop, latch and memory bit starts from its own random value
# (--x-initial unique), and the control outputs of several starts must agree in every cycle after reset.
# Unoptimized C++ builds in a fraction of the time, and each run is 600 cycles.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" --top-module hdmb_xreset_tb -o xreset "$repo/tests/scan/ICG_ASAP7_75t.v" "$repo"/model/sram/*.v \
  $(for file in $files; do echo "$work/rtl/$(basename $file)"; done) "$repo/tests/xreset/hdmb_xreset_tb.sv" \
  > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; exit 1; }

# Starts: all zeros, all ones and 16 random draws, each with every input at 0 and again with dev_clean high. A
# one-bit flop that misses its reset is caught only by a draw that starts it at the value that matters, so
# three draws let such a flop through one time in eight.
starts="zeros:0:1 ones:1:1"
for seed in $(seq 1 16); do
  starts+=" random$seed:2:$seed"
done
for clean in low high; do
  for start in $starts; do
    IFS=: read -r name fill seed <<< "$start"
    arguments="+verilator+rand+reset+$fill +verilator+seed+$seed"
    if [ $clean = high ]; then
      arguments+=" +dev_clean"
    fi
    "$work/obj/xreset" $arguments > "$work/start_${clean}_$name.log" 2>&1 || true
  done
done

python3 - "$work" <<'EOF'
import glob
import os
import re
import sys

work = sys.argv[1]
status = 0
reported = set()
for clean in ("low", "high"):
    runs = {}
    for log in sorted(glob.glob(os.path.join(work, f"start_{clean}_*.log"))):
        name = re.sub(rf"^start_{clean}_|\.log$", "", os.path.basename(log))
        text = open(log).read()
        if "\ndone\n" not in text:
            print(f"FAIL start {name} with dev_clean {clean} did not finish")
            status = 1
            continue
        names = dict(re.findall(r"^name (\d+) (\S+)$", text, re.M))
        rows = re.findall(r"^controls (\S+) (\S+)$", text, re.M)
        payload = re.search(r"^payload (\S+) (\S+)$", text, re.M).groups()
        runs[name] = (names, rows, payload)
    if len(runs) < 18 or len({len(rows) for _, rows, _ in runs.values()}) != 1 or not next(iter(runs.values()))[1]:
        print(f"FAIL the starts with dev_clean {clean} did not all run to the end with the same cycles")
        status = 1
        continue

    # The random starts must really differ, or the comparison shows nothing.
    if len({runs[name][2] for name in runs if name.startswith("random")}) < 2:
        print(f"FAIL the random starts with dev_clean {clean} left the same payload registers, so they did not differ")
        status = 1

    reference = "zeros"
    names, reference_rows, _ = runs[reference]
    for name, (_, rows, _) in runs.items():
        for (time, reference_bits), (_, bits) in zip(reference_rows, rows):
            for position, (expected, value) in enumerate(zip(reference_bits, bits)):
                bit_index = len(bits) - 1 - position
                output = names[str(bit_index)]
                if (value != expected or value not in "01") and output not in reported:
                    reported.add(output)
                    print(f"FAIL {output} is x at {time} ns after core_rst_n rose: {expected} from the {reference} "
                          f"start, {value} from the {name} start, dev_clean {clean}")
                    status = 1

if status == 0:
    print("PASS no control output depends on the start state in 600 core_clk cycles after reset "
          "(18 starts, dev_clean low and high)")
sys.exit(status)
EOF
