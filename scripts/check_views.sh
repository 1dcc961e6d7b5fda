#!/usr/bin/env bash
# usage: scripts/check_views.sh [--views DIR] [--db ODB] [--sdc SDC] [--corners "SS TT FF"] [--tolerance PS]
#          [--out DIR] [--threads N] [--reuse DIR]
set -u
views=build/views
db=build/flow/final.odb
sdc=constraints/vault_ctrl_func.sdc
corners="SS TT FF"
tolerance=10
out=build/views_check/check
threads=1
reuse=""
limit=1200
cell=vault_ctrl

usage() {
  echo "usage: $0 [--views DIR] [--db ODB] [--sdc SDC] [--corners LIST] [--tolerance PS] [--out DIR] [--threads N]" \
    "[--reuse DIR]"
  exit 2
}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --views) views=$2 ;;
    --db) db=$2 ;;
    --sdc) sdc=$2 ;;
    --corners) corners=$2 ;;
    --tolerance) tolerance=$2 ;;
    --out) out=$2 ;;
    --threads) threads=$2 ;;
    --reuse) reuse=$2 ;;
    *) usage ;;
  esac
  shift 2
done
views=$(realpath -m "$views")
db=$(realpath -m "$db")
sdc=$(realpath -m "$sdc")
out=$(realpath -m "$out")
[ -n "$reuse" ] && reuse=$(realpath -m "$reuse")
cd "$(dirname "$0")/.."
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
judge=scripts/check_views_judge.py
report=$out/report.txt

mkdir -p "$out"
for corner in $corners; do
  rm -f "$out"/block_"$corner"* "$out"/model_"$corner"*
done
rm -f "$out"/pins.tsv "$out"/pins.log "$out"/wrapper.* "$out"/constraints.sdc "$out"/judge.txt "$report"

say() {
  echo "$*" | tee -a "$report"
}

# a judge's lines; a judge that stops without a failed line fails the step
run_judge() {
  local step=$1
  shift
  python3 $judge --cell $cell "$@" > "$out/judge.txt" 2>&1
  local rc=$?
  grep -E '^(pass|FAIL) ' "$out/judge.txt" | tee -a "$report"
  if [ $rc -ne 0 ] && ! grep -q '^FAIL ' "$out/judge.txt"; then
    say "FAIL $step: the judge stopped, $(tail -1 "$out/judge.txt")"
  elif ! grep -q -E '^(pass|FAIL) ' "$out/judge.txt"; then
    say "FAIL $step: the judge gave no verdict"
  fi
}

# the first error of a session's log
stopped() {
  grep -m1 -E '^(Error|\[ERROR)' "$1" 2>/dev/null || tail -1 "$1" 2>/dev/null
}

# inputs
lef=$views/$cell.lef
netlist=$views/$cell.v
for file in "$db" "$sdc" "$lef" "$netlist"; do
  [ -f "$file" ] || say "FAIL input: no file $file"
done
for corner in $corners; do
  case $corner in
    SS|TT|FF) ;;
    *) say "FAIL input: no corner $corner, only SS, TT and FF" ;;
  esac
  for file in "$views/${cell}_$corner.lib" "$views/${cell}_$corner.spef"; do
    [ -f "$file" ] || say "FAIL input: no file $file"
  done
done
[ -n "${corners// /}" ] || say "FAIL input: no corner given"
command -v openroad > /dev/null || say "FAIL input: no openroad on the path"

# constraints as the models were written
# The views recipe in the Makefile drops set_driving_cell before write_timing_model, and a driving cell on the
# clock ports would also change the clock latency, so the block is timed without it as well.
grep -v '^set_driving_cell' "$sdc" > "$out/constraints.sdc" 2>/dev/null

# database ports
DB=$db OUTPUT=$out/pins.tsv timeout "$limit" openroad -no_init -exit -threads "$threads" scripts/check_views_pins.tcl \
  > "$out/pins.log" 2>&1 || say "FAIL database ports: session stopped, $(stopped "$out/pins.log")"

