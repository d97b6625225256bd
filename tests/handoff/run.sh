#!/usr/bin/env bash
# Read-back of the hand-off views of both levels, then the bad inputs that each check must refuse
set -u
cd "$(dirname "$0")/../.."
for name in TILE_LEVEL TOP_LEVEL CORE_PERIOD_PS; do
    if [ -z "${!name:-}" ]; then
        echo "HANDOFF FAIL: $name is not set (make handoff-check sets the levels of GRADE and their period)"
        exit 1
    fi
done
handoff=${HANDOFF:-build/handoff}
out=${HANDOFF_CHECK_OUT:-build/handoff_check/$TOP_LEVEL}
jobs=${HANDOFF_JOBS:-2}
tolerance=${HANDOFF_TOLERANCE:-5}
python_klayout=${PYTHON_EXE:-python3}
# Sign-off reports are optional, and each must come from the routed database named beside it.
TILE_ODB=${TILE_ODB:-build/flow/$TILE_LEVEL/results/6_final.odb}
TOP_ODB=${TOP_ODB:-build/flow/$TOP_LEVEL/results/6_final.odb}
rm -rf "$out"
mkdir -p "$out/negative"

# Views are named after the cell, which is the same at both grades. Release 1.0's views are the
# ones that a grade's outline and pins must equal.
cell_of() {
    case $1 in
        rxeq_tile*) echo rxeq_tile ;;
        rxeq_top*) echo rxeq_top ;;
    esac
}
release=${HANDOFF_RELEASE:-$handoff}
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
    grep -E "^(rxeq_t|group|input|output|sign-off|bound|kit cells|HANDOFF FAIL|PORT TIMING .* FAIL|GDS CHECK FAIL|PIN ORDER FAIL|LEF MATCH|REWRITE|missing|RF TIMING|period)" \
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

# rst_core_n's only bound, one core period to its synchroniser, ignores clock latency, and a view
# can carry no more than a setup check against the clock pin. Both sessions therefore time it as
# a clk_core input without the bound, which is what the view's check stands for, and the netlist
# session reports the bound's own slack beside it.
bound_inputs() {
    case $1 in
        rxeq_top) echo rst_core_n ;;
    esac
}

# view_session CELL CORNER LEF LATE_LIBERTY EARLY_LIBERTY SDC OUTPUT
view_session() {
    HANDOFF_LEVEL=$1 HANDOFF_CORNER=$2 HANDOFF_SUPPLY_LAYER=$(supply_layer "$1") HANDOFF_LEF=$3 \
        HANDOFF_LIB=$4 HANDOFF_LIB_EARLY=$5 HANDOFF_SDC=$6 HANDOFF_OUT=$7 HANDOFF_BOUND_INPUTS=$(bound_inputs "$1") \
        openroad -no_splash -exit -threads 1 tests/handoff/view_session.tcl
}

# netlist_session CELL CORNER NETLIST SPEF OUTPUT
# The top's tiles are read as the tile's hand-off LEF and its late and early Liberty, of the
# same grade.
netlist_session() {
    local views="" tile=$handoff/$TILE_LEVEL
    if [ "$1" = rxeq_top ]; then
        views="$tile/rxeq_tile.lef $tile/rxeq_tile_$2.lib $tile/rxeq_tile_$2_early.lib"
    fi
    HANDOFF_LEVEL=$1 HANDOFF_CORNER=$2 HANDOFF_BLOCK_VIEWS=$views HANDOFF_NETLIST=$3 HANDOFF_SPEF=$4 \
        HANDOFF_CONSTRAINTS=constraints/$1.sdc HANDOFF_OUT=$5 HANDOFF_BOUND_INPUTS=$(bound_inputs "$1") \
        openroad -no_splash -exit -threads 1 tests/handoff/netlist_session.tcl
}

