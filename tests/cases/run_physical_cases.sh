#!/usr/bin/env bash
# each bad input must make the physical check fail, on the target that it breaks
# The copies are timed with placement parasitics, because their new cells carry no wires.
set -u
db=${1:-build/backend/9_cts.odb}
work=${2:-build/physical/cases}
mkdir -p "$work"
status=0

make_case() {
  local name=$1 script=$2
  INPUT="$db" OUTPUT="$work/$name.odb" timeout 1200 openroad -no_init -exit -threads 1 "$script" \
    > "$work/${name}_make.log" 2>&1 || { echo "case $name: could not be made"; tail -5 "$work/${name}_make.log"; exit 1; }
}

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1/check.log
  shift 2
  mkdir -p "$work/$name"
  if scripts/check_physical.sh -p placement -c SS -o "$work/$name" "$@" > "$log" 2>&1; then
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

make_case slvt tests/cases/physical_slvt.tcl
make_case clock_delay tests/cases/physical_clock_delay.tcl
expect_failure slvt "^SS: FAIL SLVT share" "$work/slvt.odb"
expect_failure clock_delay "^SS: FAIL core_clk insertion delay at the port registers" "$work/clock_delay.odb"
expect_failure missing_database "^physical: FAIL, no database" "$work/none.odb"
exit $status
