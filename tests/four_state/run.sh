#!/usr/bin/env bash
# Four-state Icarus run of the whole block: no output unknown after reset
set -u
cd "$(dirname "$0")/../.."
out=build/four_state
mkdir -p "$out"
iverilog -g2012 -o "$out/sim" -s rxeq_four_state_tb tests/four_state/rxeq_four_state_tb.sv tests/four_state/icg_model.v \
    rtl/common/*.sv rtl/tile/*.sv "${TOP_RTL:-rtl/top}"/*.sv || exit 1
vvp -n "$out/sim" | tee "$out/run.log" | grep -E "^FOUR-STATE" | head -20
grep -q "^FOUR-STATE PASS" "$out/run.log"
