#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/unit}
mkdir -p "$out"

build() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${name}_tb" -o "${name}_tb" --Mdir "$out/$name" \
    "tb/unit/${name}_tb.sv" tb/unit/ICGx1_ASAP7_75t_R.sv "$@" > "$out/$name.build.log" 2>&1
}

passed=0
failed=0

for bench in rsp_path apb_regs; do
  case $bench in
    rsp_path)
      build rsp_path rtl/rsp_path.v rtl/clock_gate.v rtl/sram_array.v rtl/sram_2p_64x64.v \
        rtl/sram_2p_128x64.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v ;;
    apb_regs)
      build apb_regs rtl/apb_regs.v rtl/core_regs.v rtl/cdc_handshake.v rtl/sync_2ff.v \
        rtl/reset_sync.v rtl/clock_gate.v ;;
  esac
  if [ $? -ne 0 ]; then
    echo "$bench: build failed, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in 1 2 3 4 5 6 7 8; do
    log="$out/$bench.seed$seed.log"
    timeout 120 "$out/$bench/${bench}_tb" "+seed=$seed" > "$log" 2>&1
    if [ "$(grep -c "^PASS ${bench}_tb" "$log")" -eq 1 ] && ! grep -q "ERROR\|FAIL" "$log"; then
      passed=$((passed + 1))
    else
      echo "$bench seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