# the sessions of one level and corner, each with its exit status beside its output
sessions() {
    local level=$1 corner=$2
    local cell dir=$handoff/$1
    cell=$(cell_of "$level")
    local stem=$out/sessions/${level}_$corner
    view_session "$cell" "$corner" "$dir/$cell.lef" "$dir/${cell}_$corner.lib" "$dir/${cell}_${corner}_early.lib" \
        "$dir/${cell}_func.sdc" "${stem}_view.txt" > "${stem}_view.log" 2>&1
    echo $? > "${stem}_view.status"
    netlist_session "$cell" "$corner" "$dir/$cell.v" "$dir/$cell.spef" "${stem}_netlist.txt" \
        > "${stem}_netlist.log" 2>&1
    echo $? > "${stem}_netlist.status"
}

# port_timing LEVEL CORNER [SIGNOFF_REPORT ROUTED_DATABASE]
port_timing() {
    local stem=$out/sessions/${1}_$2
    local session name bound=()
    for session in view netlist; do
        if [ "$(cat "${stem}_$session.status" 2> /dev/null)" != 0 ]; then
            grep -h -E "^(HANDOFF FAIL|Error|\[ERROR)" "${stem}_$session.log" | head -3
            echo "HANDOFF FAIL: the $session session of $1 $2 stopped, see ${stem}_$session.log"
            return 1
        fi
    done
    for name in $(bound_inputs "$(cell_of "$1")"); do
        bound+=(--bound "$name")
    done
    python3 tests/handoff/port_timing.py --level "$1" --corner "$2" --view "${stem}_view.txt" \
        --netlist "${stem}_netlist.txt" --tolerance "$tolerance" ${3:+--signoff "$3" --database "$4"} "${bound[@]}"
}

# Every view is there and not empty.
views_present() {
    local cell dir=$handoff/$1 missing=0 file
    cell=$(cell_of "$1")
    shift
    for file in $cell.gds $cell.lef ${cell}_slow.lib ${cell}_fast.lib ${cell}_typical.lib ${cell}_slow_early.lib \
        ${cell}_fast_early.lib ${cell}_typical_early.lib $cell.v $cell.spef ${cell}_func.sdc ${cell}_shift.sdc \
        $cell.pins "$@"; do
        if [ ! -s "$dir/$file" ]; then
            echo "missing or empty: $dir/$file"
            missing=1
        fi
    done
    [ $missing = 0 ]
}

# The report's verdict, and clk_core at the grade's period in both of its sessions
rf_report() {
    local report=$1 corner period status=0
    grep -E "^RF TIMING (SS|FF) (PASS|FAIL)" "$report" || status=1
    for corner in SS FF; do
        period=$(sed -n -E "s/^period $corner: clk_core at ([0-9.]+) ps$/\1/p" "$report")
        echo "period $corner: ${period:-none} ps in the report, $CORE_PERIOD_PS ps for the grade"
        if [ -z "$period" ] || ! python3 -c "import sys; sys.exit(abs($period - $CORE_PERIOD_PS) > 0.05)"; then
            echo "RF TIMING FAIL: the $corner session did not time clk_core at $CORE_PERIOD_PS ps"
            status=1
        fi
    done
    grep -q -E "^RF TIMING PASS$" "$report" || status=1
    return $status
}

# The top's fast views written a second time equal the handed-over ones byte for byte.
# rewritten LEVEL FOLDER
rewritten() {
    local cell file status=0
    cell=$(cell_of "$1")
    if [ -z "$2" ]; then
        echo "REWRITE FAIL: HANDOFF_REWRITE names no folder of the top's fast views written a second time"
        return 1
    fi
    for file in ${cell}_fast.lib ${cell}_fast_early.lib; do
        if [ ! -s "$2/$file" ]; then
            echo "REWRITE FAIL: no second $file in $2, see the writer's log there"
            status=1
        elif cmp "$handoff/$1/$file" "$2/$file"; then
            echo "REWRITE: $file written again, the same to the byte ($(wc -c < "$2/$file") bytes)"
        else
            echo "REWRITE FAIL: $file written again differs from $handoff/$1/$file"
            status=1
        fi
    done
    return $status
}

