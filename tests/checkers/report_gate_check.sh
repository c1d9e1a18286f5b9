#!/bin/bash
# Runs the workload of the top-level bench with tests/checkers/report_gate_check.sv bound into the report
# controller, on the project's simulator, from the repository's root. It passes only when the run ends
# with BENCH PASS and the checker reports no edge of the unit clock gate inside the idle window.
# The same check runs in sign-off as an [[extra_bench]] (Verilator); this script is the quick form that
# the [[fault]] report_gate_stuck_open runs on its planted copy.
#
# usage: tests/checkers/report_gate_check.sh [LOG]   (default: a temporary file, removed on a pass)
set -u

SIMULATOR=${SIMULATOR:-poppy}
THREADS=${THREADS:-4}
LOG=${1:-$(mktemp "${TMPDIR:-/tmp}/report_gate_check.XXXXXX")}
FILES="$(ls tb/models/*.sv) $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
FILES="$FILES tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv tests/checkers/report_gate_check.sv"

$SIMULATOR sim --threads "$THREADS" --build-threads "$THREADS" --timescale 1ns/1ps --seed 1 --top csi_engine_tb \
    $FILES +test=workload +period_ns=0.941 > "$LOG" 2>&1
status=$?

grep -a -E "^(FIGURE idle|BENCH|REPORT_GATE)|REPORT_GATE FAIL" "$LOG" | head -12
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$LOG" || grep -q "REPORT_GATE FAIL" "$LOG"; then
    echo "FAIL: report gate check, workload run exit $status (log $LOG)"
    exit 1
fi
echo "PASS: report gate check, the unit clock gate of the report controller is shut through the idle window"
[ $# -ge 1 ] || rm -f "$LOG"
