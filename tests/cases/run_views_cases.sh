#!/usr/bin/env bash
# each bad view set must make the views check fail, on a check that passes on the view set it was copied from
# usage: tests/cases/run_views_cases.sh [VIEWS] [DB] [SDC] [SHIFT_SDC] [WORK] [CHECK OPTION...]
set -u
views=$(realpath -m "${1:-build/views}")
db=$(realpath -m "${2:-build/flow/final.odb}")
sdc=$(realpath -m "${3:-constraints/vault_ctrl_func.sdc}")
shift_sdc=$(realpath -m "${4:-constraints/vault_ctrl_shift.sdc}")
work=$(realpath -m "${5:-build/views_check/cases}")
options=("${@:6}")
cd "$(dirname "$0")/../.."
cell=vault_ctrl
mkdir -p "$work"
status=0

# reference run on the views as they are
# Its verdict is not judged here, but each case must fail on a line that the reference passes, and the cases take
# its block timing, since no case touches the database, the constraints or the SPEF.
scripts/check_views.sh --views "$views" --db "$db" --sdc "$sdc" --shift-sdc "$shift_sdc" --out "$work/reference" \
  "${options[@]}" > "$work/reference.log" 2>&1
if ! grep -q '^views: ' "$work/reference.log"; then
  echo "reference: the check left no verdict"
  tail -5 "$work/reference.log"
  exit 1
fi
echo "reference: $(grep '^views: ' "$work/reference.log")"

