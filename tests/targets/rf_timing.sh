#!/usr/bin/env bash
# Register-file timing report of the tile at SS and FF
set -u
cd "$(dirname "$0")/../.."
if [ -z "${CORE_PERIOD_PS:-}" ]; then
    echo "RF TIMING FAIL: CORE_PERIOD_PS is not set (the clk_core period in ps of the tile's level)"
    exit 1
fi
level=${TILE_LEVEL:-}
netlist=
spef=
sdc=constraints/rxeq_tile.sdc
report=
min_slack=0
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2 ;;
        --spef) spef=$2 ;;
        --sdc) sdc=$2 ;;
        --report) report=$2 ;;
        --min-slack) min_slack=$2 ;;
        *) echo "usage: $0 [--netlist FILE] [--spef FILE] [--sdc FILE] [--report FILE] [--min-slack PS]"; exit 2 ;;
    esac
    shift 2
done
if [ -z "$level" ] && [ -z "$netlist$spef" ]; then
    echo "RF TIMING FAIL: TILE_LEVEL is not set, and no --netlist and --spef are given"
    exit 1
fi
netlist=${netlist:-build/flow/$level/results/6_final.v}
spef=${spef:-build/flow/$level/results/6_final.spef}
report=${report:-build/targets/${level:-rxeq_tile}/rf_timing.rpt}
work=${report%.rpt}
mkdir -p "$work"

# one session a corner, so each sees only its own libraries
for corner in SS FF; do
    RF_CORNER=$corner RF_NETLIST=$netlist RF_SPEF=$spef RF_SDC=$sdc RF_MIN_SLACK=$min_slack \
        sta -no_splash -exit tests/targets/rf_timing.tcl > "$work/$corner.log" 2>&1 &
done
wait

# report
{
    echo "rxeq_level_rf timing in rxeq_tile, mode func, propagated clocks, 5% OCV"
    echo "netlist     $netlist"
    echo "parasitics  $spef"
    echo "constraints $sdc, CORE_PERIOD_PS $CORE_PERIOD_PS"
    grep -h -E "^period " "$work/SS.log" "$work/FF.log"
    echo "corners     SS 0.63 V 100 C, FF 0.77 V 0 C (ASAP7 NLDM, LVT RVT SLVT)"
    echo "slack in ps, failing below $min_slack ps"
    echo
    echo "increment   each counter reads itself and adds the hits of the S1 bins in one cycle"
    echo "read        each sample register (S2) takes the level that its S1 bin selects"
    echo
    printf "%-6s %-10s %-8s %-8s %9s %9s  %s\n" corner path from to setup hold "worst setup path"
    for corner in SS FF; do
        grep -E "^$corner " "$work/$corner.log"
    done
    echo
    grep -h -E "^registers " "$work/SS.log"
    grep -h -E "^annotation " "$work/SS.log" "$work/FF.log"
    echo
    for corner in SS FF; do
        grep -E "^RF TIMING $corner (PASS|FAIL)" "$work/$corner.log" || echo "RF TIMING $corner FAIL: the session stopped early, see $work/$corner.log"
    done
} > "$report"

if grep -q -E "^RF TIMING (SS|FF) FAIL" "$report"; then
    verdict=FAIL
else
    verdict=PASS
fi
echo "RF TIMING $verdict" >> "$report"
cat "$report"
[ $verdict = PASS ]
