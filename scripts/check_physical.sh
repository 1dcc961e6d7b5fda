#!/usr/bin/env bash
# usage: scripts/check_physical.sh [-p extracted|placement] [-c "SS TT FF"] [-o DIR] [-t SECONDS] [DB]
set -u
db=build/flow/final.odb
parasitics=extracted
corners="SS TT FF"
out=build/physical
limit=3600
sdc=constraints/vault_ctrl_func.sdc
while getopts "p:c:o:t:" option; do
  case $option in
    p) parasitics=$OPTARG ;;
    c) corners=$OPTARG ;;
    o) out=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) echo "usage: $0 [-p extracted|placement] [-c CORNERS] [-o DIR] [-t SECONDS] [DB]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] && db=$1
db=$(realpath -m "$db")
out=$(realpath -m "$out")
cd "$(dirname "$0")/.."
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

fail() {
  echo "physical: FAIL, $*"
  exit 1
}

command -v openroad > /dev/null || fail "no openroad on the path"
[ -f "$db" ] || fail "no database $db"
[ -f "$sdc" ] || fail "no constraints $sdc"
mkdir -p "$out"
rm -f "$out"/figures.csv
for corner in $corners; do
  rm -f "$out/$corner.txt" "$out/$corner.log" "$out/$corner.rc"
done

# one session per corner, one thread each
# Each corner needs an OpenROAD session of its own, because with several corners loaded the clock latencies of
# one are mixed into another. The sessions run side by side on one thread each.
for corner in $corners; do
  (
    DB=$db CORNER=$corner PARASITICS=$parasitics SDC=$sdc OUTPUT=$out/$corner.txt THREADS=1 \
      timeout --kill-after=60 "$limit" openroad -no_init -exit -threads 1 scripts/check_physical.tcl \
      > "$out/$corner.log" 2>&1
    echo $? > "$out/$corner.rc"
  ) &
done
wait

# verdicts and figures
status=0
misses=()
required="slvt_pct utilization_pct utilization_no_fill_pct utilization_logic_pct"
for clock in core_clk apb_clk; do
  for set in registers ports; do
    required="$required $clock.$set.count $clock.$set.insertion_ps $clock.$set.spread_ps"
  done
done
required="$required core_clk.register_files.insertion_ps core_clk.register_files.spread_ps"
for corner in $corners; do
  rc=$(cat "$out/$corner.rc" 2>/dev/null || echo none)
  log=$out/$corner.log
  grep -E '^FAIL ' "$log" | sed "s/^/$corner: /"
  if [ "$rc" = 124 ] || [ "$rc" = 137 ]; then
    misses+=("$corner timed out after $limit s")
  elif [ "$rc" != 0 ]; then
    if grep -q -E '^FAIL ' "$log"; then
      misses+=("$corner missed $(grep -c -E '^FAIL ' "$log") targets")
    else
      misses+=("$corner stopped (exit $rc): $(grep -m1 -E '^(Error|\[ERROR)' "$log")")
    fi
  elif ! grep -q "^physical targets met at $corner" "$log"; then
    misses+=("$corner left no verdict")
  fi
  [ -f "$out/$corner.txt" ] || { misses+=("$corner wrote no figures"); continue; }
  for key in $required; do
    value=$(grep -m1 "^$key=" "$out/$corner.txt" | cut -d= -f2)
    [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || misses+=("$corner: no figure $key")
  done
done

# one table, a line per figure and a column per corner
{
  echo "figure,${corners// /,}"
  first=$(set -- $corners; echo "$1")
  [ -f "$out/$first.txt" ] && cut -d= -f1 "$out/$first.txt" | while read -r key; do
    line=$key
    for corner in $corners; do
      line="$line,$(grep -m1 "^$key=" "$out/$corner.txt" 2>/dev/null | cut -d= -f2)"
    done
    echo "$line"
  done
} > "$out/figures.csv"
column -s, -t < "$out/figures.csv"

if [ ${#misses[@]} -gt 0 ]; then
  status=1
  printf '%s\n' "${misses[@]}"
  echo "physical: FAIL at $corners on $db ($parasitics parasitics), figures in $out/figures.csv"
else
  echo "physical: PASS at $corners on $db ($parasitics parasitics), figures in $out/figures.csv"
fi
exit $status
