#!/usr/bin/env bash
# usage: scripts/check_views.sh [--views DIR] [--db ODB] [--sdc SDC] [--shift-sdc SDC] [--modes "func shift"]
#          [--corners "SS TT FF"] [--tolerance PS] [--out DIR] [--threads N] [--jobs N] [--reuse DIR]
set -u
views=build/views
db=build/flow/final.odb
sdc=constraints/vault_ctrl_func.sdc
shift_sdc=constraints/vault_ctrl_shift.sdc
modes="func shift"
corners="SS TT FF"
tolerance=10
out=build/views_check/check
threads=1
jobs=3
reuse=""
limit=1200
cell=vault_ctrl

usage() {
  echo "usage: $0 [--views DIR] [--db ODB] [--sdc SDC] [--shift-sdc SDC] [--modes LIST] [--corners LIST]" \
    "[--tolerance PS] [--out DIR] [--threads N] [--jobs N] [--reuse DIR]"
  exit 2
}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --views) views=$2 ;;
    --db) db=$2 ;;
    --sdc) sdc=$2 ;;
    --shift-sdc) shift_sdc=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --tolerance) tolerance=$2 ;;
    --out) out=$2 ;;
    --threads) threads=$2 ;;
    --jobs) jobs=$2 ;;
    --reuse) reuse=$2 ;;
    *) usage ;;
  esac
  shift 2
done
views=$(realpath -m "$views")
db=$(realpath -m "$db")
sdc=$(realpath -m "$sdc")
shift_sdc=$(realpath -m "$shift_sdc")
out=$(realpath -m "$out")
[ -n "$reuse" ] && reuse=$(realpath -m "$reuse")
cd "$(dirname "$0")/.."
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
judge=scripts/check_views_judge.py
report=$out/report.txt

mkdir -p "$out"
rm -f "$out"/block_* "$out"/model_* "$out"/readers_* "$out"/pins.tsv "$out"/pins.log "$out"/wrapper.* \
  "$out"/constraints_*.sdc "$out"/judge.txt "$report"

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

# the functional model keeps the name that it had before there were modes
liberty_of() {
  if [ "$1" = func ]; then
    echo "$views/${cell}_$2.lib"
  else
    echo "$views/${cell}_$1_$2.lib"
  fi
}

# the early model of a mode and corner, read for min analysis
early_of() {
  local liberty
  liberty=$(liberty_of "$1" "$2")
  echo "${liberty%.lib}_early.lib"
}

# inputs
lef=$views/$cell.lef
netlist=$views/$cell.v
for file in "$db" "$lef" "$netlist"; do
  [ -f "$file" ] || say "FAIL input: no file $file"
done
for mode in $modes; do
  case $mode in
    func) [ -f "$sdc" ] || say "FAIL input: no file $sdc" ;;
    shift) [ -f "$shift_sdc" ] || say "FAIL input: no file $shift_sdc" ;;
    *) say "FAIL input: no mode $mode, only func and shift" ;;
  esac
done
for corner in $corners; do
  case $corner in
    SS|TT|FF) ;;
    *) say "FAIL input: no corner $corner, only SS, TT and FF" ;;
  esac
  [ -f "$views/${cell}_$corner.spef" ] || say "FAIL input: no file $views/${cell}_$corner.spef"
  for mode in $modes; do
    for file in "$(liberty_of "$mode" "$corner")" "$(early_of "$mode" "$corner")"; do
      [ -f "$file" ] || say "FAIL input: no file $file"
    done
  done
done
[ -n "${corners// /}" ] || say "FAIL input: no corner given"
[ -n "${modes// /}" ] || say "FAIL input: no mode given"
for tool in openroad sta yosys; do
  command -v $tool > /dev/null || say "FAIL input: no $tool on the path"
done

# constraints as the models were written
# The views recipe in the Makefile drops set_driving_cell before write_timing_model, and a driving cell on the
# clock ports would also change the clock latency, so the block is timed without it as well.
grep -v '^set_driving_cell' "$sdc" > "$out/constraints_func.sdc" 2>/dev/null
grep -v '^set_driving_cell' "$shift_sdc" > "$out/constraints_shift.sdc" 2>/dev/null

# database ports
DB=$db OUTPUT=$out/pins.tsv timeout "$limit" openroad -no_init -exit -threads "$threads" scripts/check_views_pins.tcl \
  > "$out/pins.log" 2>&1 || say "FAIL database ports: session stopped, $(stopped "$out/pins.log")"

