#!/usr/bin/env bash
# One bench run on a netlist in four states, every register unknown until the reset acts.
# Usage: netlist_run.sh NETLIST RUN WORK
set -euo pipefail

netlist="$1"
run="$2"
work="$3"
design="${DESIGN_JSON:-design.json}"
config="${SIGNOFF_CONFIG:-signoff/atrato.toml}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
fail() { echo "netlist run: FAIL $*"; exit 1; }

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"
start=$SECONDS

# CELL AND MACRO MODELS
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "$work/cells.v" > /dev/null || fail "no cell models"
python3 scripts/macro_models.py "$netlist" "$config" > "$work/macros.f" 2> "$work/macros.log" \
    || fail "$(cat "$work/macros.log")"
{ echo "$work/cells.v"; cat "$work/macros.f"; echo "$netlist"; echo tb/atrato_tb.sv; } > "$work/files.f"

# RUN
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
read -r -a plusargs <<< "$run"
status=0
timeout 1800 poppy sim -f "$work/files.f" -nospecify -Itb --timescale 1ns/1ps --threads 4 --seed 1 --top atrato_tb \
    "${plusargs[@]}" +period_ns=$period > "$work/run.log" 2>&1 || status=$?
last=$(grep -E '^BENCH ' "$work/run.log" | tail -1 || true)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$work/run.log"; then
    grep -m3 "^BENCH FAIL" "$work/run.log" || true
    fail "'$run' on $netlist (exit $status, $work/run.log)"
fi
echo "netlist run: PASS '$run' on $netlist in $((SECONDS - start)) s"
