#!/usr/bin/env bash
# Run-time copies of the ASAP7 cell models for gate-level simulation in Icarus.
set -euo pipefail

out=${1:?usage: gate_sim_models.sh OUTDIR}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

for group in AO INVBUF OA SIMPLE SEQ; do
  source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
  if [[ -z $source_file ]]; then
    echo "gate_sim_models: no $group model file in $kit" >&2
    exit 1
  fi

  # the kit ships RVT models only, and the LVT and SLVT cells share their function
  for flavor in R L SL; do
    # flop and latch outputs get 10 ps, because in zero delay a flop behind a deeper
    # branch of the clock tree would take the bit its neighbour has just shifted out
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$source_file" > "$out/${group}_${flavor}.v"
  done
done

# physical-only cells
for flavor in R L SL; do
  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$flavor"
  done
done > "$out/physical.v"

delayed=$(grep -c 'buf #0.01 (QN\?,' "$out/SEQ_R.v" || true)
if (( delayed == 0 )); then
  echo "gate_sim_models: the flop output fix matched no line" >&2
  exit 1
fi
ls "$out"/*.v
