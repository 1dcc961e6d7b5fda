#!/usr/bin/env bash
# Four-state reset check of vault_ctrl in Icarus, on a netlist or on the RTL.
#
# Control outputs are the handshake and command outputs that the interface's Resets and
# Scan sections define in and after reset: sw_req_ready, sw_req_unlock_ready,
# sw_rsp_valid, phy_cmd_code, phy_wr_valid, apb_pready, apb_pslverr and scan_out.
# phy_cmd_bank and phy_cmd_addr are qualified by phy_cmd_code (NOP after reset), and
# sw_rsp_flit, phy_wr_data and apb_prdata by their valid or pready, so those are only
# reported. The register files are not reset and their read data starts X. Of them only
# the descriptor RAM reaches a control output, through flops, and idle inputs never read
# it. scan_mode and scan_en are held at 0.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$root/build/flow/final.v}
out=
limit=${TIMEOUT:-900}
level=netlist
rtl_dir=$root/rtl
bad_case=

while (( $# )); do
  case $1 in
    --netlist) netlist=$2; level=netlist; shift 2 ;;
    --rtl) level=rtl; shift ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --bad-case) bad_case=$2; shift 2 ;;
    *) echo "reset_x_sim: unknown argument $1" >&2; exit 2 ;;
  esac
done
out=${out:-$root/build/scansim/reset_x_$level}

# exit 2 where the check could not run, so that a bad case can tell it from a miss (exit 1)
cannot_run() {
  echo "reset_x_sim: $*" >&2
  echo "reset x: ERROR ($*)"
  exit 2
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || cannot_run "missing tool $tool"
done
mkdir -p "$out" || cannot_run "cannot make $out"

# sources
if [[ $level == rtl ]]; then
  mapfile -t sources < <(python3 - "$root" "$rtl_dir" <<'EOF'
import json, os, sys
root, rtl_dir = sys.argv[1:]
for name in json.load(open(os.path.join(root, "design.json")))["files"]:
    if name.startswith("rtl/"):
        print(os.path.join(rtl_dir, name[len("rtl/"):]))
    else:
        print(os.path.join(root, name))
EOF
  ) || cannot_run "cannot read design.json"
  (( ${#sources[@]} )) || cannot_run "design.json lists no files"
else
  sources=("$netlist")
fi
for file in "${sources[@]}" "$root"/models/fakeregfile_*.v "$root"/tests/gatesim/reset_x_tb.sv; do
  [[ -s $file ]] || cannot_run "missing file $file"
done

# bad input
# The RTL copy drops the reset of init_done_q in bank_sched, which holds itself and gates
# both ready outputs. The case passes only when that is caught as an unknown control
# output (exit 1), not as an error.
if [[ -n $bad_case ]]; then
  [[ $bad_case == no-reset ]] || cannot_run "unknown bad case $bad_case"
  [[ $level == rtl ]] || cannot_run "bad case no-reset runs on the RTL only (--rtl)"
  case_dir=$out/bad_$bad_case
  mkdir -p "$case_dir/rtl"
  cp "${sources[@]}" "$case_dir/rtl/" || cannot_run "cannot copy the RTL"
  python3 - "$case_dir/rtl/bank_sched.v" <<'EOF' || cannot_run "cannot build case no-reset"
import sys
path = sys.argv[1]
text = open(path).read()
line = "      init_done_q <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit("reset of init_done_q not found")
open(path, "w").write(text.replace(line, ""))
EOF
  echo "no-reset: init_done_q of bank_sched left without reset in a copy of the RTL"
  "$0" --rtl --rtl-dir "$case_dir/rtl" --out "$case_dir/run" --timeout "$limit" | tee "$case_dir/result.log"
  status=${PIPESTATUS[0]}
  if (( status == 1 )) && grep -q '^sw_req_ready UNKNOWN' "$case_dir/result.log"; then
    echo "bad case $bad_case: caught (sw_req_ready unknown, exit 1)"
    exit 0
  fi
  echo "bad case $bad_case: NOT caught (exit $status)"
  exit 1
fi

# cell models
start=$(date +%s)
"$root"/scripts/gate_sim_models.sh "$out/models" > "$out/models.log" 2>&1 \
  || cannot_run "cell models failed, see $out/models.log"
if [[ $level == rtl ]]; then
  # the RTL instantiates only the clock gate cell
  models=("$out/models/SEQ_R.v")
else
  models=("$out"/models/*.v)
fi

# build
# Icarus warns that it ignores the kit's ifnone edge paths, which carry no delay.
iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" "$root/tests/gatesim/reset_x_tb.sv" \
  "${sources[@]}" "$root"/models/fakeregfile_*.v "${models[@]}" > "$out/build.log" 2>&1 \
  || cannot_run "build failed, see $out/build.log"
if grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | grep -qi 'error\|warning'; then
  cannot_run "build reported problems, see $out/build.log"
fi
built=$(date +%s)

# run
timeout "$limit" vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1
status=$?
(( status == 124 )) && cannot_run "simulation timed out after $limit s"
(( status == 0 )) || cannot_run "simulation exited $status, see $out/sim.log"
grep -q '^reset_x_tb: ' "$out/sim.log" || cannot_run "simulation did not finish, see $out/sim.log"
finished=$(date +%s)

# verdict
unknown=0
controls=0
while read -r _ name _ width _ final _ samples _ first; do
  controls=$((controls + 1))
  value=${final: -$width}
  verdict=known
  if (( samples != 0 )) || [[ ! $value =~ ^[01]+$ ]]; then
    verdict=UNKNOWN
    unknown=$((unknown + 1))
  fi
  printf '%s %s final %s unknown_samples %s first_unknown_ns %s\n' "$name" "$verdict" "$value" "$samples" "$first"
done < <(grep '^control ' "$out/sim.log")
(( controls == 8 )) || cannot_run "expected 8 control lines in $out/sim.log, found $controls"
grep '^qualified \|^window ' "$out/sim.log"

summary="$level, $(( built - start )) s build, $(( finished - built )) s run"
if (( unknown )) || ! grep -q '^reset_x_tb: all control outputs known' "$out/sim.log"; then
  echo "reset x: FAIL ($unknown of 8 control outputs unknown, $summary)"
  exit 1
fi
echo "reset x: PASS (8 control outputs known through the window, $summary)"
