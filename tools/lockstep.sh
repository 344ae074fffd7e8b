#!/usr/bin/env bash
# Lockstep of the release 1.2 RTL and the RTL of this tree in every run of the bench, four runs at a time.
# Usage: lockstep.sh WORK [PATCH | FOLDER]
# The release 2.0 side is rtl/, a copy of it with PATCH on top, or the design.json and RTL of FOLDER.
# Passes only if every run prints LOCKSTEP PASS and BENCH PASS and exits 0.
set -euo pipefail

work="$1"
other="${2:-}"
reference="${LOCKSTEP_REFERENCE:?the git revision of release 1.2}"
rules="${LOCKSTEP_RULES:-tests/cases/lockstep_rules.tsv}"
jobs="${LOCKSTEP_JOBS:-4}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
fail() { echo "lockstep: FAIL $*"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# RELEASE 2.0 SIDE
root=.
if [ -d "$other" ]; then
    root="$other"
elif [ -n "$other" ]; then
    root="$work/candidate"
    mkdir -p "$root"
    cp -r rtl design.json "$root/"
    patch --quiet -p1 -d "$root" < "$other" || fail "$other does not apply to rtl/"
fi

# MODELS AND COMPARATOR
python3 scripts/cell_models.py --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    --verilog $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v --primitives $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    "$work/cells.v" > /dev/null || fail "no cell models"
python3 scripts/lockstep.py --reference "$reference" --root "$root" --rules "$rules" "$work/compare"
echo "$work/cells.v" >> "$work/compare/files.f"
echo tb/atrato_tb.sv >> "$work/compare/files.f"

# RUNS
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$work/runs.txt"
run() {
    local label
    label=$(echo "$1" | tr -c 'a-z0-9\n' '_')
    read -r -a plusargs <<< "$1"
    local status=0
    timeout 900 poppy sim -f "$work/compare/files.f" -Itb --timescale 1ns/1ps -nospecify --x-initial 0 \
        --threads 1 --seed 1 --top atrato_tb "${plusargs[@]}" +period_ns=$period > "$work/$label.log" 2>&1 \
        || status=$?
    echo $status > "$work/$label.status"
}
while read -r plusargs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
    run "$plusargs" &
done < "$work/runs.txt"
wait

# VERDICT, one line a run
status=0
while read -r plusargs; do
    label=$(echo "$plusargs" | tr -c 'a-z0-9\n' '_')
    log="$work/$label.log"
    verdict=$(grep -E "^LOCKSTEP (PASS|FAIL)" "$log" | tail -1 | sed 's/^LOCKSTEP //' || true)
    bench=$(grep -E "^BENCH " "$log" | tail -1 || true)
    exit_status=$(cat "$work/$label.status")
    allowed=$(awk -F': ' '/^LOCKSTEP ALLOWED / {split($2, words, " "); sum += words[1]} END {print sum + 0}' "$log")
    echo "lockstep $plusargs: ${verdict:-no lockstep verdict}, $allowed allowed; ${bench:-no bench verdict};" \
        "exit $exit_status"
    if [[ "$verdict" != "PASS "* ]] || [ "$bench" != "BENCH PASS" ] || [ "$exit_status" != 0 ]; then
        status=1
    fi
done < "$work/runs.txt"

# ALLOWED DIFFERENCES over all runs, with their reasons
cat "$work"/*.log | awk '/^LOCKSTEP ALLOWED / {
        cut = index($0, ": "); rule = substr($0, 18, cut - 18); rest = substr($0, cut + 2)
        split(rest, words, " "); sum[rule] += words[1]; runs[rule]++
        reason[rule] = substr(rest, index(rest, ". ") + 2)}
    END {for (rule in sum) printf "lockstep: allowed %s: %d differences in %d runs. %s\n", rule, sum[rule], runs[rule],
        reason[rule]}' | sort -k4,4n

# DIFFERENCES OUTSIDE USE, where a rule's condition was low, listed in a file
cat "$work"/*.log | awk -F': ' '/^LOCKSTEP UNUSED / {sum[substr($1, 17)] += $2}
    END {for (rule in sum) printf "%s: %d differences\n", rule, sum[rule]}' | sort -k2,2n > "$work/outside_use.txt"
echo "lockstep: $(awk -F': ' '{sum += $2} END {print sum + 0}' "$work/outside_use.txt") differences outside use," \
    "by $(wc -l < "$work/outside_use.txt") rules ($work/outside_use.txt)"

# A rule whose condition held in no run compares nothing.
idle=$(cat "$work"/*.log | awk -F': ' '/^LOCKSTEP COMPARED / {sum[$1] += $2}
    END {for (rule in sum) if (sum[rule] == 0) print rule}')
if [ -n "$idle" ]; then
    echo "$idle" | sed 's/^LOCKSTEP COMPARED /lockstep: FAIL no compare in any run by the rule of /'
    status=1
fi
verdict=$([ $status = 0 ] && echo PASS || echo FAIL)
echo "lockstep: $verdict, $(wc -l < "$work/runs.txt") runs in $((SECONDS - start)) s, logs in $work"
exit $status
