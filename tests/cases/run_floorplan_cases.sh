#!/usr/bin/env bash
# each bad input must make its check fail, on the check it breaks
set -u
placed=$1
sdc=$2
work=$3
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 pattern=$2 script=$3 log=$work/$1.log
  shift 3
  if env "$@" openroad -no_init -exit -threads 8 "$script" > "$log" 2>&1; then
    echo "case $name: the check passed a bad input"
    status=1
  elif grep -q -E "$pattern" "$log"; then
    echo "case $name: failed as expected ($(grep -m1 -E "$pattern" "$log"))"
  else
    echo "case $name: failed, but not on '$pattern'"
    tail -5 "$log"
    status=1
  fi
}

# floorplan check
expect_failure signal_m8 "^FAIL .*signals route on M2 to M7" scripts/check_floorplan.tcl \
  DB="$placed" SDC="$sdc" SETTINGS=tests/cases/settings_signal_m8.tcl
INPUT="$placed" OUTPUT="$work/pin_north.odb" openroad -no_init -exit tests/cases/move_pin_north.tcl > "$work/pin_north_make.log" 2>&1 \
  || { echo "case pin_north: could not be made"; exit 1; }
expect_failure pin_north "^FAIL .*every port on its edge" scripts/check_floorplan.tcl DB="$work/pin_north.odb" SDC="$sdc"
INPUT="$placed" OUTPUT="$work/grow_die.odb" openroad -no_init -exit tests/cases/grow_die.tcl > "$work/grow_die_make.log" 2>&1 \
  || { echo "case grow_die: could not be made"; exit 1; }
expect_failure grow_die "^FAIL .*the outline frozen at RTL freeze" scripts/check_floorplan.tcl DB="$work/grow_die.odb" SDC="$sdc"
INPUT="$placed" OUTPUT="$work/scan_enable_tied.odb" openroad -no_init -exit tests/cases/scan_enable_tied.tcl \
  > "$work/scan_enable_tied_make.log" 2>&1 || { echo "case scan_enable_tied: could not be made"; exit 1; }
expect_failure scan_enable_tied "^FAIL .*every scan enable on scan_en" scripts/check_floorplan.tcl \
  DB="$work/scan_enable_tied.odb" SDC="$sdc"

# checks inside the flow stages
expect_failure unmatched_constraint "names 1 objects that do not exist" tests/cases/flow_case.tcl \
  CASE=unmatched_constraint INPUT="$placed" SDC="$sdc" WORK="$work"
expect_failure unconstrained_endpoint "check_setup is not clean" tests/cases/flow_case.tcl \
  CASE=unconstrained_endpoint INPUT="$placed" SDC="$sdc" WORK="$work"
expect_failure overlapping_macro "illegal macros: .* overlaps" tests/cases/flow_case.tcl \
  CASE=overlapping_macro INPUT="$placed" SDC="$sdc" WORK="$work"
expect_failure open_supply "supply pins are unconnected" tests/cases/flow_case.tcl \
  CASE=open_supply INPUT="$placed" SDC="$sdc" WORK="$work"

exit $status
