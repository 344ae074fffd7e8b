#!/usr/bin/env bash
set -euo pipefail

build="$1"
netlist="$2"
lengths="$3"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"
for input in "$netlist" "$lengths"; do
    [ -s "$input" ] || { echo "scan shift: FAIL no $input"; exit 1; }
done

# FILE LIST
# The SRAM macros only have to exist in shift mode, so our own models stand in for the kit's.
{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    ls tb/sram_models/*.v
    echo "$netlist"
    echo tb/atrato_scan_tb.sv
} > "$build/files.f"

# SHIFT RUN
# The kit's flops have no delay on Q, so a simulator that lets Q change before a deeper branch of the clock tree
# reaches the next flop loses bits. poppy shifted every chain of the final netlist at its traced length with the
# models as they are, although some links clock the capturing flop through more cells than the launching flop
# and the scan path together.
start=$SECONDS
status=0
timeout 600 poppy sim -f "$build/files.f" -f "$lengths" -nospecify --threads 4 --build-threads 4 \
    --top atrato_scan_tb --seed 1 > "$build/run.log" 2>&1 || status=$?
grep -E "^chain [0-9]+: " "$build/run.log" || true
if [ $status -ne 0 ] || ! grep -q "SCAN SHIFT PASS" "$build/run.log"; then
    grep -E "^chain [0-9]+ cycle|SCAN SHIFT FAIL|ERROR|[Ee]rror:" "$build/run.log" | head -20 || true
    echo "scan shift: FAIL (exit $status, $((SECONDS - start)) s, $build/run.log)"
    exit 1
fi
echo "scan shift: PASS in $((SECONDS - start)) s"
