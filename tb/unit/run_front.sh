#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/front}
mkdir -p "$out"

passed=0
failed=0

check() {
  if grep -qx "PASS" "$2" && ! grep -q "^FAIL" "$2"; then
    passed=$((passed + 1))
  else
    echo "$1 failed, see $2"
    failed=$((failed + 1))
  fi
}

# two-state runs
for unit in req_decode lock_table; do
  case $unit in
    req_decode) sources="rtl/req_decode.v rtl/request_channel.v" ;;
    lock_table) sources="rtl/lock_table.v" ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ${unit}_tb -o ${unit}_tb --Mdir "$out/$unit" \
    tb/unit/${unit}_tb.sv tb/unit/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.v $sources \
    > "$out/$unit.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$unit: build failed, see $out/$unit.build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 "$out/$unit/${unit}_tb" > "$out/$unit.log" 2>&1
  grep "errors$" "$out/$unit.log"
  check "$unit" "$out/$unit.log"
done

# four-state run of req_decode, which also checks that no control output is unknown after reset
iverilog -g2012 -o "$out/req_decode_4state.vvp" \
  tb/unit/req_decode_tb.sv tb/unit/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.v rtl/req_decode.v rtl/request_channel.v \
  > "$out/req_decode_4state.build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "req_decode four-state: build failed, see $out/req_decode_4state.build.log"
  failed=$((failed + 1))
else
  timeout 300 vvp -n "$out/req_decode_4state.vvp" > "$out/req_decode_4state.log" 2>&1
  check "req_decode four-state" "$out/req_decode_4state.log"
fi

# request slots of plain writes against the write path's buffer reads
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 -CFLAGS -O1 \
  --top-module write_slot_tb -o write_slot_tb --Mdir "$out/write_slot" \
  tb/unit/write_slot_tb.sv tb/unit/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.v rtl/req_decode.v rtl/request_channel.v \
  rtl/datapath.v rtl/rd_path.v rtl/atomic_unit.v rtl/wr_path.v rtl/issue_queue.v \
  rtl/secded_encode.v rtl/secded_decode.v rtl/secded_correct.v \
  rtl/sram_array.v rtl/sram_2p_128x64.v rtl/sram_2p_64x64.v \
  models/fakeregfile_128x64.v models/fakeregfile_64x64.v \
  > "$out/write_slot.build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "write_slot: build failed, see $out/write_slot.build.log"
  failed=$((failed + 1))
else
  for run in "9 8" "22 8" "4 1" "22 1"; do
    set -- $run
    log="$out/write_slot_wl$1_response$2.log"
    timeout 60 "$out/write_slot/write_slot_tb" "+wl=$1" "+response=$2" > "$log" 2>&1
    grep "errors$" "$log"
    check "write_slot WL $1 response $2" "$log"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
