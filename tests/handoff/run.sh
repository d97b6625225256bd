#!/usr/bin/env bash
# Read-back of the hand-off views of both levels, then the bad inputs that each check must refuse
set -u
cd "$(dirname "$0")/../.."
handoff=${HANDOFF:-build/handoff}
out=${HANDOFF_CHECK_OUT:-build/handoff_check}
jobs=${HANDOFF_JOBS:-2}
tolerance=${HANDOFF_TOLERANCE:-5}
python_klayout=${PYTHON_EXE:-python3}
# Sign-off reports are optional, and each must come from the routed database named beside it.
TILE_ODB=${TILE_ODB:-build/flow/rxeq_tile/results/6_final.odb}
TOP_ODB=${TOP_ODB:-build/flow/rxeq_top/results/6_final.odb}
rm -rf "$out"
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
    grep -E "^(rxeq_t|group|input|output|sign-off|exempt|kit cells|HANDOFF FAIL|PORT TIMING .* FAIL|GDS CHECK FAIL|PIN ORDER FAIL|missing|RF TIMING)" \
        "$out/$name.log" | sed 's/^/      /'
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

supply_layer() {
    case $1 in
        rxeq_tile) echo M5 ;;
        rxeq_top) echo M9 ;;
    esac
}

# view_session LEVEL CORNER LEF LATE_LIBERTY EARLY_LIBERTY SDC OUTPUT
view_session() {
    HANDOFF_LEVEL=$1 HANDOFF_CORNER=$2 HANDOFF_SUPPLY_LAYER=$(supply_layer "$1") HANDOFF_LEF=$3 \
        HANDOFF_LIB=$4 HANDOFF_LIB_EARLY=$5 HANDOFF_SDC=$6 HANDOFF_OUT=$7 \
        openroad -no_splash -exit -threads 1 tests/handoff/view_session.tcl
}

# netlist_session LEVEL CORNER NETLIST SPEF OUTPUT
# The top's tiles are read as the tile's hand-off LEF and its late and early Liberty.
netlist_session() {
    local views=""
    if [ "$1" = rxeq_top ]; then
        views="$handoff/rxeq_tile/rxeq_tile.lef $handoff/rxeq_tile/rxeq_tile_$2.lib $handoff/rxeq_tile/rxeq_tile_$2_early.lib"
    fi
    HANDOFF_LEVEL=$1 HANDOFF_CORNER=$2 HANDOFF_BLOCK_VIEWS=$views HANDOFF_NETLIST=$3 HANDOFF_SPEF=$4 \
        HANDOFF_CONSTRAINTS=constraints/$1.sdc HANDOFF_OUT=$5 \
        openroad -no_splash -exit -threads 1 tests/handoff/netlist_session.tcl
}

# the sessions of one level and corner, each with its exit status beside its output
sessions() {
    local level=$1 corner=$2
    local dir=$handoff/$level
    local stem=$out/sessions/${level}_$corner
    view_session "$level" "$corner" "$dir/$level.lef" "$dir/${level}_$corner.lib" "$dir/${level}_${corner}_early.lib" \
        "$dir/${level}_func.sdc" "${stem}_view.txt" > "${stem}_view.log" 2>&1
    echo $? > "${stem}_view.status"
    netlist_session "$level" "$corner" "$dir/$level.v" "$dir/$level.spef" "${stem}_netlist.txt" \
        > "${stem}_netlist.log" 2>&1
    echo $? > "${stem}_netlist.status"
}

# rst_core_n is bounded to its synchroniser by set_max_delay -ignore_clock_latency, while the view
# can only carry a setup check against the clock pin, so the two figures measure different things.
# The bound itself is handed over in the SDC.
exempt_rxeq_tile=""
exempt_rxeq_top="--exempt rst_core_n"

