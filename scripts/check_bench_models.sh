#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench/model_check
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module bench_model_check -Itb \
  -Mdir "$out" -o bench_model_check \
  tb/vault_tb_pkg.sv tb/vault_ref_model.sv tb/vault_dram_model.sv tests/cases/bench_model_check.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "model check: build failed"; exit 1; }

"$out/bench_model_check" | tee "$out/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
