#!/bin/bash
# usage: tests/views_on_bad_inputs.sh [VIEWS_DIR [OUT_DIR]], from the top folder
set -u

VIEWS=${1:-build/csi_engine}
OUT=${2:-${TMPDIR:-/tmp}/views_on_bad_inputs}
LEF=$VIEWS/csi_engine.lef
DEF=$VIEWS/8_vt.def
LIB=$VIEWS/csi_engine_ss.lib
PORTS=$VIEWS/views_check/ss.ports
SDC=constraints/func.sdc

for file in "$LEF" "$DEF" "$LIB" "$PORTS" "$SDC"; do
    test -f "$file" || { echo "FAIL: no $file"; exit 1; }
done
mkdir -p "$OUT"

# DAMAGE: ONE PIN MOVED IN THE LEF
# The one RECT of est_data[0] (M4, west edge) moves 0.96 um north; nothing else changes.
python3 - "$LEF" "$OUT/pin_moved.lef" <<'EOF' || exit 1
import sys
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", "est_data[0]"]:
        inside = True
    elif words[:2] == ["END", "est_data[0]"]:
        inside = False
    elif inside and words and words[0] == "RECT":
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT  {x1:g} {y1 + 0.96:.3f} {x2:g} {y2 + 0.96:.3f} ;"
        if lines[number] == line:
            sys.exit("FAIL: the shape of est_data[0] did not move")
        print(f"damage: {target}: pin est_data[0] '{line.strip()}' -> '{lines[number].strip()}'")
        moved += 1
if moved != 1:
    sys.exit(f"FAIL: {moved} shapes of est_data[0] moved, expected 1")
open(target, "w").write("\n".join(lines))
EOF

# DAMAGE: ONE PORT ARC OF THE LIBERTY MODEL OFF BY MORE THAN ITS TOLERANCE
# Of the two timing groups core_clk -> rpt_data[0], the second holds the larger, late delays. Its
# cell_rise table gains 5 ps at every point, so the late rise figure moves and the early one does not.
python3 - "$LIB" "$OUT/arc_changed_ss.lib" <<'EOF' || exit 1
import re
import sys
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
start = next(n for n, line in enumerate(lines) if line.strip() == 'pin("rpt_data[0]") {')
timings = [n for n in range(start, start + 200) if lines[n].strip() == "timing() {"][:2]
table = next(n for n in range(timings[1], timings[1] + 20) if lines[n].strip().startswith("cell_rise("))
changed = 0
number = table + 1
while True:
    old = lines[number]
    lines[number] = re.sub(r"-?\d+\.?\d*", lambda match: f"{float(match.group()) + 5.0:g}", old)
    changed += len(re.findall(r"-?\d+\.?\d*", old))
    if old.rstrip().endswith(");"):
        break
    number += 1
print(f"damage: {target}: rpt_data[0] late cell_rise, {changed} values raised by 5 ps (lines {table + 2} to {number + 1})")
open(target, "w").write("\n".join(lines))
EOF

# DAMAGE: ONE ARC OF THE BLOCK'S PORT FILE GIVEN TWICE
# A copy of the first timed arc of rpt_data[0], its figure 5 ps larger, goes in above it, as two
# readings merged into one file would leave it. A reader that keeps the last line would pass it.
python3 - "$PORTS" "$OUT/arc_twice_ss.ports" <<'EOF' || exit 1
import sys
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
number = next(n for n, line in enumerate(lines) if line.split()[:1] == ["rpt_data[0]"] and len(line.split()) == 9)
words = lines[number].split()
words[4] = f"{float(words[4]) + 5.0:g}"
lines.insert(number, " ".join(words))
print(f"damage: {target}: '{lines[number]}' followed by '{lines[number + 1]}'")
open(target, "w").write("\n".join(lines))
EOF

# RUNS
passed=0
failed=0

# expect NAME pass|fail WORDS COMMAND...: the command must exit as expected, and a failing one must
# print WORDS.
expect() {
    local name=$1 outcome=$2 words=$3
    shift 3
    echo "=== $name: $*"
    local start=$(date +%s.%N)
    "$@" > "$OUT/$name.log" 2>&1
    local status=$?
    local seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")
    grep -E "^(FAIL|PASS|mismatch|die|pins|supply|keep-out|ss:)" "$OUT/$name.log" | head -20
    if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
        echo "=== $name: passed as expected (exit 0, $seconds s)"
        passed=$((passed + 1))
    elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -qF "$words" "$OUT/$name.log"; then
        echo "=== $name: failed as expected (exit $status, $seconds s), naming '$words'"
        passed=$((passed + 1))
    else
        echo "=== $name: UNEXPECTED: exit $status, expected to $outcome (log $OUT/$name.log)"
        failed=$((failed + 1))
    fi
}

expect abstract_release pass "" \
    python3 scripts/abstract_check.py --lef "$LEF" --def "$DEF" --design csi_engine
expect abstract_pin_moved fail "mismatch: pin est_data[0]:" \
    python3 scripts/abstract_check.py --lef "$OUT/pin_moved.lef" --def "$DEF" --design csi_engine
expect model_release_ss pass "" \
    python3 scripts/model_check.py --liberty "$LIB" --ports "$PORTS" --design csi_engine --corner ss --sdc "$SDC"
expect model_arc_changed_ss fail "mismatch: rpt_data[0] late rise:" \
    python3 scripts/model_check.py --liberty "$OUT/arc_changed_ss.lib" --ports "$PORTS" --design csi_engine \
    --corner ss --sdc "$SDC"
expect model_arc_twice_ss fail "given twice" \
    python3 scripts/model_check.py --liberty "$LIB" --ports "$OUT/arc_twice_ss.ports" --design csi_engine \
    --corner ss --sdc "$SDC"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
