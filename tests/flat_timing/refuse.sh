#!/usr/bin/env bash
# Bad inputs that flat_timing.py and clock_skew.py must refuse, judged again on the last sessions
set -u
cd "$(dirname "$0")/../.."
for name in TILE_LEVEL TOP_LEVEL CORE_PERIOD_PS; do
    if [ -z "${!name:-}" ]; then
        echo "FLAT REFUSALS FAIL: $name is not set"
        exit 1
    fi
done

# same options as the run they follow
out=build/flat_timing/$TOP_LEVEL
arguments=("$@")
for ((index = 0; index < ${#arguments[@]}; index++)); do
    if [ "${arguments[index]}" = --out ]; then
        out=${arguments[index + 1]:-}
    fi
done
negative=$out/negative
mkdir -p "$negative"
tile_report=build/signoff/$TILE_LEVEL/report.json
top_report=build/signoff/$TOP_LEVEL/report.json
passed=0
failed=0

# A bad input passes here only when its check fails for the reason named by the expected line.
refuse() {
    local name=$1
    local expected=$2
    shift 2
    local start=$SECONDS
    if ! "$@" > "$negative/$name.log" 2>&1 && grep -q -E "$expected" "$negative/$name.log"; then
        passed=$((passed + 1))
        echo "PASS  $name refused ($((SECONDS - start)) s)"
        grep -E "$expected" "$negative/$name.log" | head -2 | sed 's/^/      /'
    else
        failed=$((failed + 1))
        echo "FAIL  $name not refused ($((SECONDS - start)) s), see $negative/$name.log"
    fi
}

# A copy of a sign-off report with figures of its slack check moved by the given ps.
doctor() {
    python3 - "$@" <<'PYTHON'
import json
import sys

source, copy, *changes = sys.argv[1:]
report = json.load(open(source))
figures = report["checks"]["slack"]["figures"]
for change in changes:
    name, _, shift = change.partition("=")
    figures[name]["value"] = round(figures[name]["value"] + float(shift) / 1000, 6)
json.dump(report, open(copy, "w"), indent=1)
PYTHON
}

flat() {
    python3 tests/flat_timing/flat_timing.py "${arguments[@]}" --reuse "$@"
}

# the other grade's period
case $CORE_PERIOD_PS in
    903.3) other=846.2 ;;
    *) other=903.3 ;;
esac
shift_ps=$(python3 -c "print(round($other - $CORE_PERIOD_PS, 1))")

refuse level_not_set "^FLAT TIMING FAIL: TILE_LEVEL is not set" \
    env -u TILE_LEVEL python3 tests/flat_timing/flat_timing.py "${arguments[@]}" --reuse
refuse period_not_signed_off "^FLAT TIMING FAIL: CORE_PERIOD_PS is $other ps, and the tile's sign-off" \
    env CORE_PERIOD_PS=$other python3 tests/flat_timing/flat_timing.py "${arguments[@]}" --reuse

# Both reports moved to the other period, so that only the sessions' own period disagrees.
doctor "$tile_report" "$negative/tile_other_period.json" period_ns=$shift_ps || exit 1
doctor "$top_report" "$negative/top_other_period.json" period_ns=$shift_ps || exit 1
refuse sessions_at_another_period "^  func SS timed clk_core at [0-9.]+ ps, CORE_PERIOD_PS at $other ps" \
    env CORE_PERIOD_PS=$other python3 tests/flat_timing/flat_timing.py "${arguments[@]}" --reuse \
    --tile-report "$negative/tile_other_period.json" --top-report "$negative/top_other_period.json"
refuse clocks_at_another_period "^CLOCK SKEW FAIL: the session in .* timed clk_core at [0-9.]+ ps, and CORE_PERIOD_PS is $other" \
    env CORE_PERIOD_PS=$other python3 tests/flat_timing/clock_skew.py --out "$out"

# Copies of the func sessions with one hclk register's arrival at SS raised past the limit, and with
# no hclk register: clock_skew.py must judge the hclk registers and fail without them.
doctor_clocks() {
    local copy=$1 edit=$2
    rm -rf "$copy" && mkdir -p "$copy/sessions" || return 1
    cp "$out/sessions/sources.txt" "$copy/sessions/" || return 1
    for corner in SS FF; do
        mkdir -p "$copy/sessions/func_$corner" &&
            cp "$out/sessions/func_$corner/results.txt" "$out/sessions/func_$corner/arrivals.tsv" \
                "$copy/sessions/func_$corner/" || return 1
    done
    python3 - "$copy/sessions/func_SS" "$edit" <<'PYTHON'
import sys
from pathlib import Path

folder, edit = Path(sys.argv[1]), sys.argv[2]
table, results = folder / "arrivals.tsv", folder / "results.txt"
lines = table.read_text().splitlines()
rows = [index for index, line in enumerate(lines) if line.startswith("hclk\t")]
if not rows:
    sys.exit(f"{table} has no hclk row to edit")
if edit == "late":
    clock, pin, _ = lines[rows[0]].split("\t")
    lines[rows[0]] = f"{clock}\t{pin}\t650.0"
else:
    lines = [line for index, line in enumerate(lines) if index not in rows]
    results.write_text("".join(line + "\n" for line in results.read_text().splitlines()
                               if not line.startswith("registers_hclk ")))
table.write_text("".join(line + "\n" for line in lines))
PYTHON
}
doctor_clocks "$negative/hclk_late" late || exit 1
refuse hclk_register_late "^  SS: hclk insertion 650.0 ps over 600, at " \
    python3 tests/flat_timing/clock_skew.py --out "$negative/hclk_late"
doctor_clocks "$negative/hclk_missing" missing || exit 1
refuse hclk_registers_missing "^CLOCK SKEW FAIL: .*func_SS/arrivals.tsv holds no hclk register" \
    python3 tests/flat_timing/clock_skew.py --out "$negative/hclk_missing"

# Sign-off setup 57.1 ps worse at both levels (903.3 against 846.2 ps), and hold 13 ps better,
# more than twice the tolerance away from any figure that passes.
doctor "$tile_report" "$negative/tile_setup_lower.json" setup_slack_ns=-57.1 || exit 1
doctor "$top_report" "$negative/top_setup_lower.json" setup_slack_ns=-57.1 || exit 1
refuse setup_apart "^  setup at SS: flat .* ps from the worse level" \
    flat --tile-report "$negative/tile_setup_lower.json" --top-report "$negative/top_setup_lower.json"
doctor "$tile_report" "$negative/tile_hold_higher.json" hold_slack_ns=13 || exit 1
doctor "$top_report" "$negative/top_hold_higher.json" hold_slack_ns=13 || exit 1
refuse hold_apart "^  hold at FF: flat .* ps from the worse level" \
    flat --tile-report "$negative/tile_hold_higher.json" --top-report "$negative/top_hold_higher.json"

echo "flat timing refusals: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