# block timing, one session a corner, side by side
# With several corners in one session the clock latencies of one corner mix into another. A run given by --reuse
# stands in for a corner only when its database, constraints, SPEF and scripts hash the same.
key() {
  cat "$db" "$out/constraints.sdc" "$views/${cell}_$1.spef" scripts/check_views_block.tcl \
    scripts/check_views_ports.tcl flow/settings.tcl flow/util.tcl 2>/dev/null | sha1sum | cut -d' ' -f1
}
outputs=".sdc .tsv _no_derate.tsv"
for corner in $corners; do
  (
    key "$corner" > "$out/block_$corner.key"
    if [ -n "$reuse" ] && cmp -s "$reuse/block_$corner.key" "$out/block_$corner.key"; then
      for suffix in $outputs; do
        cp "$reuse/block_$corner$suffix" "$out/block_$corner$suffix" || exit 1
      done
      echo "block timing taken from $reuse" > "$out/block_$corner.log"
      echo 0 > "$out/block_$corner.rc"
      exit 0
    fi
    DB=$db CORNER=$corner SDC=$out/constraints.sdc SPEF=$views/${cell}_$corner.spef OUTPUT=$out/block_$corner \
      THREADS=$threads timeout --kill-after=60 "$limit" openroad -no_init -exit -threads "$threads" \
      scripts/check_views_block.tcl > "$out/block_$corner.log" 2>&1
    echo $? > "$out/block_$corner.rc"
  ) &
done

# LEF against the database
run_judge lef lef --lef "$lef" --pins "$out/pins.tsv"
python3 $judge --cell $cell wrapper --netlist "$netlist" --output "$out/wrapper.v" --lef "$out/wrapper.lef" \
  > "$out/wrapper.log" 2>&1 || say "FAIL wrapper: $(tail -1 "$out/wrapper.log")"
wait

# Liberty and port slacks at each corner
for corner in $corners; do
  rc=$(cat "$out/block_$corner.rc" 2>/dev/null || echo none)
  if [ "$rc" != 0 ]; then
    say "FAIL block $corner: session stopped (exit $rc), $(stopped "$out/block_$corner.log")"
  fi
  run_judge "liberty $corner" liberty --liberty "$views/${cell}_$corner.lib" --netlist "$netlist" \
    --sdc "$out/block_$corner.sdc" --pins "$out/pins.tsv" --corner "$corner"

  for suffix in "" _no_derate; do
    CELL=$cell CORNER=$corner LIBERTY=$views/${cell}_$corner.lib WRAPPER=$out/wrapper.v WRAPPER_LEF=$out/wrapper.lef \
      BLOCK_SDC=$out/block_$corner.sdc BUDGETS=$out/block_$corner$suffix.tsv OUTPUT=$out/model_$corner$suffix \
      timeout "$limit" openroad -no_init -exit -threads "$threads" scripts/check_views_wrapper.tcl \
      > "$out/model_$corner$suffix.log" 2>&1 \
      || say "FAIL model $corner${suffix:+ no-derate}: session stopped, $(stopped "$out/model_$corner$suffix.log")"
    run_judge "slack $corner${suffix:+ no-derate}" slacks --block "$out/block_$corner$suffix.tsv" --model "$out/model_$corner$suffix.tsv" \
      --corner "$corner" --tolerance "$tolerance" ${suffix:+--label no-derate}
  done
done

# verdict
passed=$(grep -c '^pass ' "$report")
failed=$(grep -c '^FAIL ' "$report")
if [ "$failed" -gt 0 ] || [ "$passed" -eq 0 ]; then
  echo "views: FAIL, $failed of $((passed + failed)) checks failed on $views at $corners, lines in $report"
  exit 1
fi
echo "views: PASS, $passed checks on $views at $corners, lines in $report"
