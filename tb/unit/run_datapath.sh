#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/unit}/datapath
mkdir -p "$out"

# loops in the bench's code model are kept rolled, which cuts the C++ build from minutes to seconds
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 -CFLAGS -O1 \
  --top-module datapath_tb -o datapath_tb --Mdir "$out/obj" \
  tb/unit/datapath_tb.sv tb/unit/ICGx1_ASAP7_75t_R.sv \
  rtl/datapath.v rtl/rd_path.v rtl/atomic_unit.v rtl/wr_path.v rtl/issue_queue.v \
  rtl/secded_encode.v rtl/secded_decode.v rtl/secded_correct.v rtl/clock_gate.v \
  rtl/sram_array.v rtl/sram_2p_128x64.v rtl/sram_2p_64x64.v \
  models/fakeregfile_128x64.v models/fakeregfile_64x64.v > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "datapath: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for seed in 1 2 3 4; do
  log="$out/seed$seed.log"
  timeout 120 "$out/obj/datapath_tb" "+seed=$seed" > "$log" 2>&1
  if [ "$(grep -c "^PASS datapath_tb" "$log")" -eq 1 ] && ! grep -q "ERROR\|FAIL" "$log"; then
    passed=$((passed + 1))
  else
    echo "datapath seed $seed failed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
