#!/bin/bash
# usage: flow/eco_change_check.sh GOLD GATE WORK [DIFFERING]
# Proves GATE equivalent to GOLD at every register, clock gate, register file pin and port. With DIFFERING, a
# list of points from eco_change_logic.py compare, the listed points are left out of the proof and each of
# them is shown to differ instead.
set -euo pipefail

flow=$(cd "$(dirname "$0")" && pwd)
gold=$(realpath "$1")
gate=$(realpath "$2")
work=$3
differing=${4:+$(realpath "$4")}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
cd "$work"

# library cells with their functions, every threshold voltage
{
  for vt in L R SL; do
    for lib in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120; do
      echo "read_liberty -ignore_miss_func $libs/asap7sc7p5t_$lib.lib.gz"
    done
  done
} > cells.ys

# unchanged points: one miter, proved by the ABC equivalence checker
select=()
if [ -n "$differing" ]; then
  select=(--points "$differing" --select others)
fi
python3 "$flow/eco_change_logic.py" cut "$gold" "$gate" gold.v gate.v ports.tsv "${select[@]}"
cat cells.ys - > miter.ys <<'EOF'
read_verilog gold.v gate.v
hierarchy -check
flatten
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt_clean
techmap
aigmap
opt_clean
write_aiger -zinit miter.aig
EOF
yosys -q -l miter.log miter.ys > /dev/null
yosys-abc -c "&r miter.aig; &ps; &cec -m" > cec.log 2>&1
cat cec.log
if ! grep -q "Networks are equivalent" cec.log; then
  echo "FAIL: $gate is not proved equivalent to $gold"
  exit 1
fi

# listed points: each one must be shown to differ
if [ -n "$differing" ]; then
  python3 "$flow/eco_change_logic.py" cut "$gold" "$gate" listed_gold.v listed_gate.v listed_ports.tsv \
    --points "$differing" --select listed
  cat cells.ys - > listed.ys <<'EOF'
read_verilog listed_gold.v listed_gate.v
hierarchy -check
flatten
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -v
equiv_status
EOF
  yosys -q -l listed.log listed.ys > /dev/null
  listed=$(($(grep -c . "$differing") - 1))
  shown=$(grep -c "Failed to prove equivalence" listed.log || true)
  grep "Of those cells" listed.log
  if [ "$shown" -ne "$listed" ]; then
    echo "FAIL: $shown of the $listed listed points are shown to differ"
    exit 1
  fi
  echo "$listed listed points differ"
fi
echo "PASS: $gate equivalent to $gold$([ -n "$differing" ] && echo " outside the listed points")"