# A grade's LEF abstract and pin order against release 1.0's
# lef_match LEVEL [LEF PINS]
lef_match() {
    local cell
    cell=$(cell_of "$1")
    python3 tests/handoff/lef_match.py --macro "$cell" --level "$1" --lef "${2:-$handoff/$1/$cell.lef}" \
        --pins "${3:-$handoff/$1/$cell.pins}" --release-lef "$release/$cell/$cell.lef" --release-pins "$release/$cell/$cell.pins"
}

# OpenROAD sessions, a few at a time
mkdir -p "$out/sessions"
for level in "$TILE_LEVEL" "$TOP_LEVEL"; do
    for corner in slow fast typical; do
        while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
            sleep 1
        done
        sessions $level $corner &
    done
done
wait

tile=$handoff/$TILE_LEVEL
top=$handoff/$TOP_LEVEL
check tile_views_present views_present "$TILE_LEVEL" rxeq_tile_register_file_timing.rpt
check top_views_present views_present "$TOP_LEVEL"
check tile_register_file_report rf_report "$tile/rxeq_tile_register_file_timing.rpt"
for corner in slow fast typical; do
    check tile_port_timing_$corner port_timing "$TILE_LEVEL" $corner ${TILE_SIGNOFF_REPORT:+"$TILE_SIGNOFF_REPORT" "$TILE_ODB"}
done
for corner in slow fast typical; do
    check top_port_timing_$corner port_timing "$TOP_LEVEL" $corner ${TOP_SIGNOFF_REPORT:+"$TOP_SIGNOFF_REPORT" "$TOP_ODB"}
done
check top_liberty_rewritten rewritten "$TOP_LEVEL" "${HANDOFF_REWRITE:-}"
check tile_gds "$python_klayout" tests/handoff/gds_check.py --gds "$tile/rxeq_tile.gds" --top rxeq_tile \
    --lef "$tile/rxeq_tile.lef"
check top_gds "$python_klayout" tests/handoff/gds_check.py --gds "$top/rxeq_top.gds" --top rxeq_top \
    --lef "$top/rxeq_top.lef" --block rxeq_tile --block-lef "$tile/rxeq_tile.lef" \
    --block-count 16 --block-gds "$tile/rxeq_tile.gds"
check tile_pin_order python3 tests/handoff/pin_order_check.py --pins "$tile/rxeq_tile.pins" \
    --lef "$tile/rxeq_tile.lef" --macro rxeq_tile
check top_pin_order python3 tests/handoff/pin_order_check.py --pins "$top/rxeq_top.pins" \
    --lef "$top/rxeq_top.lef" --macro rxeq_top
if [ "$TILE_LEVEL" != rxeq_tile ]; then
    check tile_lef_as_release lef_match "$TILE_LEVEL"
fi
if [ "$TOP_LEVEL" != rxeq_top ]; then
    check top_lef_as_release lef_match "$TOP_LEVEL"
fi

# Bad copies of the tile's views: a LEF cut halfway, the fast views in place of the slow ones,
# the early and the late view swapped, a netlist with one port renamed, a GDS with an empty cell,
# a GDS with a layer outside the kit, a pin order with two pins swapped, a register-file report
# of another period and a LEF with one pin moved. The top's fast view with scan_en's two clocks
# in the other order must not pass for the same file.
bad=$out/negative
python3 tests/handoff/break_views.py truncated-lef "$tile/rxeq_tile.lef" "$bad/truncated.lef"
refuse lef_truncated "ODB-0292\] LEF data from .*truncated.lef is discarded due to errors" \
    view_session rxeq_tile slow "$bad/truncated.lef" "$tile/rxeq_tile_slow.lib" "$tile/rxeq_tile_slow_early.lib" \
    "$tile/rxeq_tile_func.sdc" "$bad/truncated_view.txt"

view_session rxeq_tile slow "$tile/rxeq_tile.lef" "$tile/rxeq_tile_fast.lib" "$tile/rxeq_tile_fast_early.lib" \
    "$tile/rxeq_tile_func.sdc" "$bad/fast_as_slow_view.txt" > "$bad/fast_as_slow_view.log" 2>&1
