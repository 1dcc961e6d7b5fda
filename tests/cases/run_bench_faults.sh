#!/usr/bin/env bash
# One-line faults in the RTL that the top-level bench must catch: each is put into a copy of the RTL, the bench is
# built on the copy and given the run that is meant to catch it, and that run must fail. The same run must pass on
# the RTL as it stands, so that a failure is the fault's and not the build's.
# Usage: tests/cases/run_bench_faults.sh [WORK]
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/bench/faults}
rm -rf "$work"
mkdir -p "$work"
status=0

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the release that clears every full bit in the lock table, with each of its four terms lost and with one OR
# made an AND
release='wire any_release = rel_valid | dispatch_unlock_release | dispatch_wu_release | waiter_wu_release;'
names=(release_and release_no_bank release_no_unlock release_no_write_unlock release_no_waiting_write_unlock)
files=(rtl/lock_table.v rtl/lock_table.v rtl/lock_table.v rtl/lock_table.v rtl/lock_table.v)
olds=("$release" "$release" "$release" "$release" "$release")
news=(
  'wire any_release = rel_valid & dispatch_unlock_release | dispatch_wu_release | waiter_wu_release;'
  'wire any_release = dispatch_unlock_release | dispatch_wu_release | waiter_wu_release;'
  'wire any_release = rel_valid | dispatch_wu_release | waiter_wu_release;'
  'wire any_release = rel_valid | dispatch_unlock_release | waiter_wu_release;'
  'wire any_release = rel_valid | dispatch_unlock_release | dispatch_wu_release;'
)
runs=(+test=locks +test=locks +test=locks +test=locks +test=locks)

# a copy of the RTL with one line replaced; the line must stand exactly once
make_copy() {
  local dest=$1 file=$2 old=$3 new=$4
  mkdir -p "$dest"
  cp -r rtl "$dest/"
  python3 - "$dest/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"{path}: the line to replace stands {count} times")
open(path, "w").write(text.replace(old, new))
EOF
}

build() {
  local dest=$1 sources=""
  for file in $rtl_files; do sources="$sources $dest/$file"; done
  # shellcheck disable=SC2086
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --top-module vault_ctrl_tb -Itb -I"$dest/rtl" \
    --output-groups 4 --output-split-cfuncs 1000 -Mdir "$dest/obj" -o bench models/fakeregfile_128x64.v models/fakeregfile_64x64.v tb/unit/ICGx1_ASAP7_75t_R.sv \
    $sources $bench_files > "$dest/build.log" 2>&1 \
    && make -s -C "$dest/obj" -f Vvault_ctrl_tb.mk -j 2 OPT=-O0 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$dest/build.log" 2>&1
}

# run DIR PLUSARGS: prints the verdict, PASS only with a BENCH PASS line and no failure or error
run() {
  local dest=$1 plusargs=$2 log
  log="$dest/run_$(echo "$plusargs" | tr -c 'a-z0-9=\n' '_').log"
  # shellcheck disable=SC2086
  timeout 600 "$dest/obj/bench" $plusargs +period_ns="$period" > "$log" 2>&1
  if grep -qx 'BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo PASS
  else
    grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" | cut -c1-200 || echo "no verdict, see $log"
  fi
}

# the RTL as it stands and every fault, built side by side
mkdir -p "$work/clean"
cp -r rtl "$work/clean/"
for index in "${!names[@]}"; do
  make_copy "$work/${names[$index]}" "${files[$index]}" "${olds[$index]}" "${news[$index]}" \
    || { echo "case ${names[$index]}: could not be made"; status=1; }
done
pids=()
for name in clean "${names[@]}"; do
  build "$work/$name" & pids+=($!)
done
index=0
for name in clean "${names[@]}"; do
  wait "${pids[$index]}" || { echo "$name: build failed, see $work/$name/build.log"; status=1; }
  index=$((index + 1))
done
[ -x "$work/clean/obj/bench" ] || { echo "clean RTL: no bench was built"; exit 1; }

# each run that a case names must pass on the RTL as it stands
mapfile -t distinct < <(printf '%s\n' "${runs[@]}" | sort -u)
for plusargs in "${distinct[@]}"; do
  verdict=$(run "$work/clean" "$plusargs")
  if [ "$verdict" = PASS ]; then
    echo "clean RTL: $plusargs passes"
  else
    echo "clean RTL: $plusargs fails: $verdict"
    status=1
  fi
done

for index in "${!names[@]}"; do
  name=${names[$index]}
  [ -x "$work/$name/obj/bench" ] || continue
  verdict=$(run "$work/$name" "${runs[$index]}")
  if [ "$verdict" = PASS ]; then
    echo "case $name: the bench passed the fault (${runs[$index]})"
    status=1
  else
    echo "case $name: caught by ${runs[$index]}: $verdict"
  fi
done
exit $status
