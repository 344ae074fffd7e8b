#!/usr/bin/env bash
# Runs the clock gate bench on a file of cell models; passes only on CLOCK GATE PASS.
# Usage: clock_gate_model.sh CELLS BENCH LOG
set -uo pipefail

cells="$1"
bench="$2"
log="$3"
poppy sim "$bench" "$cells" --top clock_gate_tb -nospecify > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^CLOCK GATE PASS" "$log"; then
    echo "clock gate model: FAIL (exit $status, $log)"
    tail -3 "$log"
    exit 1
fi
echo "clock gate model: PASS"
