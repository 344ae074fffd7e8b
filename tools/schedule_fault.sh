#!/usr/bin/env bash
# The self-test run on the RTL must fail with SRAM models that leave out the stuck bits scheduled for self-test 3.
# Usage: schedule_fault.sh WORK
set -euo pipefail

work="$1"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
fail() { echo "schedule fault: FAIL $*"; exit 1; }

rm -rf "$work"
mkdir -p "$work/models"

# MODELS, self-test 3 without its scheduled faults
for model in tb/sram_models/*.v; do
    copy="$work/models/$(basename "$model")"
    sed 's/schedule\[self_tests\]\[fault_bit\]/(self_tests != 3 \&\& schedule[self_tests][fault_bit])/' "$model" > "$copy"
    if cmp -s "$model" "$copy"; then fail "no schedule to change in $model"; fi
done
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    "$work/cells.v" > /dev/null || fail "no cell models"
{
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
    echo "$work/cells.v"
    ls "$work"/models/*.v
    echo tb/atrato_tb.sv
} > "$work/files.f"

# RUN
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
status=0
timeout 600 poppy sim -f "$work/files.f" -Itb --timescale 1ns/1ps -nospecify --x-initial 0 --threads 1 --seed 1 \
    --top atrato_tb +test=mbist_fault +sram_fault=env2 +period_ns=$period > "$work/run.log" 2>&1 || status=$?
failure=$(grep -m1 "^BENCH FAIL bist_fail of self-test 3" "$work/run.log" || true)
[ -n "$failure" ] || fail "the run did not fail at self-test 3 (exit $status, $work/run.log)"
echo "schedule fault: fails as it must: $failure"
