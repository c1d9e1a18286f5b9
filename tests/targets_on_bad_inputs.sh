#!/bin/bash
# usage: tests/targets_on_bad_inputs.sh [BUILD [OUT_DIR]], from the top folder, after make check-lanes,
# check-period, check-power-fast and check-power-base have run on BUILD
set -u

BUILD=${1:-build/csi_engine}
OUT=${2:-${TMPDIR:-/tmp}/targets_on_bad_inputs}
SDC=constraints/func.sdc
BASE_SDC=$BUILD/csi_engine_func_base.sdc
LANES=$BUILD/lanes
FAST=$BUILD/targets/power/8_vt/fast
BASE=$BUILD/targets/power/8_vt/base

for file in "$SDC" "$BASE_SDC" "$LANES"/workload_{3,4,5,6}.log "$FAST"/{windows,activity}.log "$BASE"/{windows,activity}.log \
            "$FAST"/{SS,TT}.power "$BASE"/{SS,TT}.power; do
    test -f "$file" || { echo "FAIL: no $file"; exit 1; }
done
mkdir -p "$OUT"

# DAMAGE: CONSTRAINTS
# The period line at the base bin's 941 ps, as if the fast bin had been given up.
sed 's/^set core_period 833$/set core_period 941/' "$SDC" > "$OUT/period_941.sdc"
# The estimator's input budget as a share of the period (0.51 x 833 ps is 425 ps), which a slower
# clock would stretch.
sed 's/^set_input_delay {\*}$core_outside -max 425 $est_inputs$/set_input_delay {*}$core_outside -max [expr {0.51 * $core_period}] $est_inputs/' \
    "$SDC" > "$OUT/budget_scaled.sdc"
# The period written into the clock as a number.
sed 's/^create_clock -name core_clk -period $core_period/create_clock -name core_clk -period 833/' "$SDC" > "$OUT/clock_literal.sdc"
# A base bin's SDC whose setup uncertainty differs from the fast bin's.
sed 's/^set_clock_uncertainty -setup 28 /set_clock_uncertainty -setup 20 /' "$BASE_SDC" > "$OUT/base_uncertainty.sdc"
for copy in period_941 budget_scaled clock_literal base_uncertainty; do
    source=$SDC
    [ $copy = base_uncertainty ] && source=$BASE_SDC
    lines=$(diff "$source" "$OUT/$copy.sdc" | grep -c '^>')
    echo "damage: $OUT/$copy.sdc: $lines line(s) changed"
    [ "$lines" -eq 1 ] || { echo "FAIL: $copy.sdc, expected one changed line"; exit 1; }
done

# DAMAGE: LANE LOGS
# A log cut before the bench's verdict, and the three-lane log given as the six-lane run.
head -n 5 "$LANES/workload_4.log" > "$OUT/workload_4_cut.log"
echo "damage: $OUT/workload_4_cut.log: the first 5 lines of workload_4.log"

# DAMAGE: POWER RESULTS
# The base bin's results with its SS session read as if it had read the fast bin's constraints.
mkdir -p "$OUT/base_session_833"
cp "$BASE"/*.log "$BASE"/*.power "$BASE"/*.json "$BASE"/*.annotation "$OUT/base_session_833/"
sed -i 's/^POWER core_clk period .*/POWER core_clk period 833.000000/' "$OUT/base_session_833/SS.power"
echo "damage: $OUT/base_session_833/SS.power: $(grep '^POWER core_clk' "$OUT/base_session_833/SS.power")"

# RUNS
passed=0
failed=0

