#!/bin/bash
# usage: PATCHED=dir OUTPUT=netlist.v flow/eco_synth.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patched=$(realpath -m "$PATCHED")
output=$(realpath -m "$OUTPUT")
work=$(dirname "$output")
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# patched copy of the sources
if [ ! -e "$patched/design.json" ]; then
  "$root/eco/apply.sh" "$patched"
fi

# same ORFS settings and cell list as the Makefile's synth target
# NUM_CORES only sets the threads of the OpenROAD step that writes 1_synth.odb, not the netlist.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$patched")
orfs=(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" FLOW_HOME="$flow_home"
  NUM_CORES=4 DONT_USE_CELLS="$dont_use" VERILOG_FILES="$files" WORK_HOME="$work")
mkdir -p "$work"
"${orfs[@]}" clean_synth
"${orfs[@]}" synth
cp "$work/results/asap7/vault_ctrl/base/1_2_yosys.v" "$output"

# cells against the frozen netlist
count_cells() {
  grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_[LRS]+ |^ *fakeregfile_[0-9x]+ ' "$1"
}
frozen=${FROZEN_NETLIST:-$root/build/synth/vault_ctrl.v}
echo "cells: patched $(count_cells "$output"), frozen $(count_cells "$frozen")"
