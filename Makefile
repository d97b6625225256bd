# Locket-RXEQ physical design on OpenROAD-flow-scripts

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(PROJECT)/build/flow
NUM_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so the list is passed on the command
# line. DFFHQx4 joins it because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS for one level, with every result under build/flow/LEVEL
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk PROJECT=$(PROJECT) \
	WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

TILE_RESULTS := $(BUILD)/rxeq_tile/results
TOP_RESULTS := $(BUILD)/rxeq_top/results
TILE_ABSTRACT := $(BUILD)/rxeq_tile/views

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
.PHONY: flow-dates
.PHONY: flow-check ci-flow clean-flow

# Inputs take their last commit's date, so a new checkout reruns nothing.
flow-dates:
	bash flow/scripts/restore_dates.sh

# tile
tile-synth: flow-dates
	$(call orfs,rxeq_tile) synth
	$(call orfs,rxeq_tile) run RUN_SCRIPT=$(PROJECT)/flow/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

tile-floorplan: tile-synth
	$(call orfs,rxeq_tile) floorplan

tile-place: tile-floorplan
	$(call orfs,rxeq_tile) place
	$(call orfs,rxeq_tile) run RUN_SCRIPT=$(PROJECT)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing
	$(call orfs,rxeq_tile) run RUN_SCRIPT=$(PROJECT)/flow/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_placed \
		COUNT_STAGE=3_place

tile-cts: tile-place
	$(call orfs,rxeq_tile) cts

tile-route: tile-cts
	$(call orfs,rxeq_tile) route

tile-final: tile-route
	$(call orfs,rxeq_tile) finish

# Timing views (slow, fast, typical) are written one corner a session. With both corners loaded the
# fast view takes the slow clock-to-output and hides hold at the top.
# tile views into folder $(1), log names from $(2), stage settings in $(3)
tile_views = mkdir -p $(1) && for corner in slow fast typical; do \
		$(call orfs,rxeq_tile) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_abstract.tcl \
			RUN_LOG_NAME_STEM=$(2)_$$corner ABSTRACT_DIR=$(1) ABSTRACT_CORNER=$$corner $(3) || exit 1; \
	done

tile-abstract: tile-final
	$(call tile_views,$(TILE_ABSTRACT),abstract)

# top, with 16 tile abstracts
top-synth: flow-dates $(TILE_ABSTRACT)/rxeq_tile.lef
	$(call orfs,rxeq_top) synth TILE_ABSTRACT=$(TILE_ABSTRACT)
	$(call orfs,rxeq_top) run RUN_SCRIPT=$(PROJECT)/flow/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count \
		TILE_ABSTRACT=$(TILE_ABSTRACT)

top-floorplan: top-synth
	$(call orfs,rxeq_top) floorplan TILE_ABSTRACT=$(TILE_ABSTRACT)

top-place: top-floorplan
	$(call orfs,rxeq_top) place TILE_ABSTRACT=$(TILE_ABSTRACT)
	$(call orfs,rxeq_top) run RUN_SCRIPT=$(PROJECT)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
		TILE_ABSTRACT=$(TILE_ABSTRACT)
	$(call orfs,rxeq_top) run RUN_SCRIPT=$(PROJECT)/flow/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_placed \
		COUNT_STAGE=3_place TILE_ABSTRACT=$(TILE_ABSTRACT)

top-cts: top-place
	$(call orfs,rxeq_top) cts TILE_ABSTRACT=$(TILE_ABSTRACT)

top-route: top-cts
	$(call orfs,rxeq_top) route TILE_ABSTRACT=$(TILE_ABSTRACT)

top-final: top-route
	$(call orfs,rxeq_top) finish TILE_ABSTRACT=$(TILE_ABSTRACT)

# ECO on the routed top: repair of what the routed database still misses,
# then the final report, netlist, SPEF and GDS again
.PHONY: top-eco
top-eco: top-final
	$(call orfs,rxeq_top) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		TILE_ABSTRACT=$(TILE_ABSTRACT)
	$(call orfs,rxeq_top) do-6_final.sdc do-6_report do-gds TILE_ABSTRACT=$(TILE_ABSTRACT)

$(BUILD)/rxeq_tile/views/rxeq_tile.lef:
	$(MAKE) tile-abstract

# Views of the placed tile, so that the top's synthesis can start without the
# routed tile (CI)
TILE_PLACED_VIEWS := $(BUILD)/rxeq_tile/views_placed
.PHONY: tile-abstract-placed
tile-abstract-placed: tile-place
	$(call tile_views,$(TILE_PLACED_VIEWS),abstract_placed,ABSTRACT_STAGE=3_place)

