#!/usr/bin/env bash
# The project's test command: model tests, benches and mutants at both levels and on ECO 1's
# patched RTL, the tile through global placement with its flow checks, and early sign-off of both
# levels at each speed grade
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log"
    fi
}

vectors_current() {
    python3 model/gen_cases.py || return 1
    git diff --exit-code --stat -- tests/cases || return 1

    # a vector file that the generator writes but nobody committed
    local untracked
    untracked=$(git ls-files --others --exclude-standard -- tests/cases)
    [ -z "$untracked" ] || { echo "not committed: $untracked"; return 1; }
}

# ECO 1's RTL, model and bench: the released ones with its patch
step eco1_patch make eco1-src

# benches and mutants run beside the flow
signoff run signoff/rxeq_tile.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_tile > build/ci/signoff_tile.log 2>&1 &
tile_function=$!
signoff run signoff/rxeq_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_top > build/ci/signoff_top.log 2>&1 &
top_function=$!
signoff run signoff/rxeq_top_eco1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_top_eco1 \
    > build/ci/signoff_top_eco1.log 2>&1 &
top_eco1_function=$!

step model_tests python3 -m pytest -q model/test_model.py
step vectors_current vectors_current
step bridge bash tests/bridge/run.sh
step design_tile_113g signoff run signoff/rxeq_tile_113g.toml --only lock,design -j 1 --out build/signoff/ci_tile_113g
step design_top_113g signoff run signoff/rxeq_top_113g.toml --only lock,design -j 1 --out build/signoff/ci_top_113g
step design_top_113g_eco1 signoff run signoff/rxeq_top_113g_eco1.toml --only lock,design -j 1 --out build/signoff/ci_top_113g_eco1
step sequencer bash tests/sequencer/run.sh
step four_state bash tests/four_state/run.sh
step flow_tile_global_place make ci-flow NUM_CORES=4
step early_tile signoff run signoff/rxeq_tile.toml --early build/flow/rxeq_tile/results/3_3_place_gp.odb -j 4 --out build/signoff/ci_tile_early
step early_tile_113g signoff run signoff/rxeq_tile_113g.toml --early build/flow/rxeq_tile/results/3_3_place_gp.odb -j 4 \
    --out build/signoff/ci_tile_113g_early
step flow_top_synth make top-synth NUM_CORES=4 TILE_ABSTRACT="$PWD/build/flow/rxeq_tile/views_placed"
step early_top signoff run signoff/rxeq_top.toml --early build/flow/rxeq_top/results/1_2_yosys.v -j 4 --out build/signoff/ci_top_early
step early_top_113g signoff run signoff/rxeq_top_113g.toml --early build/flow/rxeq_top/results/1_2_yosys.v -j 4 \
    --out build/signoff/ci_top_113g_early

step function_tile wait $tile_function
cat build/ci/signoff_tile.log
step function_top wait $top_function
cat build/ci/signoff_top.log
step function_top_eco1 wait $top_eco1_function
cat build/ci/signoff_top_eco1.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
