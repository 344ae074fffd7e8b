#!/usr/bin/env bash
set -euo pipefail

build="$1"
plusarg="${2:-}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
srams="$kit/sg13g2_sram/verilog"
mkdir -p "$build"

# CELL MODELS from Liberty, because the kit's cell models use unnamed primitives, and from the kit's Verilog models
# for the cells that Liberty gives only as a state table (the clock gates)
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "$build/cells.v" > /dev/null \
    || { echo "four-state check: no cell models"; exit 1; }

# FILE LIST
{
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
    echo "$build/cells.v"
    for model in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                 RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$srams/$model.v"
    done
    echo tb/atrato_reset_tb.sv
} > "$build/files.f"

# FOUR-STATE RUN
poppy sim -f "$build/files.f" -DFUNCTIONAL --top atrato_reset_tb --seed 1 $plusarg > "$build/run.log" 2>&1 || {
    grep -v "warning" "$build/run.log" | tail -5
    exit 1
}
grep -q "RESET CHECK PASS" "$build/run.log" || { echo "four-state check: no pass line"; exit 1; }
echo "four-state check: PASS"
