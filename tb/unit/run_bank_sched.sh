#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/sched}
mkdir -p "$out"

passed=0
failed=0

for depth in 6 8 12; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bank_sched_tb -o bank_sched_tb --Mdir "$out/depth$depth" -GBANK_QUEUE_DEPTH=$depth \
    tb/unit/bank_sched_tb.sv tb/unit/ICGx1_ASAP7_75t_R.sv rtl/bank_sched.v rtl/bank_queue.v rtl/clock_gate.v \
    > "$out/depth$depth.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "depth $depth: build failed, see $out/depth$depth.build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in 1 2; do
    log="$out/depth$depth.seed$seed.log"
    timeout 300 "$out/depth$depth/bank_sched_tb" "+seed=$seed" > "$log" 2>&1
    grep "data bus busy" "$log"
    if [ "$(grep -c "^PASS bank_sched_tb" "$log")" -eq 1 ] && ! grep -q "ERROR\|FAIL" "$log"; then
      passed=$((passed + 1))
    else
      echo "depth $depth seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
