#!/bin/bash
# usage: tests/spares_on_bad_inputs.sh [BUILD [OUT_DIR]], from the top folder, after make place on BUILD
set -u

BUILD=${1:-build/csi_engine}
OUT=${2:-${TMPDIR:-/tmp}/spares_on_bad_inputs}
DEF=$BUILD/3_2_place.def
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

test -f "$DEF" || { echo "FAIL: no $DEF"; exit 1; }
mkdir -p "$OUT"

# DAMAGE
# cluster_removed: every cell of cluster 17 leaves the placed DEF with its nets, and the chain is
# closed over its flops, so that only the spare table can see the loss.
# inverter_slvt: one spare inverter of cluster 30 on the SLVT cell of the same size.
# cluster_moved: cluster 30 moved 6 um east, farther than the reach from any grid point.
python3 - "$DEF" "$OUT" <<'EOF' || exit 1
import re
import sys

source, out = sys.argv[1], sys.argv[2]
text = open(source).read()


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end


def statements(body):
    return [item.strip() + " ;" for item in body.split(";") if item.strip()]


def replace_section(text, name, items):
    start, end = section(text, name)
    body = "\n".join("    " + item for item in items)
    return text[:start.start()] + f"{name} {len(items)} ;\n" + body + text[end:]


def components(text):
    start, end = section(text, "COMPONENTS")
    return statements(text[start.end():end])


def nets(text):
    start, end = section(text, "NETS")
    return statements(text[start.end():end])


def save(name, text, note):
    open(f"{out}/{name}.def", "w").write(text)
    print(f"damage: {out}/{name}.def: {note}")


# Cluster removed, chain closed
cluster = "spare_c17_"
kept = [item for item in components(text) if not item.split()[1].startswith(cluster)]
removed = len(components(text)) - len(kept)
pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
net_items = nets(text)
flop_si, flop_qn = {}, {}
for item in net_items:
    name = item.split()[1]
    for inst, term in pin.findall(item):
        if inst.startswith(cluster) and term == "SI":
            flop_si[inst] = name
        if inst.startswith(cluster) and term == "QN":
            flop_qn[inst] = name
# Each removed flop joins its scan input's net to its output's net.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for inst in flop_si:
    parent[root(flop_qn[inst])] = root(flop_si[inst])
merged, order = {}, []
for item in net_items:
    name = item.split()[1]
    pins = [(inst, term) for inst, term in pin.findall(item) if not inst.startswith(cluster)]
    tail = item[item.index("+"):] if "+" in item else ";"
    target = root(name)
    if target not in merged:
        merged[target] = [[], tail]
        order.append(target)
    merged[target][0].extend(pins)
kept_nets = []
for name in order:
    pins, tail = merged[name]
    if not pins and name.startswith(cluster):
        continue
    kept_nets.append(f"- {name} " + " ".join(f"( {inst} {term} )" for inst, term in pins) + f" {tail}")
damaged = replace_section(replace_section(text, "COMPONENTS", kept), "NETS", kept_nets)
save("cluster_removed", damaged,
     f"{removed} cells of {cluster}*, {len(net_items) - len(kept_nets)} nets gone, {len(flop_si)} flops bridged in their chain")

# Inverter on SLVT
victim = "- spare_c30_inv1 INVx1_ASAP7_75t_L "
if text.count(victim) != 1:
    sys.exit(f"FAIL: {victim.strip()} not found once")
save("inverter_slvt", text.replace(victim, "- spare_c30_inv1 INVx1_ASAP7_75t_SL "), "spare_c30_inv1 on INVx1_ASAP7_75t_SL")

# Cluster moved east
moved = 0


def shift(match):
    global moved
    moved += 1
    return f"{match.group(1)}( {int(match.group(2)) + 6000} {match.group(3)} )"


moved_text = re.sub(r"(- spare_c30_\S+ \S+ \+ FIXED )\( (\d+) (\d+) \)", shift, text)
if moved != 18:
    sys.exit(f"FAIL: {moved} cells of spare_c30 moved, expected 18")
save("cluster_moved", moved_text, f"{moved} cells of spare_c30 6 um east")
EOF

# RUNS
passed=0
failed=0

# expect NAME pass|fail WORDS DEF: the placed check must exit as expected, and a failing one must
# print WORDS.
expect() {
    local name=$1 outcome=$2 words=$3 def=$4
    echo "=== $name: $def"
    env CHECK_STAGE=place CHECK_DEF="$def" openroad -no_splash -exit tests/floorplan_check.tcl > "$OUT/$name.log" 2>&1
    local status=$?
    grep -E "^FAIL|passed, .* failed" "$OUT/$name.log" | head -8
    if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
        echo "=== $name: passed as expected (exit 0)"
        passed=$((passed + 1))
    elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -qF -- "$words" "$OUT/$name.log"; then
        echo "=== $name: failed as expected (exit $status), naming '$words'"
        passed=$((passed + 1))
    else
        echo "=== $name: UNEXPECTED: exit $status, expected to $outcome (log $OUT/$name.log)"
        failed=$((failed + 1))
    fi
}

expect placed pass "" "$DEF"
expect cluster_removed fail "FAIL spare_count" "$OUT/cluster_removed.def"
expect inverter_slvt fail "FAIL spare_lvt" "$OUT/inverter_slvt.def"
expect cluster_moved fail "FAIL spare_grid" "$OUT/cluster_moved.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
