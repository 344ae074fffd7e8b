#!/usr/bin/env bash
# The bench's wide_tie test on a core of 10 lanes, in place of the chip.
# Usage: wide_core.sh WORK [RTL_FOLDER]
# Passes only if the run prints BENCH PASS, no BENCH FAIL, and exits 0.
set -euo pipefail

work="$1"
rtl="${2:-rtl}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
fail() { echo "wide core: FAIL $*"; exit 1; }

command -v poppy > /dev/null || fail "no simulator (poppy) on PATH"
[ -s tests/cases/wide_lanes.hex ] || fail "no tests/cases/wide_lanes.hex"
rm -rf "$work"
mkdir -p "$work"

# MODELS AND FILE LIST
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    "$work/cells.v" > /dev/null || fail "no cell models"
{
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
        | grep -v '/atrato_chip\.sv$' | sed "s#^rtl/#$rtl/#"
    echo "$work/cells.v"
    ls tb/sram_models/*.v
    echo tb/atrato_tb.sv
} > "$work/files.f"
while read -r file; do [ -s "$file" ] || fail "missing $file"; done < "$work/files.f"

# RUN
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
status=0
timeout 600 poppy sim -f "$work/files.f" -Itb --timescale 1ns/1ps -nospecify --x-initial 0 --threads 1 --seed 1 \
    -DWIDE_CORE --top atrato_tb +test=wide_tie +period_ns=$period > "$work/run.log" 2>&1 || status=$?
grep -E "^(BENCH|case wide)" "$work/run.log" | sed 's/^/wide core: /' || true
verdict=$(grep -E "^BENCH (PASS|FAIL with)" "$work/run.log" | tail -1 || true)
if [ "$status" != 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$work/run.log"; then
    fail "exit $status, ${verdict:-no bench verdict} ($work/run.log)"
fi
echo "wide core: PASS"