# a copy of the view set, links but for the file that the case changes
make_case() {
  local name=$1 changed=$2
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name/views"
  for file in "$views"/*; do
    ln -s "$file" "$work/$name/views/$(basename "$file")"
  done
  rm "$work/$name/views/$changed"
  cp "$views/$changed" "$work/$name/views/$changed"
}

# the case's copy edited by a Python snippet on standard input, which stops when it finds nothing to change
edit() {
  local name=$1 changed=$2
  FILE=$work/$name/views/$changed python3 - || { echo "case $name: could not be made"; exit 1; }
}

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1/check.log
  if grep -q -E "$pattern" "$work/reference.log"; then
    echo "case $name: the reference already fails on '$pattern', so the case proves nothing"
    status=1
  elif scripts/check_views.sh "${options[@]}" --views "$work/$name/views" --db "$db" --sdc "$sdc" \
    --shift-sdc "$shift_sdc" --out "$work/$name/check" --reuse "$work/reference" > "$log" 2>&1; then
    echo "case $name: the check passed a bad input"
    status=1
  elif grep -q -E "$pattern" "$log"; then
    echo "case $name: failed as expected ($(grep -m1 -E "$pattern" "$log" | cut -c1-200))"
  else
    echo "case $name: failed, but not on '$pattern'"
    grep '^FAIL ' "$log" | head -5
    status=1
  fi
}

# LEF pin on the north edge
make_case lef_pin_north $cell.lef
edit lef_pin_north $cell.lef <<'EOF'
import os, re
path = os.environ["FILE"]
text = open(path).read()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
pattern = r"(PIN sw_req_flit\[0\]\n(?:.*\n)*?\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;)"
match = re.search(pattern, text)
x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
moved = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;$", f"RECT  {x0:g} {height - (y1 - y0):g} {x1:g} {height:g} ;", match.group(1))
open(path, "w").write(text.replace(match.group(1), moved))
EOF
expect_failure lef_pin_north '^FAIL lef pin edges: .*sw_req_flit\[0\] on N against S'

# LEF pin renamed
make_case lef_pin_renamed $cell.lef
edit lef_pin_renamed $cell.lef <<'EOF'
import os
path = os.environ["FILE"]
text = open(path).read()
assert "PIN sw_req_valid\n" in text
text = text.replace("PIN sw_req_valid\n", "PIN sw_req_vld\n").replace("END sw_req_valid\n", "END sw_req_vld\n")
open(path, "w").write(text)
EOF
expect_failure lef_pin_renamed \
  '^FAIL lef pin names: .*missing from the LEF: sw_req_valid.*not in the database: sw_req_vld'

# LEF pin removed
make_case lef_pin_removed $cell.lef
edit lef_pin_removed $cell.lef <<'EOF'
import os, re
path = os.environ["FILE"]
text = open(path).read()
text, count = re.subn(r"  PIN phy_rd_valid\n(?:.*\n)*?  END phy_rd_valid\n", "", text)
assert count == 1
open(path, "w").write(text)
EOF
expect_failure lef_pin_removed '^FAIL lef pin names: .*missing from the LEF: phy_rd_valid'

# two LEF pins swapped along the west edge
make_case lef_pins_swapped $cell.lef
edit lef_pins_swapped $cell.lef <<'EOF'
import os, re
path = os.environ["FILE"]
text = open(path).read()
first = re.search(r"PIN apb_paddr\[0\]\n(?:.*\n)*?\s+(RECT .*;)", text)
second = re.search(r"PIN apb_paddr\[1\]\n(?:.*\n)*?\s+(RECT .*;)", text)
assert first and second and first.group(1) != second.group(1)
spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))], reverse=True)
for (start, end), rect in spans:
    text = text[:start] + rect + text[end:]
open(path, "w").write(text)
EOF
expect_failure lef_pins_swapped '^FAIL lef pin order: .*W edge'

# LEF with a statement that the parser does not know
make_case lef_unparsed $cell.lef
edit lef_unparsed $cell.lef <<'EOF'
import os
path = os.environ["FILE"]
text = open(path).read()
assert "PIN apb_psel\n" in text
open(path, "w").write(text.replace("PIN apb_psel\n", "PIN apb_psel\n    DIRECTON INPUT ;\n", 1))
EOF
expect_failure lef_unparsed '^FAIL lef unreadable: .*unparsed statement'

# the Liberty edits work on the groups of the slow corner's cell
liberty_groups='
import os, re
path = os.environ["FILE"]
lines = open(path).read().split("\n")

def group_end(start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit("unbalanced group at line %d" % (start + 1))

def timing_groups(pin):
    start = lines.index("    pin(\"%s\") {" % pin)
    end = group_end(start)
    found = []
    for index in range(start + 1, end):
        if lines[index].strip() == "timing() {":
            found.append((index, group_end(index)))
    return start, end, found
'

# Liberty port removed
make_case liberty_port_removed ${cell}_SS.lib
edit liberty_port_removed ${cell}_SS.lib <<EOF
$liberty_groups
start, end, arcs = timing_groups("sw_req_valid")
del lines[start:end + 1]
open(path, "w").write("\n".join(lines))
EOF
expect_failure liberty_port_removed '^FAIL liberty func SS ports: .*sw_req_valid missing'

# Liberty setup arc removed
make_case liberty_arc_removed ${cell}_SS.lib
edit liberty_arc_removed ${cell}_SS.lib <<EOF
$liberty_groups
start, end, arcs = timing_groups("phy_rd_valid")
setup = [(first, last) for first, last in arcs if "setup_rising" in "\n".join(lines[first:last])]
assert len(setup) == 1
del lines[setup[0][0]:setup[0][1] + 1]
open(path, "w").write("\n".join(lines))
EOF
expect_failure liberty_arc_removed '^FAIL liberty func SS setup arcs: .*phy_rd_valid'

# every setup value of the Liberty 100 ps up
make_case liberty_setup_offset ${cell}_SS.lib
edit liberty_setup_offset ${cell}_SS.lib <<'EOF'
import os, re
path = os.environ["FILE"]
lines = open(path).read().split("\n")
changed = 0
setup = False
for index, line in enumerate(lines):
    if line.strip() == "timing() {":
        setup = False
    elif "timing_type : setup_" in line:
        setup = True
    elif setup and line.strip().startswith("values("):
        numbers = re.findall(r"-?\d+\.\d+", line)
        lines[index] = re.sub(r"-?\d+\.\d+", lambda match: "%.5f" % (float(match.group(0)) + 100), line)
        changed += len(numbers)
assert changed > 0
open(path, "w").write("\n".join(lines))
EOF
expect_failure liberty_setup_offset '^FAIL slack func SS setup sw_req_\*'

# every output arc of the DRAM command and data ports 50 ps later
make_case liberty_output_offset ${cell}_SS.lib
edit liberty_output_offset ${cell}_SS.lib <<'EOF'
import os, re
path = os.environ["FILE"]
lines = open(path).read().split("\n")
changed = 0
pin = ""
table = ""
for index, line in enumerate(lines):
    match = re.match(r'^    pin\("([^"]+)"\) \{$', line)
    if match:
        pin = match.group(1)
    match = re.match(r'^        (\w+)\(\w+\) \{$', line)
    if match:
        table = match.group(1)
    if re.match(r"phy_(cmd|wr)_", pin) and table in ("cell_rise", "cell_fall") and line.strip().startswith("values("):
        lines[index] = re.sub(r"-?\d+\.\d+", lambda match: "%.5f" % (float(match.group(0)) + 50), line)
        changed += 1
assert changed > 0
open(path, "w").write("\n".join(lines))
EOF
expect_failure liberty_output_offset '^FAIL slack func SS setup phy_\* outputs'

# Liberty with a line that the parser does not know
make_case liberty_unparsed ${cell}_SS.lib
edit liberty_unparsed ${cell}_SS.lib <<'EOF'
import os
path = os.environ["FILE"]
text = open(path).read()
line = "    is_macro_cell : true;\n"
assert line in text
open(path, "w").write(text.replace(line, line + "    pin_order = apb_clk;\n", 1))
EOF
expect_failure liberty_unparsed '^FAIL liberty func SS unreadable: .*unparsed line'

# the area's semicolon left off, as the generator writes it
make_case liberty_semicolon ${cell}_SS.lib
edit liberty_semicolon ${cell}_SS.lib <<'EOF'
import os, re
path = os.environ["FILE"]
text, count = re.subn(r"^(    area : \S+);$", r"\1 ", open(path).read(), count=1, flags=re.M)
assert count == 1
open(path, "w").write(text)
EOF
expect_failure liberty_semicolon '^FAIL liberty func SS syntax: .*area'

# a supply as an ordinary input, as the generator writes it
make_case liberty_supply_input ${cell}_SS.lib
edit liberty_supply_input ${cell}_SS.lib <<'EOF'
import os, re
path = os.environ["FILE"]
pin = '    pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n'
text, count = re.subn(r"    pg_pin\(VDD\) \{\n(?:.*\n)*?    \}\n", pin, open(path).read())
assert count == 1
open(path, "w").write(text)
EOF
expect_failure liberty_supply_input '^FAIL liberty func SS supplies: .*VDD an ordinary input pin'

# a timing sense that OpenSTA does not know
make_case liberty_reader_warning ${cell}_SS.lib
edit liberty_reader_warning ${cell}_SS.lib <<EOF
$liberty_groups
start, end, arcs = timing_groups("sw_rsp_valid")
assert arcs
lines.insert(arcs[0][0] + 1, "        timing_sense : positive_unat;")
open(path, "w").write("\n".join(lines))
EOF
expect_failure liberty_reader_warning '^FAIL liberty func SS readers: .*unknown timing_sense'

# the reset's setup arc less a clock latency of 300 ps, as the generator writes it
make_case reset_latency ${cell}_SS.lib
edit reset_latency ${cell}_SS.lib <<EOF
$liberty_groups
start, end, arcs = timing_groups("core_rst_n")
setup = [(first, last) for first, last in arcs if "setup_rising" in "\n".join(lines[first:last])]
assert len(setup) == 1
changed = 0
for index in range(*setup[0]):
    if lines[index].strip().startswith("values("):
        lines[index] = re.sub(r"-?\d+\.\d+", lambda match: "%.5f" % (float(match.group(0)) - 300), lines[index])
        changed += 1
assert changed == 2
open(path, "w").write("\n".join(lines))
EOF
expect_failure reset_latency '^FAIL slack func SS setup resets'

# an output that is not held constant without its arc
make_case liberty_output_arc_removed ${cell}_SS.lib
edit liberty_output_arc_removed ${cell}_SS.lib <<EOF
$liberty_groups
start, end, arcs = timing_groups("sw_rsp_valid")
assert len(arcs) == 1
del lines[arcs[0][0]:arcs[0][1] + 1]
open(path, "w").write("\n".join(lines))
EOF
expect_failure liberty_output_arc_removed '^FAIL liberty func SS output arcs: .*sw_rsp_valid'

# the shift model without the arc of a scan output
make_case shift_scan_out_arc_removed ${cell}_shift_SS.lib
edit shift_scan_out_arc_removed ${cell}_shift_SS.lib <<EOF
$liberty_groups
start, end, arcs = timing_groups("scan_out[0]")
clocked = [(first, last) for first, last in arcs if "rising_edge" in "\n".join(lines[first:last])]
assert len(clocked) == 1
del lines[clocked[0][0]:clocked[0][1] + 1]
open(path, "w").write("\n".join(lines))
EOF
expect_failure shift_scan_out_arc_removed '^FAIL liberty shift SS output arcs: .*scan_out\[0\]'

# a corner's Liberty missing
make_case liberty_missing ${cell}_TT.lib
rm "$work/liberty_missing/views/${cell}_TT.lib"
expect_failure liberty_missing "^FAIL input: no file .*${cell}_TT.lib"

# the early model's switch response outputs 60 ps later
make_case early_output_late ${cell}_SS_early.lib
edit early_output_late ${cell}_SS_early.lib <<'EOF'
import os, re
path = os.environ["FILE"]
lines = open(path).read().split("\n")
changed = 0
pin = ""
table = ""
for index, line in enumerate(lines):
    match = re.match(r'^    pin\("([^"]+)"\) \{$', line)
    if match:
        pin = match.group(1)
    match = re.match(r'^        (\w+)\(\w+\) \{$', line)
    if match:
        table = match.group(1)
    if pin.startswith("sw_rsp_") and table in ("cell_rise", "cell_fall") and line.strip().startswith("values("):
        lines[index] = re.sub(r"-?\d+\.\d+", lambda match: "%.5f" % (float(match.group(0)) + 60), line)
        changed += 1
assert changed > 0
open(path, "w").write("\n".join(lines))
EOF
expect_failure early_output_late '^FAIL slack func SS hold sw_rsp_\* outputs'

# a scan output's rising delay in the shift mode's early model 5 ps later than in the normal model
make_case early_arc_later ${cell}_shift_SS_early.lib
edit early_arc_later ${cell}_shift_SS_early.lib <<EOF
$liberty_groups
normal = open("$views/${cell}_shift_SS.lib").read().split("\n")
start, end, arcs = timing_groups("scan_out[7]")
clocked = [(first, last) for first, last in arcs if "rising_edge" in "\n".join(lines[first:last])]
assert len(clocked) == 1
rise = [index for index in range(*clocked[0]) if lines[index].strip().startswith("cell_rise(")]
assert len(rise) == 1 and normal[start] == lines[start] and normal[rise[0]] == lines[rise[0]]
late = normal[rise[0] + 2]
assert late.strip().startswith("values(")
lines[rise[0] + 2] = re.sub(r"-?\d+\.\d+", lambda match: "%.5f" % (float(match.group(0)) + 5), late)
open(path, "w").write("\n".join(lines))
EOF
expect_failure early_arc_later '^FAIL liberty shift SS early against the normal model: .*scan_out\[7\] cell_rise later'

# a corner's early model missing
make_case early_missing ${cell}_FF_early.lib
rm "$work/early_missing/views/${cell}_FF_early.lib"
expect_failure early_missing "^FAIL input: no file .*${cell}_FF_early.lib"

exit $status