# expect NAME pass|fail WORDS COMMAND...: the command must exit as expected, and a failing one must
# print WORDS.
expect() {
    local name=$1 outcome=$2 words=$3
    shift 3
    echo "=== $name: $*"
    "$@" > "$OUT/$name.log" 2>&1
    local status=$?
    grep -E "^(FAIL|PASS|FIGURE)" "$OUT/$name.log" | grep -v "^PASS" | head -8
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

# PERIOD AND PORT BUDGETS
expect period_release pass "" \
    python3 scripts/period_check.py --sdc "$SDC" --base-sdc "$BASE_SDC"
expect period_941 fail "at 941, expected once at 833 ps" \
    python3 scripts/period_check.py --sdc "$OUT/period_941.sdc"
expect period_budget_scaled fail "FAIL port budgets: $OUT/budget_scaled.sdc: est_ input max delay" \
    python3 scripts/period_check.py --sdc "$OUT/budget_scaled.sdc"
expect period_clock_literal fail "FAIL clocks: $OUT/clock_literal.sdc: core_clk on line 5: -period 833" \
    python3 scripts/period_check.py --sdc "$OUT/clock_literal.sdc"
expect period_base_differs fail "2 line(s) differ: line 4" \
    python3 scripts/period_check.py --sdc "$SDC" --base-sdc "$OUT/base_uncertainty.sdc"

# REPORT TIME BY LANE COUNT
lane_runs="3=$LANES/workload_3.log 4=$LANES/workload_4.log 5=$LANES/workload_5.log 6=$LANES/workload_6.log"
expect lanes_release pass "" \
    python3 scripts/lane_check.py --budget 160000 --limit 3=49000 $lane_runs
expect lanes_budget_lower fail "FAIL report time at 4 lanes: 33023 cycles, over the limit of 30000" \
    make --no-print-directory check-lanes BUILD="$BUILD" LANE_BUDGET=120000
expect lanes_three_lower fail "FAIL report time at 3 lanes: 47373 cycles, over the limit of 45000" \
    make --no-print-directory check-lanes BUILD="$BUILD" LANE_RELEASE_LIMIT=3=45000
expect lanes_count_wrong fail "FAIL report time at 6 lanes: the design reads 3 lanes" \
    python3 scripts/lane_check.py --budget 160000 6="$LANES/workload_3.log"
expect lanes_log_cut fail "FAIL report time at 4 lanes: the workload did not pass" \
    python3 scripts/lane_check.py --budget 160000 4="$OUT/workload_4_cut.log"

# POWER OF BOTH BINS
power() {
    local folder=$1
    shift
    python3 scripts/power_check.py --windows "$folder/windows.log" --activity "$folder/activity.log" --results "$folder" \
        --netlist "$BUILD/netlists/8_vt.v" --parasitics "$BUILD/8_vt.spef" "$@"
}
expect power_fast_release pass "" \
    power "$FAST" --bin fast --period-ns 0.833 --idle-limit 0.15 --partial-limit 0.50
expect power_base_release pass "" \
    power "$BASE" --bin base --period-ns 0.941 --idle-limit 0.135 --partial-limit 0.50 --full-load-limit 1.10
expect power_base_full_lower fail "FAIL full_load_power" \
    power "$BASE" --bin base --period-ns 0.941 --idle-limit 0.135 --partial-limit 0.50 --full-load-limit 0.95
expect power_base_idle_lower fail "FAIL idle_power_ratio" \
    power "$BASE" --bin base --period-ns 0.941 --idle-limit 0.09 --partial-limit 0.50 --full-load-limit 1.10
expect power_base_period_wrong fail "core_clk 0.941 ns, the base bin's is 0.833 ns" \
    power "$BASE" --bin base --period-ns 0.833 --idle-limit 0.135 --partial-limit 0.50 --full-load-limit 1.10
expect power_base_session_833 fail "SS.power: core_clk 833.0 ps in the constraints, the base bin's is 941 ps" \
    power "$OUT/base_session_833" --bin base --period-ns 0.941 --idle-limit 0.135 --partial-limit 0.50 --full-load-limit 1.10
expect power_fast_as_base fail "core_clk 0.833 ns, the base bin's is 0.941 ns" \
    power "$FAST" --bin base --period-ns 0.941 --idle-limit 0.135 --partial-limit 0.50 --full-load-limit 1.10

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
