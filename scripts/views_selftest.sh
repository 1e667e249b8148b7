#!/usr/bin/env bash
# Runs the view checks on their damaged inputs in tests/cases/views: views_selftest.sh VIEWS_DB VIEWS_DIR WORK_DIR
set -uo pipefail

database=$1
views=$2
work=$3
# Spare cells that the layout's changes take: 0 for A0, the spare report's count for B0
spares_used=${4:-0}
layout=$(dirname "$database")
mkdir -p "$work/logs"
ln -sf "$(realpath "$views/hdmb.spef")" "$work/hdmb.spef"

# run_check CHECK NAME [CASE]
run_check() {
  local check=$1 name=$2 case_file=${3:-}
  case $check in
    model)
      INPUT_DB=$database BUILD_DIR=$work VIEW_DIR=$work SDC_FILE=$PWD/constraints/hdmb_func.sdc VIEWS_EDIT=$case_file \
        CORNER=ff CORNERS=ff STEP=model THREADS=4 openroad -threads 4 -no_init -exit flow/views.tcl ;;
    pins)
      PINS_DB=$database PINS_EDIT=$case_file PIN_FILE=$work/$name.pins NORTH_PINS=$layout/hdmb_north.pins \
        openroad -no_init -exit scripts/write_pin_file.tcl ;;
    spare)
      SPARES_DB=$database SPARES_EDIT=$case_file SPARE_MAP=$work/$name.txt SPARES_USED=$spares_used \
        openroad -no_init -exit scripts/write_spare_map.tcl ;;
  esac > "$work/$name.log" 2>&1
}

status=0
for check in model pins spare; do
  if ! run_check $check unchanged_$check; then
    echo "FAIL $check: the unchanged database fails, see $work/unchanged_$check.log"
    status=1
  fi
  for case_file in tests/cases/views/${check}_*; do
    name=$(basename "${case_file%.*}")
    expect=$(sed -n '1s/^# expect: //p' "$case_file")
    if run_check $check "$name" "$case_file"; then
      echo "FAIL $name: the check passed"
      status=1
    elif [ -z "$expect" ] || ! grep -qF -- "$expect" "$work/$name.log"; then
      echo "FAIL $name: no line with '$expect'"
      status=1
    elif grep -qF -- "$expect" "$work/unchanged_$check.log"; then
      echo "FAIL $name: '$expect' shows on the unchanged database too"
      status=1
    else
      echo "PASS $name: $(grep -F -m1 -- "$expect" "$work/$name.log")"
    fi
  done
done
exit $status