# block timing, one session a mode and corner, at most jobs of them side by side
# With several corners in one session the clock latencies of one corner mix into another. A run given by --reuse
# stands in for a session only when its database, constraints, SPEF and scripts hash the same.
key() {
  cat "$db" "$out/constraints_$1.sdc" "$views/${cell}_$2.spef" scripts/check_views_block.tcl \
    scripts/check_views_ports.tcl flow/settings.tcl flow/util.tcl 2>/dev/null | sha1sum | cut -d' ' -f1
}
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    name=block_${mode}_$corner
    (
      key "$mode" "$corner" > "$out/$name.key"
      if [ -n "$reuse" ] && cmp -s "$reuse/$name.key" "$out/$name.key"; then
        for suffix in .sdc .tsv; do
          cp "$reuse/$name$suffix" "$out/$name$suffix" || exit 1
        done
        echo "block timing taken from $reuse" > "$out/$name.log"
        echo 0 > "$out/$name.rc"
        exit 0
      fi
      DB=$db CORNER=$corner SDC=$out/constraints_$mode.sdc SPEF=$views/${cell}_$corner.spef OUTPUT=$out/$name \
        THREADS=$threads timeout --kill-after=60 "$limit" openroad -no_init -exit -threads "$threads" \
        scripts/check_views_block.tcl > "$out/$name.log" 2>&1
      echo $? > "$out/$name.rc"
    ) &
  done
done

# LEF against the database
run_judge lef lef --lef "$lef" --pins "$out/pins.tsv"
python3 $judge --cell $cell wrapper --netlist "$netlist" --output "$out/wrapper.v" --lef "$out/wrapper.lef" \
  > "$out/wrapper.log" 2>&1 || say "FAIL wrapper: $(tail -1 "$out/wrapper.log")"
wait

# Liberty and port slacks for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    liberty=$(liberty_of "$mode" "$corner")
    early=$(early_of "$mode" "$corner")
    rc=$(cat "$out/block_$name.rc" 2>/dev/null || echo none)
    if [ "$rc" != 0 ]; then
      say "FAIL block $mode $corner: session stopped (exit $rc), $(stopped "$out/block_$name.log")"
    fi
    run_judge "liberty $mode $corner" liberty --liberty "$liberty" --netlist "$netlist" \
      --sdc "$out/block_$name.sdc" --block "$out/block_$name.tsv" --pins "$out/pins.tsv" --corner "$corner" \
      --mode "$mode"
    run_judge "liberty $mode $corner early" liberty --liberty "$early" --normal "$liberty" --netlist "$netlist" \
      --sdc "$out/block_$name.sdc" --block "$out/block_$name.tsv" --pins "$out/pins.tsv" --corner "$corner" \
      --mode "$mode"

    # each Liberty as OpenSTA and Yosys read it
    for model in normal early; do
      if [ $model = normal ]; then
        file=$liberty subject="$mode $corner" log=readers_$name
      else
        file=$early subject="$mode $corner early" log=readers_${name}_early
      fi
      echo "read_liberty {$file}" > "$out/$log.tcl"
      timeout 300 sta -no_init -no_splash -exit "$out/$log.tcl" > "$out/${log}_sta.log" 2>&1
      sta_rc=$?
      timeout 300 yosys -q -p "read_liberty -lib $file" > "$out/${log}_yosys.log" 2>&1
      yosys_rc=$?
      complaints=$(cat "$out/${log}_sta.log" "$out/${log}_yosys.log" \
        | grep -i -E '^(warning|error)|\[(warning|error)' | sed "s|$file|$(basename "$file")|g" | cut -c1-160)
      text="liberty $subject readers: OpenSTA's read_liberty exit $sta_rc, Yosys's exit $yosys_rc"
      if [ $sta_rc -eq 0 ] && [ $yosys_rc -eq 0 ] && [ -z "$complaints" ]; then
        say "pass $text, neither with a warning"
      else
        say "FAIL $text, $(echo "$complaints" | grep -c .) warnings and errors, the first: $(echo "$complaints" | head -1)"
      fi
    done

    # the wrapper reads the normal model for max analysis and the early one for min
    CELL=$cell CORNER=$corner LIBERTY=$liberty EARLY_LIBERTY=$early WRAPPER=$out/wrapper.v WRAPPER_LEF=$out/wrapper.lef \
      BLOCK_SDC=$out/block_$name.sdc BUDGETS=$out/block_$name.tsv OUTPUT=$out/model_$name \
      timeout "$limit" openroad -no_init -exit -threads "$threads" scripts/check_views_wrapper.tcl \
      > "$out/model_$name.log" 2>&1 \
      || say "FAIL model $mode $corner: session stopped, $(stopped "$out/model_$name.log")"
    run_judge "slack $mode $corner" slacks --block "$out/block_$name.tsv" --model "$out/model_$name.tsv" \
      --corner "$corner" --mode "$mode" --tolerance "$tolerance"
  done
done

# verdict
passed=$(grep -c '^pass ' "$report")
failed=$(grep -c '^FAIL ' "$report")
if [ "$failed" -gt 0 ] || [ "$passed" -eq 0 ]; then
  echo "views: FAIL, $failed of $((passed + failed)) checks failed on $views in $modes at $corners, lines in $report"
  exit 1
fi
echo "views: PASS, $passed checks on $views in $modes at $corners, lines in $report"
