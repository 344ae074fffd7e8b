#!/usr/bin/env bash
set -euo pipefail

netlist="$1"
handoff="$2"
work="$3"
saif="${VIRUS_SAIF:-1}"
design="${DESIGN_JSON:-design.json}"
bench_dir="${BENCH_DIR:-tb}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
outputs=("$handoff/virus.vcd" "$handoff/virus.saif" "$handoff/virus_window.txt")
fail() { echo "virus vectors: FAIL $*"; rm -f "${outputs[@]}"; exit 1; }

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$handoff" "$work"
rm -f "${outputs[@]}"
start=$SECONDS

# CELL MODELS from Liberty, and from the kit's Verilog where Liberty has only a state table
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "$work/cells.v" || fail "no cell models"

# MACRO MODELS that the sign-off configuration names, for each macro of the netlist
python3 scripts/macro_models.py "$netlist" signoff/atrato.toml > "$work/macros.f" 2> "$work/macros.log" \
    || fail "$(cat "$work/macros.log")"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
bench=(-I"$bench_dir" --timescale 1ns/1ps --threads 1 --seed 1 --top atrato_tb +test=virus +period_ns=$period)
passed() { [ "$(grep -E '^BENCH ' "$1" | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$1"; }
figure() { sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2" | tail -1; }

# BUSY WINDOW from the bench on the RTL, which drives the same stimulus
{
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design"
    echo "$work/cells.v"
    cat "$work/macros.f"
    echo "$bench_dir/atrato_tb.sv"
} > "$work/rtl.f"
poppy sim -f "$work/rtl.f" "${bench[@]}" > "$work/rtl.log" 2>&1 && passed "$work/rtl.log" \
    || fail "the bench did not pass on the RTL ($work/rtl.log)"
busy_from_ns=$(figure virus_busy_from_ns "$work/rtl.log")
busy_to_ns=$(figure virus_busy_to_ns "$work/rtl.log")
[ -n "$busy_from_ns" ] && [ -n "$busy_to_ns" ] || fail "no busy window from the RTL run ($work/rtl.log)"

# The bench rounds the window to whole nanoseconds, so the activity reaches 1 ns beyond it on each side.
from_ns=$((busy_from_ns - 1))
to_ns=$((busy_to_ns + 1))
{
    echo "$work/cells.v"
    cat "$work/macros.f"
    echo "$netlist"
    echo "$bench_dir/atrato_tb.sv"
    echo "$bench_dir/atrato_vcd_window.sv"
} > "$work/netlist.f"

# SAIF RUN beside the VCD run, because counting every pin takes four to five times as long. Its time-out ends it at
# the end of the window, which is where the SAIF must end, so its exit status is not read.
saif_pid=
if [ "$saif" = 1 ]; then
    poppy sim -f "$work/netlist.f" -nospecify "${bench[@]}" --activity "$handoff/virus.saif" \
        --activity-scope atrato_tb.dut --activity-from "${from_ns}000" -timeout "${to_ns}000" > "$work/saif.log" 2>&1 &
    saif_pid=$!
    trap 'kill $saif_pid 2> /dev/null || true' EXIT
fi

# VCD RUN, which must pass the bench
status=0
poppy sim -f "$work/netlist.f" -nospecify "${bench[@]}" --top atrato_vcd_window \
    +vcd_file="$handoff/virus.vcd" +vcd_from_ns=$from_ns +vcd_to_ns=$to_ns > "$work/run.log" 2>&1 || status=$?
grep -E "^(BENCH FAIL|FIGURE)" "$work/run.log" | head -20 || true
if [ $status -ne 0 ] || ! passed "$work/run.log"; then
    grep -iE "error" "$work/run.log" | head -5 || true
    fail "the bench did not pass on $netlist (exit $status, $work/run.log)"
fi
[ "$(figure virus_busy_from_ns "$work/run.log")" = "$busy_from_ns" ] \
    && [ "$(figure virus_busy_to_ns "$work/run.log")" = "$busy_to_ns" ] \
    || fail "the netlist run's busy window differs from the RTL run's $busy_from_ns to $busy_to_ns ns"

# VCD CHECKS
vcd="$handoff/virus.vcd"
[ -s "$vcd" ] || fail "no VCD $vcd"
head -c 20000000 "$vcd" > "$work/vcd_head"
tail -c 20000000 "$vcd" > "$work/vcd_tail"
grep -q -x '\$timescale 1 ps \$end' "$work/vcd_head" || fail "$vcd is not in picoseconds"
[ "$(grep -a -A1 -m1 -x "#${from_ns}000" "$work/vcd_head" | tail -1)" = '$dumpvars' ] \
    || fail "$vcd does not start at $from_ns ns"
[ "$(grep -a -A1 -m1 -x "#${to_ns}000" "$work/vcd_tail" | tail -1)" = '$dumpoff' ] \
    || fail "$vcd does not end at $to_ns ns"

# Value changes inside the window, without the values dumped at its two ends
section() { awk -v start="$1" '$0 == start {inside = 1; next} inside && $0 == "$end" {exit} inside {n++} END {print n + 0}' "$2"; }
variables=$(grep -a -c '^\$var' "$work/vcd_head")
first=$(section '$dumpvars' "$work/vcd_head")
last=$(section '$dumpoff' "$work/vcd_tail")
changes=$(( $(grep -a -c -v '^[#$]' "$vcd") - first - last ))
rm "$work/vcd_head" "$work/vcd_tail"
[ "$changes" -gt "$variables" ] || fail "$vcd holds no activity ($changes value changes for $variables variables)"

# SAIF CHECKS
if [ "$saif" = 1 ]; then
    wait "$saif_pid" || true
    trap - EXIT
    duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$handoff/virus.saif" 2> /dev/null | head -1)
    [ "$duration" = "$(( (to_ns - from_ns) * 1000 ))" ] \
        || fail "SAIF $handoff/virus.saif does not span $from_ns to $to_ns ns ($work/saif.log)"
    nets=$(grep -c "(TC [0-9]*))$" "$handoff/virus.saif" || true)
    [ "$nets" -gt 0 ] && [ "$(tail -1 "$handoff/virus.saif")" = ")" ] || fail "SAIF $handoff/virus.saif is cut short"
fi

# WINDOW FILE, written last
{
    echo "busy_from_ns $busy_from_ns"
    echo "busy_to_ns $busy_to_ns"
    echo "activity_from_ns $from_ns"
    echo "activity_to_ns $to_ns"
    echo "clk_period_ns $period"
    echo "vcd_variables $variables"
    echo "vcd_value_changes $changes"
} > "$handoff/virus_window.txt"
echo "virus vectors: PASS in $((SECONDS - start)) s, busy window $busy_from_ns to $busy_to_ns ns, in $handoff"
ls -l "$handoff"/virus*
