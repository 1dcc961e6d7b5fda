#!/usr/bin/env bash
# each bad input must make the floorplan check fail, on the check it breaks
set -u
placed=$1
sdc=$2
work=$3
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  if env "$@" openroad -no_init -exit -threads 8 scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "case $name: the check passed a bad input"
    status=1
  elif grep -q "^FAIL .*$pattern" "$log"; then
    echo "case $name: failed as expected ($(grep -m1 "^FAIL" "$log"))"
  else
    echo "case $name: failed, but not on '$pattern'"
    tail -5 "$log"
    status=1
  fi
}

expect_failure signal_m8 "signals route on M2 to M7" DB="$placed" SDC="$sdc" SETTINGS=tests/cases/settings_signal_m8.tcl

INPUT="$placed" OUTPUT="$work/pin_north.odb" openroad -no_init -exit tests/cases/move_pin_north.tcl > "$work/pin_north_make.log" 2>&1 \
  || { echo "case pin_north: could not be made"; exit 1; }
expect_failure pin_north "every port on its edge" DB="$work/pin_north.odb" SDC="$sdc"

exit $status
