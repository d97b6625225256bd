#!/usr/bin/env bash
# Scan shift of both levels, then two broken tile copies that must fail
set -u
cd "$(dirname "$0")/../.."
for name in TILE_LEVEL TOP_LEVEL; do
    if [ -z "${!name:-}" ]; then
        echo "SCAN-SHIFT FAIL: $name is not set (make passes the grade's levels)"
        exit 1
    fi
done
tile_netlist=${1:-build/flow/$TILE_LEVEL/results/6_final.v}
top_netlist=${2:-build/flow/$TOP_LEVEL/results/6_final.v}
out=build/scan_shift/$TOP_LEVEL
mkdir -p "$out"
passed=0
failed=0

record() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# good netlists
python3 tests/scan_shift/scan_shift.py --level rxeq_tile --tile-netlist "$tile_netlist" --out "$out/rxeq_tile"
record $?

# The whole block takes about 25 minutes in Icarus, so the top simulates only the cells that
# the shift path depends on. Both ways give the same shift trace.
python3 tests/scan_shift/scan_shift.py --level rxeq_top --tile-netlist "$tile_netlist" --top-netlist "$top_netlist" \
    --cone --out "$out/rxeq_top"
record $?

# A broken copy passes this step only if its run fails with a chain failure matching the pattern.
expect_failure() {
    local name=$1
    local pin=$2
    local pattern=$3
    shift 3
    mkdir -p "$out/$name"
    local message
    message=$(python3 tests/scan_shift/break_chain.py "$tile_netlist" "$out/$name/rxeq_tile.v" --pin "$pin")
    local status=$?
    echo "$message"
    [ "$status" -eq 0 ] || return 1
    local cell=${message#*of }
    cell=${cell% tied low*}
    pattern=${pattern//CELL/$cell}
    if python3 tests/scan_shift/scan_shift.py --level rxeq_tile --tile-netlist "$out/$name/rxeq_tile.v" \
        --out "$out/$name" "$@" > "$out/$name/run.log" 2>&1; then
        cat "$out/$name/run.log"
        echo "SCAN-SHIFT FAIL $name: the broken copy passed"
        return 1
    fi
    grep -E "^ *[0-9]+ .* FAIL " "$out/$name/run.log"
    if ! grep -E "^ *[0-9]+ .* FAIL " "$out/$name/run.log" | grep -qF -- "$pattern"; then
        cat "$out/$name/run.log"
        echo "SCAN-SHIFT FAIL $name: no chain failed with '$pattern'"
        return 1
    fi
    echo "SCAN-SHIFT PASS $name: the broken copy failed as expected"
}

# negative cases: a flop's SI tied low, and a clock gate's test enable tied low
expect_failure broken_scan_in flop-si "SI of CELL is driven by constant 0"
record $?
expect_failure broken_clock_gate clock-gate-se "after the flush" --cone
record $?

echo "scan shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
