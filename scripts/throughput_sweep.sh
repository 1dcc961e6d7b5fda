#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

threshold=${1:-70}
# long runs, outside CI: REQUESTS=40000 SEEDS="1 2 3 4" gives each depth's mean and worst over the seeds
requests=${REQUESTS:-}
seeds=${SEEDS:-}
# the delivered design is the late change, so the sweep runs on the patched copy; DESIGN=frozen runs the
# frozen RTL instead
design=${DESIGN:-delivered}
out=build/bench/sweep/$design
rm -rf "$out"
mkdir -p "$out"
case $design in
  delivered)
    root=$out/patched
    eco/apply.sh "$root" > "$out/patched.log" 2>&1 || { echo "eco/apply.sh failed, see $out/patched.log"; exit 1; }
    ;;
  frozen)
    root=.
    ;;
  *)
    echo "unknown DESIGN $design"
    exit 2
    ;;
esac
echo "design $design, sources in $root"

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root") || exit 1
bench=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["bench"]["files"]))' "$root") || exit 1
models="$root/models/fakeregfile_128x64.v $root/models/fakeregfile_64x64.v $root/tb/unit/ICGx1_ASAP7_75t_R.sv"

# the bench takes the depth from the parameter default of a copy, never from an override
status=0
for depth in 6 8 12; do
  dir=$out/depth_$depth
  mkdir -p "$dir"
  sed -E "s/(parameter +BANK_QUEUE_DEPTH *= *)[0-9]+/\1$depth/" "$root/rtl/vault_ctrl.v" > "$dir/vault_ctrl.v"
  if ! grep -Eq "parameter +BANK_QUEUE_DEPTH *= *$depth\b" "$dir/vault_ctrl.v"; then
    echo "depth $depth: no BANK_QUEUE_DEPTH default found in $root/rtl/vault_ctrl.v"
    status=1
    continue
  fi
  sources=$(echo "$rtl" | sed "s#$root/rtl/vault_ctrl.v#$dir/vault_ctrl.v#")

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module vault_ctrl_tb -I"$root/tb" \
    -Mdir "$dir/obj" -o vault_ctrl_tb $sources $models $bench > "$dir/build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "depth $depth: build failed, see $dir/build.log"
    status=1
    continue
  fi

  for run in workload locks batching; do
    timeout 300 "$dir/obj/vault_ctrl_tb" +test=$run +queue_depth=$depth +period_ns=1.111 > "$dir/$run.log" 2>&1
    verdict=$(grep -v '^- ' "$dir/$run.log" | grep -v '^$' | tail -1)
    echo "depth $depth: $run: $verdict"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done

  if [ -n "$requests" ]; then
    figures=()
    for seed in ${seeds:-1}; do
      log=$dir/long_${requests}_$seed.log
      timeout 3000 "$dir/obj/vault_ctrl_tb" +test=workload +queue_depth=$depth +period_ns=1.111 +seed=$seed \
        +requests=$requests +watchdog=10000000 > "$log" 2>&1
      verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
      value=$(sed -n 's/^FIGURE bus_busy_pct //p' "$log")
      if [ "$verdict" != "BENCH PASS" ] || [ -z "$value" ]; then
        echo "depth $depth: long run, seed $seed: $verdict, no figure"
        status=1
        continue
      fi
      figures+=("$value")
    done
    [ ${#figures[@]} -gt 0 ] && printf '%s\n' "${figures[@]}" | awk -v depth=$depth -v requests=$requests -v limit=$threshold '
      { sum += $1; if (NR == 1 || $1 < worst) worst = $1 }
      END { printf "depth %d: %d long runs of %d requests, bus_busy_pct mean %.2f, worst %.1f\n", depth, NR, requests, sum / NR, worst
            exit worst < limit }' || status=1
  fi

  figure=$(sed -n 's/^FIGURE bus_busy_pct //p' "$dir/workload.log")
  if [ -z "$figure" ]; then
    echo "depth $depth: no bus_busy_pct in $dir/workload.log"
    status=1
    continue
  fi
  echo "depth $depth: bus_busy_pct $figure"
  if awk -v figure="$figure" -v limit="$threshold" 'BEGIN { exit !(figure < limit) }'; then
    echo "depth $depth: bus_busy_pct $figure is below $threshold"
    status=1
  fi
done

exit $status
