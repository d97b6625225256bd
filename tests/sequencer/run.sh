#!/usr/bin/env bash
# Sequencer alone: turn changes of both loops, and LMS turns that outlast the 16-bit visit count
set -u
cd "$(dirname "$0")/../.."
rtl="${SEQUENCER:-rtl/top/rxeq_sequencer.sv}"
out="build/sequencer/$(basename "$rtl" .sv)"
mkdir -p "$out"

# Icarus needs about two minutes for one turn of 65,600 visits, Verilator a few seconds.
verilator --binary --timing --threads 1 --build-jobs 2 -O3 --top-module rxeq_sequencer_tb \
    -Mdir "$out/obj" -o sim tests/sequencer/rxeq_sequencer_tb.sv "$rtl" > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    exit 1
}

passed=0
failed=0
run() {
    local name=$1
    shift
    timeout 120 "$out/obj/sim" "$@" > "$out/$name.log" 2>&1
    if grep -q "^SEQUENCER PASS" "$out/$name.log" && ! grep -q "^FAIL" "$out/$name.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name ($*)"
        grep -E "^(FAIL|SEQUENCER)" "$out/$name.log" | head -5
    fi
}

# Both loops enabled
run both_1_3 +both +passes=1 +lms_visits=3 +visits=105
run both_2_5 +both +passes=2 +lms_visits=5 +visits=212

# LMS alone, then thr_run set after the turn has outlasted LMS_VISITS
run lms_20_after_30 +lms_visits=20 +thr_after=30 +thr_offset=49
run lms_65535_after_65540 +lms_visits=65535 +thr_after=65540 +thr_offset=49
run lms_65535_after_65545 +lms_visits=65535 +thr_after=65545 +thr_offset=0
run lms_65535_after_65551 +lms_visits=65535 +thr_after=65551 +thr_offset=25
run lms_65535_after_65560 +lms_visits=65535 +thr_after=65560 +thr_offset=10
run lms_65535_after_65600 +lms_visits=65535 +thr_after=65600 +thr_offset=25
run lms_65530_after_65545 +lms_visits=65530 +thr_after=65545 +thr_offset=49
run lms_1000_after_65541 +lms_visits=1000 +thr_after=65541 +thr_offset=0

echo "sequencer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