$(TILE_PLACED_VIEWS)/rxeq_tile.lef:
	$(MAKE) tile-abstract-placed

# hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC and pin order
HANDOFF := $(PROJECT)/build/handoff
.PHONY: handoff tile-handoff top-handoff

tile-handoff: tile-abstract
	mkdir -p $(HANDOFF)/rxeq_tile
	$(call orfs,rxeq_tile) run RUN_SCRIPT=$(PROJECT)/flow/scripts/pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
		PIN_ORDER_FILE=$(HANDOFF)/rxeq_tile/rxeq_tile.pins
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/rxeq_tile/rxeq_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/rxeq_tile/rxeq_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/rxeq_tile/rxeq_tile.spef
	cp $(TILE_ABSTRACT)/rxeq_tile.lef $(TILE_ABSTRACT)/rxeq_tile_*.lib $(HANDOFF)/rxeq_tile/
	cp constraints/rxeq_tile.sdc $(HANDOFF)/rxeq_tile/
	bash tests/targets/rf_timing.sh --netlist $(TILE_RESULTS)/6_final.v --spef $(TILE_RESULTS)/6_final.spef \
		--report $(HANDOFF)/rxeq_tile/rxeq_tile_register_file_timing.rpt

top-handoff: top-final
	mkdir -p $(HANDOFF)/rxeq_top
	$(call orfs,rxeq_top) run RUN_SCRIPT=$(PROJECT)/flow/scripts/pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
		PIN_ORDER_FILE=$(HANDOFF)/rxeq_top/rxeq_top.pins TILE_ABSTRACT=$(TILE_ABSTRACT)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/rxeq_top/rxeq_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/rxeq_top/rxeq_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/rxeq_top/rxeq_top.spef
	cp constraints/rxeq_top.sdc $(HANDOFF)/rxeq_top/

handoff: tile-handoff top-handoff

# Both levels from a clean checkout to GDS, sign-off of each, then the
# project's own checks. Every step runs, and the target fails if any failed.
.PHONY: signoff
signoff: tile-abstract top-final
	status=0; \
	signoff run signoff/rxeq_tile.toml -j 4 --out build/signoff/rxeq_tile || status=1; \
	signoff run signoff/rxeq_top.toml -j 8 --out build/signoff/rxeq_top || status=1; \
	for check in scan-shift flat-timing flat-clocks targets four-state; do \
		$(MAKE) $$check || status=1; \
	done; \
	exit $$status

# checks of the placed design against the floorplan and scan targets
flow-check:
	openroad -python -exit tests/flow_check/check_flow.py --level rxeq_tile --odb $(TILE_RESULTS)/3_place.odb
	openroad -python -exit tests/flow_check/check_flow.py --level rxeq_top --odb $(TOP_RESULTS)/3_place.odb

# CI: the tile through global placement, then its constraints, supplies and
# floorplan
ci-flow: tile-synth
	$(call orfs,rxeq_tile) $(TILE_RESULTS)/3_3_place_gp.odb
	$(call orfs,rxeq_tile) run RUN_SCRIPT=$(PROJECT)/flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb
	openroad -python -exit tests/flow_check/check_flow.py --level rxeq_tile --odb $(TILE_RESULTS)/3_3_place_gp.odb

clean-flow:
	rm -rf $(BUILD)

# four-state run of the whole block from power-up
.PHONY: four-state
four-state:
	bash tests/four_state/run.sh

# scan shift through every chain of both final netlists, and broken copies that must fail
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

.PHONY: scan-shift
scan-shift:
	bash tests/scan_shift/run.sh $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)

# Flat timing of the top with its 16 tiles as netlists, against sign-off of
# each level. flat-clocks judges clock insertion and skew from the same
# sessions, so it runs after flat-timing.
.PHONY: flat-timing flat-clocks
flat-timing:
	python3 tests/flat_timing/flat_timing.py $(FLAT_ARGS)

flat-clocks:
	python3 tests/flat_timing/clock_skew.py $(FLAT_ARGS)

# targets that sign-off does not measure, on the final databases, and the bad
# inputs that each of their checks must refuse
.PHONY: targets
targets:
	TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
		TOP_ODB=$(TOP_RESULTS)/6_final.odb bash tests/targets/run.sh

# the project's test command, as CI runs it
.PHONY: ci
ci:
	bash tests/ci.sh
