#!/bin/bash
# Drive-up in place on the routed tile (its 6_finish): resize_plan and
# resize_apply on buffers and inverters in a scratch copy, then the GDS and
# sign-off's drc and lvs on the result. The DRC deck runs on a sample of
# windows; the script lists which resized cells lie in the windows drawn.
# Usage: tests/eco_resize/run.sh WORK_FOLDER [SEED]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
seed=${2:-}
tile=$project/build/flow/rxeq_tile/results
rm -rf "$work/results" "$work/logs" "$work/signoff"
mkdir -p "$work/results"
cp "$tile"/6_finish.{odb,sdc,spef,v} "$tile"/1_2_yosys.v "$work/results/"
orfs=(make -j1 --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile"
    DESIGN_CONFIG="$project/flow/rxeq_tile/config.mk" PROJECT="$project" WORK_HOME="$work"
    RESULTS_DIR="$work/results" LOG_DIR="$work/logs" REPORTS_DIR="$work/reports" OBJECTS_DIR="$work/objects"
    NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*')
"${orfs[@]}" run RUN_SCRIPT="$here/trial.tcl" RUN_LOG_NAME_STEM=resize_trial \
    TRIAL_ODB="$work/results/6_finish.odb" TRIAL_CELLS=${TRIAL_CELLS:-600} TRIAL_APPLY=${TRIAL_APPLY:-40}
"${orfs[@]}" do-6_report do-gds
# sign-off names the layout by a path below the tile's results
final=$(python3 -c "import os,sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))" \
    "$work/results/6_final" "$(cd "$tile" && pwd -P)")
cd "$project"
status=0
signoff run signoff/rxeq_tile.toml --only drc,lvs -D final="$final" -j 4 ${seed:+--seed $seed} \
    --out "$work/signoff" || status=1
grep '^trial applied' "$work/logs/resize_trial.log" | awk '{print $3, $8, $9, $10, $11}' > "$work/applied.txt"
"$PYTHON_EXE" "$here/windows.py" "$work/signoff/drc" "$work/applied.txt" || status=1
exit $status
