#!/usr/bin/env bash
# Bridge and AHB slave against every clock phase, with the real synchroniser and with one
# that resolves a change one edge late at random, at the clk_core period of each speed grade
set -u
cd "$(dirname "$0")/../.."
out=build/bridge
mkdir -p "$out"
rtl="${BRIDGE:-rtl/top/rxeq_cdc_bridge.sv} rtl/top/rxeq_ahb_slave.sv"
iverilog -g2012 -o "$out/fixed" tests/bridge/rxeq_bridge_tb.sv rtl/common/rxeq_sync.sv $rtl || exit 1
iverilog -g2012 -o "$out/random" tests/bridge/rxeq_bridge_tb.sv tests/bridge/rxeq_sync_random.sv $rtl || exit 1

# clk_core in ns at 106.25 and 113.4375 GBd, against hclk at 2.5 ns
periods="${CORE_PERIODS_NS:-0.9033 0.8462}"

passed=0
failed=0

# A run passes when it says so at the period it was given, measured from its own clock.
judge() {
    local log=$1
    local period=$2
    grep -q "^BRIDGE PASS .* core_period_ns=$period\$" "$log" && ! grep -q "^BRIDGE FAIL\|^FAIL" "$log"
}

record() {
    if judge "$1" "$2"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $3 at $2 ns"
        grep -E "^(FAIL|BRIDGE)" "$1" | head -5
    fi
}

for period in $periods; do
    mkdir -p "$out/$period"
    for phase in 0 1 2 3 4 5 6 7 8 9; do
        log=$out/$period/fixed_$phase.log
        vvp -n "$out/fixed" +core_period_ns=$period +phase=$phase > "$log" 2>&1
        record "$log" $period "phase $phase"
        log=$out/$period/early_$phase.log
        vvp -n "$out/fixed" +core_period_ns=$period +phase=$phase +early_host > "$log" 2>&1
        record "$log" $period "phase $phase, hclk reset released first"
        for seed in 1 2 3 4 5; do
            log=$out/$period/random_${phase}_$seed.log
            vvp -n "$out/random" +core_period_ns=$period +phase=$phase +seed=$seed > "$log" 2>&1
            record "$log" $period "phase $phase, random synchroniser seed $seed"
        done
    done
done

# A run at another period, or one without a period, must not pass as a run at the period asked.
first=${periods%% *}
for period in $periods; do
    if [ "$period" != "$first" ]; then
        if judge "$out/$period/fixed_0.log" "$first"; then
            failed=$((failed + 1))
            echo "failed: a run at $period ns passed as one at $first ns"
        else
            passed=$((passed + 1))
        fi
    fi
done
vvp -n "$out/fixed" +phase=0 > "$out/no_period.log" 2>&1
if judge "$out/no_period.log" "$first" || ! grep -q "^BRIDGE FAIL no +core_period_ns" "$out/no_period.log"; then
    failed=$((failed + 1))
    echo "failed: a run without +core_period_ns was not refused"
else
    passed=$((passed + 1))
fi

echo "bridge: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
