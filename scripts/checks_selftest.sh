#!/usr/bin/env bash
# Runs every check on its damaged inputs in tests/cases: checks_selftest.sh WORK_DIR
set -uo pipefail

work=$1
mkdir -p "$work"

# run_check CHECK NAME [CASE]
run_check() {
  local check=$1 name=$2 case_file=${3:-}
  case $check in
    scan) scripts/check_scan.sh "$CHECK_DB" "$CHECK_CHAINS" "$work/scan_$name" "$case_file" ;;
    xreset) scripts/check_xreset.sh "$work/xreset_$name" "$case_file" ;;
    spares) if [ "${case_file##*.}" = rpt ]; then taken=$case_file; edit=; else taken=; edit=$case_file; fi
            SPARES_DB=$CHECK_DB SPARES_EDIT=$edit SPARES_TAKEN=$taken SPARES_MAP=$work/spare_map_$name.txt \
              openroad -no_init -exit scripts/check_spares.tcl ;;
    vt) VT_DB=$CHECK_DB VT_EDIT=$case_file openroad -no_init -exit scripts/check_vt.tcl ;;
    clocks) INPUT_DB=${CLOCKS_DB:-build/hdmb/4_1_cts.odb} CLOCKS_EDIT=$case_file BUILD_DIR=$work SDC_FILE=$PWD/constraints/hdmb_func.sdc \
              openroad -threads 4 -no_init -exit scripts/check_clocks.tcl ;;
  esac > "$work/${check}_$name.log" 2>&1
}

status=0
for check in scan xreset spares vt clocks; do
  run_check $check unchanged
  for case_file in tests/cases/$check/*; do
    name=$(basename "${case_file%.*}")
    expect=$(sed -n '1s/^# expect: //p' "$case_file")
    if run_check $check "$name" "$case_file"; then
      echo "FAIL $check/$name: the check passed"
      status=1
    elif [ -z "$expect" ] || ! grep -qF -- "$expect" "$work/${check}_$name.log"; then
      echo "FAIL $check/$name: no line with '$expect'"
      status=1
    elif grep -qF -- "$expect" "$work/${check}_unchanged.log"; then
      echo "FAIL $check/$name: '$expect' shows on the unchanged input too"
      status=1
    else
      echo "PASS $check/$name: $(grep -F -m1 -- "$expect" "$work/${check}_$name.log")"
    fi
  done
done
exit $status
