#!/usr/bin/env bash
# Activity of one window of a bench run on a netlist, as SAIF, for scripts/power_window.tcl.
# Usage: window_activity.sh NETLIST RUN FROM TO SAIF WORK
# RUN is the run's plusargs; FROM and TO are times in ns, names of FIGUREs that the run prints, or "end".
set -euo pipefail

netlist="$1"
run="$2"
from="$3"
to="$4"
saif="$5"
work="$6"
design="${DESIGN_JSON:-design.json}"
bench_dir="${BENCH_DIR:-tb}"
config="${SIGNOFF_CONFIG:-signoff/atrato.toml}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
window="${saif%.saif}_window.txt"
fail() { echo "window activity: FAIL $*" >&2; rm -f "$saif" "$window"; exit 1; }

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work" "$(dirname "$saif")"
rm -f "$saif" "$window"
start=$SECONDS

# CELL AND MACRO MODELS
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "$work/cells.v" || fail "no cell models"
python3 scripts/macro_models.py "$netlist" "$config" > "$work/macros.f" 2> "$work/macros.log" \
    || fail "$(cat "$work/macros.log")"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
read -r -a plusargs <<< "$run"
bench=(-I"$bench_dir" --timescale 1ns/1ps --threads 1 --seed 1 --top atrato_tb "${plusargs[@]}" +period_ns=$period)
passed() { [ "$(grep -E '^BENCH ' "$1" | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$1"; }
figure() { sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2" | tail -1; }

# WINDOW from the run on the RTL
{
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design"
    echo "$work/cells.v"
    cat "$work/macros.f"
    echo "$bench_dir/atrato_tb.sv"
} > "$work/rtl.f"
poppy sim -f "$work/rtl.f" "${bench[@]}" > "$work/rtl.log" 2>&1 && passed "$work/rtl.log" \
    || fail "the run '$run' did not pass on the RTL ($work/rtl.log)"
bound() {
    case "$1" in
        end) echo end ;;
        *[!0-9]*) local value; value=$(figure "$1" "$work/rtl.log"); [ -n "$value" ] || fail "the run prints no FIGURE $1"
                  echo "$value" ;;
        *) echo "$1" ;;
    esac
}
from_ns=$(bound "$from")
to_ns=$(bound "$to")
[ "$from_ns" != end ] || fail "a window cannot start at the end"
[ "$to_ns" = end ] || [ "$to_ns" -gt "$from_ns" ] || fail "the window $from_ns to $to_ns ns is empty"

# NETLIST RUN with activity from the window's start. A window that ends before the run does is ended by a time-out,
# so that run's exit status and last line are not read; its FIGUREs up to the window's end must equal the RTL run's.
{
    echo "$work/cells.v"
    cat "$work/macros.f"
    echo "$netlist"
    echo "$bench_dir/atrato_tb.sv"
} > "$work/netlist.f"
limit=()
[ "$to_ns" = end ] || limit=(-timeout "${to_ns}000")
status=0
poppy sim -f "$work/netlist.f" -nospecify "${bench[@]}" --activity "$saif" --activity-scope atrato_tb.dut \
    --activity-from "${from_ns}000" "${limit[@]}" > "$work/netlist.log" 2>&1 || status=$?
if [ "$to_ns" = end ]; then
    [ $status -eq 0 ] && passed "$work/netlist.log" || fail "the run '$run' did not pass on $netlist ($work/netlist.log)"
fi
grep -q "^BENCH FAIL" "$work/netlist.log" && fail "the run '$run' failed on $netlist ($work/netlist.log)"
for name in $(sed -n 's/^FIGURE \([a-z_]*\) .*/\1/p' "$work/netlist.log"); do
    [ "$(figure "$name" "$work/netlist.log")" = "$(figure "$name" "$work/rtl.log")" ] \
        || fail "FIGURE $name differs between the netlist run and the RTL run"
done

# SAIF CHECKS
[ -s "$saif" ] || fail "no SAIF $saif ($work/netlist.log)"
duration=$(sed -n 's/^ *(DURATION \([0-9]*\))$/\1/p' "$saif" | head -1)
[ -n "$duration" ] && [ "$duration" -gt 0 ] || fail "SAIF $saif gives no duration"
# The simulator ends a timed-out run at its last event, so the SAIF may stop short of the window's end, by less than
# half a clk period, in which no net changes.
if [ "$to_ns" != end ]; then
    short=$(( (to_ns - from_ns) * 1000 - duration ))
    half=$(python3 -c "import sys; print(int(float(sys.argv[1]) * 500))" "$period")
    [ "$short" -ge 0 ] && [ "$short" -lt "$half" ] || fail "SAIF $saif spans $duration ps, not $from_ns to $to_ns ns"
fi
[ "$(tail -1 "$saif")" = ")" ] || fail "SAIF $saif is cut short"

# WINDOW FILE, written last
{
    echo "run $run"
    echo "from_ns $from_ns"
    echo "to_ns $(( from_ns + duration / 1000 ))"
    echo "duration_ps $duration"
    echo "clk_period_ns $period"
    echo "netlist $netlist"
} > "$window"
echo "window activity: PASS in $((SECONDS - start)) s, '$run' from $from_ns ns for $duration ps, $saif"
