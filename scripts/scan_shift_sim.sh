#!/usr/bin/env bash
# Shift check of the scan chains of a vault_ctrl netlist against its chain file.
#
# scan_mode and scan_en are held at 1, as in shift mode. scan_en selects SI in
# every flop and opens every clock gate. scan_mode only holds the synchronized resets off,
# and the reset pins are held released as well, so the shift does not depend on it.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$root/build/flow/final.v}
chains=${CHAINS:-$root/build/flow/scan_chains.tsv}
out=${OUT:-$root/build/scansim/shift}
limit=${TIMEOUT:-1500}
bad_case=

while (( $# )); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --bad-case) bad_case=$2; shift 2 ;;
    *) echo "scan_shift_sim: unknown argument $1" >&2; exit 2 ;;
  esac
done

# exit 2 where the check could not run, so that a bad case can tell it from a miss (exit 1)
cannot_run() {
  echo "scan_shift_sim: $*" >&2
  echo "scan shift: ERROR ($*)"
  exit 2
}

for file in "$netlist" "$chains" "$root"/models/fakeregfile_*.v; do
  [[ -s $file ]] || cannot_run "missing file $file"
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || cannot_run "missing tool $tool"
done
mkdir -p "$out" || cannot_run "cannot make $out"

# bad inputs
# Each case builds a broken copy under the output folder and runs this script on it,
# and passes only when the copy is caught as a chain failure (exit 1), not as an error.
if [[ -n $bad_case ]]; then
  case_dir=$out/bad_$bad_case
  mkdir -p "$case_dir"
  bad_netlist=$netlist
  bad_chains=$chains
  case $bad_case in
    swap-si)
      bad_netlist=$case_dir/netlist.v
      python3 - "$netlist" "$chains" "$bad_netlist" <<'EOF' || cannot_run "cannot build case swap-si"
import re, sys
netlist, chains, output = sys.argv[1:]
rows = [line.split("\t") for line in open(chains).read().splitlines()[1:]]
names = {int(r[1]): re.sub(r"\\(.)", r"\1", r[2]) for r in rows if r[0] == "0"}
text = open(netlist).read()
found = []
for position in (100, 200):
    start = text.index("\\" + names[position] + " ")
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start)
    found.append(match)
first, second = sorted(found, key=lambda match: match.start())
a, b = first.group(1), second.group(1)
text = text[:first.start(1)] + b + text[first.end(1):second.start(1)] + a + text[second.end(1):]
open(output, "w").write(text)
print(f"swap-si: SI nets of chain 0 positions 100 and 200 swapped ({a} and {b})")
EOF
      expect_chain=0
      ;;
    swap-lines)
      bad_chains=$case_dir/scan_chains.tsv
      python3 - "$chains" "$bad_chains" <<'EOF' || cannot_run "cannot build case swap-lines"
import sys
source, output = sys.argv[1:]
rows = [line.split("\t") for line in open(source).read().splitlines()]
index = {(r[0], r[1]): n for n, r in enumerate(rows)}
one, two = index[("3", "1")], index[("3", "2")]
rows[one][2], rows[two][2] = rows[two][2], rows[one][2]
open(output, "w").write("\n".join("\t".join(r) for r in rows) + "\n")
EOF
      echo "swap-lines: instances of chain 3 positions 1 and 2 swapped in the chain file"
      expect_chain=3
      ;;
    *) cannot_run "unknown bad case $bad_case" ;;
  esac

  "$0" --netlist "$bad_netlist" --chains "$bad_chains" --out "$case_dir/run" --timeout "$limit" \
    | tee "$case_dir/result.log"
  status=${PIPESTATUS[0]}
  if (( status == 1 )) && grep -q "^chain $expect_chain FAIL " "$case_dir/result.log"; then
    echo "bad case $bad_case: caught (chain $expect_chain fails, exit 1)"
    exit 0
  fi
  echo "bad case $bad_case: NOT caught (exit $status)"
  exit 1
fi

# cell models and testbench
start=$(date +%s)
"$root"/scripts/gate_sim_models.sh "$out/models" > "$out/models.log" 2>&1 \
  || cannot_run "cell models failed, see $out/models.log"
python3 "$root"/scripts/scan_shift_tb.py "$chains" "$out/scan_shift_tb.v" > "$out/testbench.log" 2>&1 \
  || cannot_run "testbench generation failed: $(tail -1 "$out/testbench.log")"

# build
# Icarus warns that it ignores the kit's ifnone edge paths, which carry no delay.
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/scan_shift_tb.v" "$netlist" \
  "$root"/models/fakeregfile_*.v "$out"/models/*.v > "$out/build.log" 2>&1 \
  || cannot_run "build failed, see $out/build.log"
if grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | grep -qi 'error\|warning'; then
  cannot_run "build reported problems, see $out/build.log"
fi
built=$(date +%s)

# run
timeout "$limit" vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1
status=$?
(( status == 124 )) && cannot_run "simulation timed out after $limit s"
(( status == 0 )) || cannot_run "simulation exited $status, see $out/sim.log"
grep -q '^end of shift' "$out/sim.log" || cannot_run "simulation did not finish, see $out/sim.log"
finished=$(date +%s)

# verdict
grep '^probe ' "$out/sim.log"
failed=0
lines=0
while read -r _ chain _ clock _ length _ shifts _ compared _ misses _ first _ probes _ probe_misses; do
  lines=$((lines + 1))
  verdict=PASS
  if (( compared != shifts - length + 1 || compared < 1 || misses != 0 || probes == 0 || probe_misses != 0 )); then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'chain %s %s clock %s length %s compared %s mismatches %s first_miss_shift %s probes %s probe_misses %s\n' \
    "$chain" "$verdict" "$clock" "$length" "$compared" "$misses" "$first" "$probes" "$probe_misses"
done < <(grep '^chain ' "$out/sim.log")
(( lines == 8 )) || cannot_run "expected 8 chain lines in $out/sim.log, found $lines"

summary="$(basename "$netlist"), $(( built - start )) s build, $(( finished - built )) s run"
if (( failed )); then
  echo "scan shift: FAIL ($failed of 8 chains, $summary)"
  exit 1
fi
echo "scan shift: PASS (8 chains, $summary)"