# port_timing LEVEL CORNER [SIGNOFF_REPORT ROUTED_DATABASE]
port_timing() {
    local stem=$out/sessions/${1}_$2
    local exempt=exempt_$1
    local session
    for session in view netlist; do
        if [ "$(cat "${stem}_$session.status" 2> /dev/null)" != 0 ]; then
            grep -h -E "^(HANDOFF FAIL|Error|\[ERROR)" "${stem}_$session.log" | head -3
            echo "HANDOFF FAIL: the $session session of $1 $2 stopped, see ${stem}_$session.log"
            return 1
        fi
    done
    python3 tests/handoff/port_timing.py --level "$1" --corner "$2" --view "${stem}_view.txt" \
        --netlist "${stem}_netlist.txt" --tolerance "$tolerance" ${3:+--signoff "$3" --database "$4"} ${!exempt}
}

# Every view is there and not empty.
views_present() {
    local level=$1 dir=$handoff/$1 missing=0 file
    shift
    for file in $level.gds $level.lef ${level}_slow.lib ${level}_fast.lib ${level}_typical.lib ${level}_slow_early.lib \
        ${level}_fast_early.lib ${level}_typical_early.lib $level.v $level.spef ${level}_func.sdc ${level}_shift.sdc \
        $level.pins "$@"; do
        if [ ! -s "$dir/$file" ]; then
            echo "missing or empty: $dir/$file"
            missing=1
        fi
    done
    [ $missing = 0 ]
}

rf_report() {
    grep -E "^RF TIMING (SS|FF) (PASS|FAIL)" "$1" && grep -q -E "^RF TIMING PASS$" "$1"
}

# OpenROAD sessions, a few at a time
mkdir -p "$out/sessions"
for level in rxeq_tile rxeq_top; do
    for corner in slow fast typical; do
        while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
            sleep 1
        done
        sessions $level $corner &
    done
done
wait

check tile_views_present views_present rxeq_tile rxeq_tile_register_file_timing.rpt
check top_views_present views_present rxeq_top
check tile_register_file_report rf_report "$handoff/rxeq_tile/rxeq_tile_register_file_timing.rpt"
for corner in slow fast typical; do
    check tile_port_timing_$corner port_timing rxeq_tile $corner ${TILE_SIGNOFF_REPORT:+"$TILE_SIGNOFF_REPORT" "$TILE_ODB"}
done
for corner in slow fast typical; do
    check top_port_timing_$corner port_timing rxeq_top $corner ${TOP_SIGNOFF_REPORT:+"$TOP_SIGNOFF_REPORT" "$TOP_ODB"}
done
check tile_gds "$python_klayout" tests/handoff/gds_check.py --gds "$handoff/rxeq_tile/rxeq_tile.gds" --top rxeq_tile \
    --lef "$handoff/rxeq_tile/rxeq_tile.lef"
check top_gds "$python_klayout" tests/handoff/gds_check.py --gds "$handoff/rxeq_top/rxeq_top.gds" --top rxeq_top \
    --lef "$handoff/rxeq_top/rxeq_top.lef" --block rxeq_tile --block-lef "$handoff/rxeq_tile/rxeq_tile.lef" \
    --block-count 16 --block-gds "$handoff/rxeq_tile/rxeq_tile.gds"
check tile_pin_order python3 tests/handoff/pin_order_check.py --pins "$handoff/rxeq_tile/rxeq_tile.pins" \
    --lef "$handoff/rxeq_tile/rxeq_tile.lef" --macro rxeq_tile
check top_pin_order python3 tests/handoff/pin_order_check.py --pins "$handoff/rxeq_top/rxeq_top.pins" \
    --lef "$handoff/rxeq_top/rxeq_top.lef" --macro rxeq_top

