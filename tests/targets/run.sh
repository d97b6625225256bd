#!/usr/bin/env bash
# Targets that sign-off does not measure, then the bad inputs that each check must refuse
set -u
cd "$(dirname "$0")/../.."
for name in TILE_LEVEL TOP_LEVEL CORE_PERIOD_PS; do
    if [ -z "${!name:-}" ]; then
        echo "TARGETS FAIL: $name is not set (make passes the grade's levels and period)"
        exit 1
    fi
done
tile_odb=${TILE_ODB:-build/flow/$TILE_LEVEL/results/6_final.odb}
top_odb=${TOP_ODB:-build/flow/$TOP_LEVEL/results/6_final.odb}
tile_netlist=${TILE_NETLIST:-build/flow/$TILE_LEVEL/results/6_final.v}
tile_spef=${TILE_SPEF:-build/flow/$TILE_LEVEL/results/6_final.spef}
out=build/targets/$TOP_LEVEL
mkdir -p "$out/negative"
passed=0
failed=0

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s)"
    fi
    grep -E "^(utilization|TILE |SLVT |RF TIMING |period |whole|rxeq_t)" "$out/$name.log" | sed 's/^/      /'
}

# A bad input passes here only when its check fails for the reason named by the expected line.
refuse() {
    local name=$1
    local expected=$2
    shift 2
    local start=$SECONDS
    if ! "$@" > "$out/negative/$name.log" 2>&1 && grep -q -E "$expected" "$out/negative/$name.log"; then
        passed=$((passed + 1))
        echo "PASS  $name refused ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name not refused ($((SECONDS - start)) s), see $out/negative/$name.log"
    fi
}

openroad_python() {
    openroad -python -exit -threads 1 "$@"
}

# targets
check tile_utilization openroad_python tests/targets/tile_utilization.py --odb "$tile_odb"
check tile_channels openroad_python tests/targets/tile_channels.py --odb "$top_odb"
check slvt_share openroad_python tests/targets/slvt_share.py --tile-odb "$tile_odb" --top-odb "$top_odb" \
    --tile-level "$TILE_LEVEL" --top-level "$TOP_LEVEL"
check rf_timing bash tests/targets/rf_timing.sh --netlist "$tile_netlist" --spef "$tile_spef" \
    --report "$out/rf_timing.rpt"

# Limits set past any sound figure: within 2 points of 48% or of 68% is outside 50% to 66%,
# every channel is wider than 4 um (drawn at 8.126), the tile has SLVT cells and no setup
# slack can exceed the period.
refuse utilization_low_target "^TILE UTILIZATION FAIL: [0-9.]+%" \
    openroad_python tests/targets/tile_utilization.py --odb "$tile_odb" --target 48
refuse utilization_high_target "^TILE UTILIZATION FAIL: [0-9.]+%" \
    openroad_python tests/targets/tile_utilization.py --odb "$tile_odb" --target 68
refuse channels_narrow_limit "^fail  u_tile_0 to u_tile_1: .* limit 4 um" \
    openroad_python tests/targets/tile_channels.py --odb "$top_odb" --limit 4
refuse channels_tile_count "^fail  16 rxeq_tile instances, 17 expected" \
    openroad_python tests/targets/tile_channels.py --odb "$top_odb" --tiles 17
refuse slvt_zero_limit "^SLVT SHARE FAIL: $TILE_LEVEL at" \
    openroad_python tests/targets/slvt_share.py --tile-odb "$tile_odb" --top-odb "$top_odb" \
    --tile-level "$TILE_LEVEL" --top-level "$TOP_LEVEL" --limit 0
refuse rf_slack_past_period "^RF TIMING SS FAIL: [1-9][0-9]* figures below 1000 ps, 0 without" \
    bash tests/targets/rf_timing.sh --netlist "$tile_netlist" --spef "$tile_spef" \
    --min-slack 1000 --report "$out/negative/rf_slack_past_period.rpt"

# The register-file report must be timed at the grade's period: a copy of the tile SDC with the
# other grade's period written in, and a run without any period
case $CORE_PERIOD_PS in
    903.3) other=846.2 ;;
    *) other=903.3 ;;
esac
sed "s/^set func_period .*/set func_period $other/" constraints/rxeq_tile.sdc > "$out/negative/other_period.sdc"
refuse rf_other_period "^RF TIMING SS FAIL: clk_core at $other ps, and CORE_PERIOD_PS is $CORE_PERIOD_PS" \
    bash tests/targets/rf_timing.sh --netlist "$tile_netlist" --spef "$tile_spef" \
    --sdc "$out/negative/other_period.sdc" --report "$out/negative/rf_other_period.rpt"
refuse rf_no_period "^RF TIMING FAIL: CORE_PERIOD_PS is not set" \
    env -u CORE_PERIOD_PS bash tests/targets/rf_timing.sh --netlist "$tile_netlist" --spef "$tile_spef" \
    --report "$out/negative/rf_no_period.rpt"

# Doctored inputs: the tile database given as the top, no parasitics, a SPEF cut after its
# first net, and a netlist whose counter flops have lost their hierarchical names
refuse slvt_no_tiles "^SLVT SHARE FAIL: .*no rxeq_tile" \
    openroad_python tests/targets/slvt_share.py --tile-odb "$tile_odb" --top-odb "$tile_odb"
refuse rf_no_parasitics "^RF TIMING SS FAIL: no parasitics" \
    bash tests/targets/rf_timing.sh --netlist "$tile_netlist" --spef "$out/negative/missing.spef" \
    --report "$out/negative/rf_no_parasitics.rpt"
awk '/^\*D_NET/ { nets++ } nets <= 1 { print }' "$tile_spef" > "$out/negative/one_net.spef" 2> /dev/null
refuse rf_spef_cut_short "^RF TIMING SS FAIL: [0-9]+ drivers without parasitics" \
    bash tests/targets/rf_timing.sh --netlist "$tile_netlist" --spef "$out/negative/one_net.spef" \
    --report "$out/negative/rf_spef_cut_short.rpt"
sed 's#u_level_rf/counter\[#u_level_rf/renamed[#g' "$tile_netlist" > "$out/negative/renamed_counters.v" 2> /dev/null
refuse rf_no_counters "increment +counter +counter +no path" \
    bash tests/targets/rf_timing.sh --netlist "$out/negative/renamed_counters.v" --spef "$tile_spef" \
    --report "$out/negative/rf_no_counters.rpt"

echo "targets: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