refuse liberty_of_another_corner "^PORT TIMING $TILE_LEVEL slow FAIL: .*port slacks differ by more than" \
    python3 tests/handoff/port_timing.py --level "$TILE_LEVEL" --corner slow --view "$bad/fast_as_slow_view.txt" \
    --netlist "$out/sessions/${TILE_LEVEL}_slow_netlist.txt" --tolerance "$tolerance"

view_session rxeq_tile slow "$tile/rxeq_tile.lef" "$tile/rxeq_tile_slow_early.lib" "$tile/rxeq_tile_slow.lib" \
    "$tile/rxeq_tile_func.sdc" "$bad/early_as_late_view.txt" > "$bad/early_as_late_view.log" 2>&1
refuse early_and_late_swapped "^PORT TIMING $TILE_LEVEL slow FAIL: .*port slacks differ by more than" \
    python3 tests/handoff/port_timing.py --level "$TILE_LEVEL" --corner slow --view "$bad/early_as_late_view.txt" \
    --netlist "$out/sessions/${TILE_LEVEL}_slow_netlist.txt" --tolerance "$tolerance"

sed -E 's/\<acc_req_valid\>/acc_req_ready/g' "$tile/rxeq_tile.v" > "$bad/renamed_port.v"
netlist_session rxeq_tile slow "$bad/renamed_port.v" "$tile/rxeq_tile.spef" "$bad/renamed_port_netlist.txt" \
    > "$bad/renamed_port_netlist.log" 2>&1
refuse netlist_port_renamed "^PORT TIMING $TILE_LEVEL slow FAIL: 1 LEF pins missing from the netlist \(acc_req_valid\)" \
    python3 tests/handoff/port_timing.py --level "$TILE_LEVEL" --corner slow \
    --view "$out/sessions/${TILE_LEVEL}_slow_view.txt" --netlist "$bad/renamed_port_netlist.txt" --tolerance "$tolerance"

"$python_klayout" tests/handoff/break_views.py empty-cell-gds "$tile/rxeq_tile.gds" "$bad/empty_cell.gds"
refuse gds_empty_cell "^GDS CHECK FAIL: 1 empty cells \(handoff_empty\)" \
    "$python_klayout" tests/handoff/gds_check.py --gds "$bad/empty_cell.gds" --top rxeq_tile --lef "$tile/rxeq_tile.lef"
"$python_klayout" tests/handoff/break_views.py foreign-layer-gds "$tile/rxeq_tile.gds" "$bad/foreign_layer.gds"
refuse gds_foreign_layer "^GDS CHECK FAIL: layers outside the kit: 200/0" \
    "$python_klayout" tests/handoff/gds_check.py --gds "$bad/foreign_layer.gds" --top rxeq_tile --lef "$tile/rxeq_tile.lef"

python3 tests/handoff/break_views.py swapped-pins "$tile/rxeq_tile.pins" "$bad/swapped.pins"
refuse pin_order_swapped "^PIN ORDER FAIL: 2 pins not where the LEF has them" \
    python3 tests/handoff/pin_order_check.py --pins "$bad/swapped.pins" --lef "$tile/rxeq_tile.lef" --macro rxeq_tile

python3 tests/handoff/break_views.py other-period-report "$tile/rxeq_tile_register_file_timing.rpt" "$bad/other_period.rpt"
refuse register_file_report_of_another_period "^RF TIMING FAIL: the SS session did not time clk_core at" \
    rf_report "$bad/other_period.rpt"

python3 tests/handoff/break_views.py moved-pin-lef "$tile/rxeq_tile.lef" "$bad/moved_pin.lef"
refuse lef_pin_moved "^LEF MATCH FAIL: .*1 pins of another shape \(" \
    lef_match "$TILE_LEVEL" "$bad/moved_pin.lef"

mkdir -p "$bad/rewrite"
python3 tests/handoff/break_views.py swapped-clock-groups "$top/rxeq_top_fast.lib" "$bad/rewrite/rxeq_top_fast.lib"
cp "$top/rxeq_top_fast_early.lib" "$bad/rewrite/"
refuse liberty_groups_reordered "^REWRITE FAIL: rxeq_top_fast.lib written again differs" \
    rewritten "$TOP_LEVEL" "$bad/rewrite"

echo "handoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