# Bad copies of the tile's views: a LEF cut halfway, the fast views in place of the slow ones,
# the early and the late view swapped, a netlist with one port renamed, a GDS with an empty cell,
# a GDS with a layer outside the kit and a pin order with two pins swapped
bad=$out/negative
tile=$handoff/rxeq_tile
python3 tests/handoff/break_views.py truncated-lef "$tile/rxeq_tile.lef" "$bad/truncated.lef"
refuse lef_truncated "ODB-0292\] LEF data from .*truncated.lef is discarded due to errors" \
    view_session rxeq_tile slow "$bad/truncated.lef" "$tile/rxeq_tile_slow.lib" "$tile/rxeq_tile_slow_early.lib" \
    "$tile/rxeq_tile_func.sdc" "$bad/truncated_view.txt"

view_session rxeq_tile slow "$tile/rxeq_tile.lef" "$tile/rxeq_tile_fast.lib" "$tile/rxeq_tile_fast_early.lib" \
    "$tile/rxeq_tile_func.sdc" "$bad/fast_as_slow_view.txt" > "$bad/fast_as_slow_view.log" 2>&1
refuse liberty_of_another_corner "^PORT TIMING rxeq_tile slow FAIL: .*port slacks differ by more than" \
    python3 tests/handoff/port_timing.py --level rxeq_tile --corner slow --view "$bad/fast_as_slow_view.txt" \
    --netlist "$out/sessions/rxeq_tile_slow_netlist.txt" --tolerance "$tolerance"

view_session rxeq_tile slow "$tile/rxeq_tile.lef" "$tile/rxeq_tile_slow_early.lib" "$tile/rxeq_tile_slow.lib" \
    "$tile/rxeq_tile_func.sdc" "$bad/early_as_late_view.txt" > "$bad/early_as_late_view.log" 2>&1
refuse early_and_late_swapped "^PORT TIMING rxeq_tile slow FAIL: .*port slacks differ by more than" \
    python3 tests/handoff/port_timing.py --level rxeq_tile --corner slow --view "$bad/early_as_late_view.txt" \
    --netlist "$out/sessions/rxeq_tile_slow_netlist.txt" --tolerance "$tolerance"

sed -E 's/\<acc_req_valid\>/acc_req_ready/g' "$tile/rxeq_tile.v" > "$bad/renamed_port.v"
netlist_session rxeq_tile slow "$bad/renamed_port.v" "$tile/rxeq_tile.spef" "$bad/renamed_port_netlist.txt" \
    > "$bad/renamed_port_netlist.log" 2>&1
refuse netlist_port_renamed "^PORT TIMING rxeq_tile slow FAIL: 1 LEF pins missing from the netlist \(acc_req_valid\)" \
    python3 tests/handoff/port_timing.py --level rxeq_tile --corner slow \
    --view "$out/sessions/rxeq_tile_slow_view.txt" --netlist "$bad/renamed_port_netlist.txt" --tolerance "$tolerance"

"$python_klayout" tests/handoff/break_views.py empty-cell-gds "$tile/rxeq_tile.gds" "$bad/empty_cell.gds"
refuse gds_empty_cell "^GDS CHECK FAIL: 1 empty cells \(handoff_empty\)" \
    "$python_klayout" tests/handoff/gds_check.py --gds "$bad/empty_cell.gds" --top rxeq_tile --lef "$tile/rxeq_tile.lef"
"$python_klayout" tests/handoff/break_views.py foreign-layer-gds "$tile/rxeq_tile.gds" "$bad/foreign_layer.gds"
refuse gds_foreign_layer "^GDS CHECK FAIL: layers outside the kit: 200/0" \
    "$python_klayout" tests/handoff/gds_check.py --gds "$bad/foreign_layer.gds" --top rxeq_tile --lef "$tile/rxeq_tile.lef"

python3 tests/handoff/break_views.py swapped-pins "$tile/rxeq_tile.pins" "$bad/swapped.pins"
refuse pin_order_swapped "^PIN ORDER FAIL: 2 pins not where the LEF has them" \
    python3 tests/handoff/pin_order_check.py --pins "$bad/swapped.pins" --lef "$tile/rxeq_tile.lef" --macro rxeq_tile

echo "handoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
