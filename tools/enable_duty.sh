#!/usr/bin/env bash
# Load duty of each register bank in one window of a bench run, from the RTL elaborated by scripts/enable_banks.py.
# Usage: enable_duty.sh WORK RUN FROM TO OUTPUT
# FROM and TO are times in ns, names of FIGUREs that the run prints, or "end".
set -euo pipefail

work="$1"
run="$2"
from="$3"
to="$4"
output="$5"
design="${DESIGN_JSON:-design.json}"
bench_dir="${BENCH_DIR:-tb}"
config="${SIGNOFF_CONFIG:-signoff/atrato.toml}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
fail() { echo "enable duty: FAIL $*" >&2; rm -f "$output"; exit 1; }

[ -s "$work/elaborated.v" ] && [ -s "$work/atrato_enable_probe.sv" ] || fail "no elaborated RTL in $work"
rm -f "$output"
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "$work/cells.v" > /dev/null || fail "no cell models"
python3 scripts/macro_models.py "$work/elaborated.v" "$config" > "$work/macros.f" 2> "$work/macros.log" \
    || fail "$(cat "$work/macros.log")"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
read -r -a plusargs <<< "$run"
bench=(-I"$bench_dir" --timescale 1ns/1ps --threads 1 --seed 1 --top atrato_tb "${plusargs[@]}" +period_ns=$period)
passed() { [ "$(grep -E '^BENCH ' "$1" | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$1"; }
figure() { sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2" | tail -1; }
label=$(echo "$run" | tr -c 'a-z0-9\n' '_')

# WINDOW from a first run
{ echo "$work/cells.v"; cat "$work/macros.f"; echo "$work/elaborated.v"; echo "$bench_dir/atrato_tb.sv"; } > "$work/run.f"
poppy sim -f "$work/run.f" "${bench[@]}" > "$work/$label.log" 2>&1 && passed "$work/$label.log" \
    || fail "the run '$run' did not pass on the elaborated RTL ($work/$label.log)"
bound() {
    case "$1" in
        end) echo 1e12 ;;
        *[!0-9]*) local value; value=$(figure "$1" "$work/$label.log"); [ -n "$value" ] || fail "the run prints no FIGURE $1"
                  echo "$value" ;;
        *) echo "$1" ;;
    esac
}
from_ns=$(bound "$from")
to_ns=$(bound "$to")

# COUNTING RUN
echo "$work/atrato_enable_probe.sv" >> "$work/run.f"
poppy sim -f "$work/run.f" "${bench[@]}" --top atrato_enable_probe +duty_from_ns=$from_ns +duty_to_ns=$to_ns \
    > "$work/${label}_duty.log" 2>&1 && passed "$work/${label}_duty.log" \
    || fail "the counting run of '$run' did not pass ($work/${label}_duty.log)"
grep -q "^DUTY cycles [1-9]" "$work/${label}_duty.log" || fail "no clk cycle counted from $from_ns to $to_ns ns"
{ echo "RUN $run"; echo "WINDOW $from_ns $to_ns"; grep "^DUTY " "$work/${label}_duty.log"; } > "$output"
echo "enable duty: PASS, '$run' from $from_ns to $to_ns ns, $(grep -c '^DUTY bank' "$output") banks, $output"
