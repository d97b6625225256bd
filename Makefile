# Locket-RXEQ physical design on OpenROAD-flow-scripts

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(PROJECT)/build/flow
# Placement and routing repeat exactly only at one thread count, so it is pinned.
NUM_CORES ?= 8

# Speed grades
# The 106.25 GBd grade builds the levels rxeq_tile and rxeq_top, and the 113.4375 GBd grade
# (GRADE=113g) rxeq_tile_113g and rxeq_top_113g, as an ECO of the first. Each level has its
# clk_core period in ps, which every tool that reads the SDC gets as CORE_PERIOD_PS.
GRADE ?=
ifeq ($(filter-out 113g,$(GRADE)),)
else
$(error GRADE is empty for 106.25 GBd or 113g for 113.4375 GBd, not $(GRADE))
endif
grade_suffix := $(if $(GRADE),_$(GRADE))
TILE_LEVEL := rxeq_tile$(grade_suffix)

# Functional ECOs of the released top
# ECO=eco1 picks the top level of ECO 1 (DAC code window) at GRADE, rxeq_top_eco1 or
# rxeq_top_113g_eco1. The tiles are the released ones.
ECO ?=
ifeq ($(filter-out eco1,$(ECO)),)
else
$(error ECO is empty for the released top or eco1 for ECO 1, not $(ECO))
endif
TOP_LEVEL := rxeq_top$(grade_suffix)$(if $(ECO),_$(ECO))

# the goals that build the levels of GRADE and ECO
grade_tile_goal := $(if $(GRADE),tile-abstract-$(GRADE),tile-abstract)
grade_top_goal := $(if $(GRADE),top-eco-$(GRADE),top-eco)$(if $(ECO),-$(ECO))
rxeq_tile.period := 903.3
rxeq_top.period := 903.3
rxeq_tile_113g.period := 846.2
rxeq_top_113g.period := 846.2
rxeq_top_eco1.period := 903.3
rxeq_top_113g_eco1.period := 846.2
GRADE_PERIOD := $($(TOP_LEVEL).period)

# The project's own checks judge the levels of GRADE (and ECO) at its period, on the top's RTL of
# that level.
check_env := CORE_PERIOD_PS=$(GRADE_PERIOD) TILE_LEVEL=$(TILE_LEVEL) TOP_LEVEL=$(TOP_LEVEL) \
	TOP_RTL=$(if $(ECO),build/$(ECO)/rtl/top,rtl/top)

# The platform overwrites DONT_USE_CELLS, so the list is passed on the command
# line. DFFHQx4 joins it because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS for one level, with every result under build/flow/LEVEL. The do- goals of one call run
# in order only without -j, so the calls are serial.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(or $($(1).base),$(1))/config.mk PROJECT=$(PROJECT) \
	WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' CORE_PERIOD_PS=$($(1).period) $($(1).orfs_args)

TILE_RESULTS := $(BUILD)/rxeq_tile/results
TOP_RESULTS := $(BUILD)/rxeq_top/results
TILE_ABSTRACT := $(BUILD)/rxeq_tile/views
TILE_GDS := $(TILE_RESULTS)/6_final.gds

# the top with 16 tile abstracts, and the routed tile's layout for the GDS merge, whose kit
# cells are left empty so that the merge draws each kit cell once
TILE_MERGE_GDS := $(BUILD)/rxeq_top/objects/rxeq_tile_merge.gds
rxeq_top.orfs_args = TILE_ABSTRACT=$(TILE_ABSTRACT) TILE_GDS=$(TILE_MERGE_GDS)
KIT_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LR]_*.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_*.gds)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: flow-stamps
.PHONY: flow-check ci-flow clean-flow

# Stage stamps
# A stage's stamp is a hash of its settings, its input files and the stamp of the stage before
# it. The stage runs its ORFS steps only when that stamp is out of date, so an edit reruns the
# level from the first stage that reads the edited file, whatever the file dates.
STAGE := python3 $(PROJECT)/flow/scripts/stage.py
stamp = $(BUILD)/$(1)/stamps/$(2)
stage_args = --stamp $(call stamp,$(1),$(2)) \
	$(if $($(2).previous),--previous $(call stamp,$(1),$($(2).previous))) \
	--vars 'DONT_USE=$(DONT_USE) CORE_PERIOD_PS=$($(1).period) $($(2).vars)' $(foreach file,$($(1).$(2).inputs),'$(file)')

# A stage is current when the stage before it is current, its result is there and its stamp
# matches. Make expands a recipe after its prerequisites have run, so the check sees the stamps
# they have just recorded.
current = $(and $(if $($(2).previous),$(call current,$(1),$($(2).previous)),yes), \
	$(wildcard $(BUILD)/$(1)/$($(2).result)), \
	$(call stamp_matches,$(1),$(2),$(shell $(STAGE) check $(call stage_args,$(1),$(2)); echo $$?)))
stamp_matches = $(if $(filter 0 1,$(3)),$(filter 0,$(3)),$(error $(1) $(2): its stamp cannot be checked))

# The stamp is removed first, so an interrupted stage runs again.
define redo_stage
rm -f $(call stamp,$(1),$(2))
$(call $(2).steps,$(1))
$(STAGE) record $(call stage_args,$(1),$(2))
endef
run_stage = $(if $(call current,$(1),$(2)),@echo "$(1) $(2) is up to date",$(call redo_stage,$(1),$(2)))

# stages of each level
STAGES := synth synth_report floorplan global_place place place_report cts grt route finish eco

synth.result = results/1_synth.odb
synth.vars = ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS) SYNTH_ARGS=$(SYNTH_ARGS) ABC_AREA=$(ABC_AREA)
# ORFS writes clock_period.txt again only when the SDC is newer, so it is removed to take up a
# changed ABC_CLOCK_PERIOD_IN_PS.
define synth.steps
rm -f $(BUILD)/$(1)/results/clock_period.txt
$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
endef

synth_report.previous = synth
synth_report.result = reports/cell_count_1_synth.txt
synth_report.steps = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count

# Synthesis copies the SDC without reading it. The floorplan takes the committed SDC in its
# place and makes 1_synth.odb and 1_synth.sdc again, so a constraint edit reruns the level from
# here and not from synthesis.
floorplan.previous = synth
floorplan.result = results/2_floorplan.odb
define floorplan.steps
cp $(PROJECT)/constraints/$(1).sdc $(BUILD)/$(1)/results/1_2_yosys.sdc
$(call orfs,$(1)) do-1_synth do-floorplan
endef

# Placement and routing give the same result only at the same thread count.
global_place.previous = floorplan
global_place.result = results/3_3_place_gp.odb
global_place.vars = NUM_CORES=$(NUM_CORES) PLACE_DENSITY=$(PLACE_DENSITY)
global_place.steps = $(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place.previous = global_place
place.result = results/3_place.odb
place.vars = NUM_CORES=$(NUM_CORES)
place.steps = $(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place_report.previous = place
place_report.result = reports/cell_count_3_place.txt
define place_report.steps
$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing
$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_placed \
	COUNT_STAGE=3_place
endef

cts.previous = place
cts.result = results/4_cts.odb
cts.vars = NUM_CORES=$(NUM_CORES)
cts.steps = $(call orfs,$(1)) do-cts

grt.previous = cts
grt.result = results/5_1_grt.odb
grt.vars = NUM_CORES=$(NUM_CORES)
grt.steps = $(call orfs,$(1)) do-5_1_grt

route.previous = grt
route.result = results/5_route.odb
route.vars = NUM_CORES=$(NUM_CORES)
route.steps = $(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish.previous = route
finish.result = results/6_finish.gds
define finish.steps
$(if $(filter rxeq_top,$(1)),mkdir -p $(dir $(TILE_MERGE_GDS)) && klayout -b -r $(PROJECT)/flow/scripts/strip_kit_cells.py \
	-rd block=$(TILE_GDS) -rd out=$(TILE_MERGE_GDS) -rd kit="$(KIT_GDS)")
$(call orfs,$(1)) do-finish do-gds
$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(1)/results/6_final.$(ext) $(BUILD)/$(1)/results/6_finish.$(ext) &&) true
endef

# ECO stage on the routed layout (6_finish.*). Sign-off's own slack on that layout comes first
# (a partial run into build/signoff/LEVEL_finish), and eco.tcl edits nothing unless its session
# reads the same worst slack within 3 ps. It then repairs slew, setup and hold on the extracted
# parasitics and routes the changed nets in build/flow/LEVEL_eco. The layout under sign-off,
# results/6_final.*, is that round's result, or the routed layout itself when the round changed
# no cell. Every later step and check reads 6_final.*.
FINAL_FILES := odb gds v spef sdc
eco.previous = finish
eco.result = results/6_eco.done
# The top's round is metal-free (threshold-voltage swaps only, eco_swap.tcl): its detailed
# router takes a full pass over the die however few nets change, and such a round on
# top-route-8c had not converged after four passes. The tile's round may reroute.
rxeq_top.eco_args = ECO_METAL_FREE=1
eco.vars = NUM_CORES=$(NUM_CORES) $($(1).eco_args)
define eco.steps
rm -f $(BUILD)/$(1)/results/6_eco.done $(BUILD)/$(1)/results/6_finish_slack.txt
signoff run signoff/$(1).toml --only slack -D final=6_finish -j $(NUM_CORES) --out build/signoff/$(1)_finish || true
python3 $(PROJECT)/flow/scripts/signoff_slack.py build/signoff/$(1)_finish/report.json > $(BUILD)/$(1)/results/6_finish_slack.txt
rm -rf $(BUILD)/$(1)_eco
$(call orfs,$(1)) $(call eco_dirs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	ECO_ODB=$(BUILD)/$(1)/results/6_finish.odb ECO_SPEF=$(BUILD)/$(1)/results/6_finish.spef \
	ECO_SIGNOFF_SLACK="$$(cat $(BUILD)/$(1)/results/6_finish_slack.txt)" ECO_REQUIRE_SIGNOFF_SLACK=1 $($(1).eco_args)
if [ -f $(BUILD)/$(1)_eco/results/6_1_fill.odb ]; then \
	$(call orfs,$(1)) $(call eco_dirs,$(1)) do-6_report do-gds && \
	$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(1)_eco/results/6_final.$(ext) $(BUILD)/$(1)/results/6_final.$(ext) &&) true; \
else \
	$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(1)/results/6_finish.$(ext) $(BUILD)/$(1)/results/6_final.$(ext) &&) true; \
fi
touch $(BUILD)/$(1)/results/6_eco.done
endef

# Input files of each stage
# Every OpenROAD session of a level reads its config.mk and setRC.tcl, and at the top the
# tile's LEF and Liberty views. config.mk holds the settings that every stage reads, and each
# stage's own settings stand in STAGE.mk beside it, an input of that stage alone.
rxeq_tile.read = flow/rxeq_tile/config.mk flow/rxeq_tile/setRC.tcl

rxeq_tile.synth.inputs = flow/rxeq_tile/synth.mk rtl/common/*.sv rtl/tile/*.sv flow/scripts/synth.tcl flow/rxeq_tile/config.mk
rxeq_tile.synth_report.inputs = flow/rxeq_tile/config.mk flow/scripts/cell_count.tcl
rxeq_tile.floorplan.inputs = $(rxeq_tile.read) flow/rxeq_tile/floorplan.mk constraints/rxeq_tile.sdc flow/rxeq_tile/pins.tcl \
	flow/scripts/pin_tools.tcl flow/scripts/scan_swap.tcl flow/rxeq_tile/pdn.tcl
rxeq_tile.global_place.inputs = $(rxeq_tile.read) flow/rxeq_tile/place.mk flow/rxeq_tile/scan_chains.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/connect_supplies.tcl
rxeq_tile.place.inputs = $(rxeq_tile.read) flow/rxeq_tile/place.mk flow/scripts/place_repair.tcl flow/scripts/connect_supplies.tcl
rxeq_tile.place_report.inputs = $(rxeq_tile.read) constraints/rxeq_tile.sdc flow/scripts/placed_timing.tcl \
	flow/scripts/cell_count.tcl
rxeq_tile.cts.inputs = $(rxeq_tile.read) flow/rxeq_tile/cts.mk constraints/rxeq_tile.sdc flow/scripts/post_cts.tcl \
	flow/scripts/delay_cells.tcl
rxeq_tile.grt.inputs = $(rxeq_tile.read) flow/rxeq_tile/route.mk
rxeq_tile.route.inputs = $(rxeq_tile.read) flow/rxeq_tile/route.mk
rxeq_tile.finish.inputs = $(rxeq_tile.read) flow/rxeq_tile/route.mk
rxeq_tile.eco.inputs = $(rxeq_tile.read) flow/rxeq_tile/route.mk constraints/rxeq_tile.sdc signoff/rxeq_tile.toml \
	flow/scripts/eco.tcl flow/scripts/delay_cells.tcl flow/scripts/signoff_slack.py

rxeq_top.read = flow/rxeq_top/config.mk flow/rxeq_top/setRC.tcl $(TILE_ABSTRACT)/rxeq_tile.lef \
	$(TILE_ABSTRACT)/rxeq_tile_slow.lib $(TILE_ABSTRACT)/rxeq_tile_fast.lib

rxeq_top.synth.inputs = flow/rxeq_top/synth.mk rtl/common/*.sv rtl/top/*.sv flow/scripts/synth.tcl flow/rxeq_top/keep_registers.tcl \
	flow/rxeq_top/config.mk $(TILE_ABSTRACT)/rxeq_tile_slow.lib
rxeq_top.synth_report.inputs = flow/rxeq_top/config.mk flow/scripts/cell_count.tcl
rxeq_top.floorplan.inputs = $(rxeq_top.read) flow/rxeq_top/floorplan.mk constraints/rxeq_top.sdc flow/rxeq_top/floorplan.tcl \
	flow/rxeq_top/footprint.tcl flow/scripts/pin_tools.tcl flow/scripts/scan_swap.tcl flow/rxeq_top/pdn.tcl \
	flow/rxeq_top/output_stage.tcl flow/rxeq_top/wrap_link.tcl flow/rxeq_top/access_net.tcl \
	flow/rxeq_top/decision_bus.tcl flow/rxeq_top/fixed_registers.tcl flow/rxeq_top/free_sites.tcl
rxeq_top.global_place.inputs = $(rxeq_top.read) flow/rxeq_top/place.mk flow/rxeq_top/scan_chains.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/connect_supplies.tcl
rxeq_top.place.inputs = $(rxeq_top.read) flow/rxeq_top/place.mk flow/scripts/place_repair.tcl flow/scripts/connect_supplies.tcl
rxeq_top.place_report.inputs = $(rxeq_top.read) constraints/rxeq_top.sdc flow/scripts/placed_timing.tcl \
	flow/scripts/cell_count.tcl
rxeq_top.cts.inputs = $(rxeq_top.read) flow/rxeq_top/cts.mk constraints/rxeq_top.sdc flow/rxeq_top/clock_trunk.tcl \
	flow/rxeq_top/trunk_plan.py flow/rxeq_top/post_cts.tcl flow/rxeq_top/clock_balance.tcl flow/scripts/post_cts.tcl \
	flow/scripts/delay_cells.tcl
rxeq_top.grt.inputs = $(rxeq_top.read) flow/rxeq_top/route.mk flow/rxeq_top/post_grt.tcl flow/scripts/delay_cells.tcl
rxeq_top.route.inputs = $(rxeq_top.read) flow/rxeq_top/route.mk flow/rxeq_top/trunk_rule.tcl
rxeq_top.finish.inputs = $(rxeq_top.read) flow/rxeq_top/route.mk $(TILE_GDS) flow/scripts/strip_kit_cells.py
rxeq_top.eco.inputs = $(rxeq_top.read) flow/rxeq_top/route.mk constraints/rxeq_top.sdc signoff/rxeq_top.toml \
	flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/delay_cells.tcl flow/scripts/signoff_slack.py $(TILE_GDS)

# Records the stamps of a build folder whose results are known to come from the current inputs,
# without running any stage.
flow-stamps:
	$(foreach level,rxeq_tile rxeq_top,$(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(level)/$($(stage).result)),\
		$(STAGE) record $(call stage_args,$(level),$(stage)) &&))) true

# tile
tile-synth:
	$(call run_stage,rxeq_tile,synth)
	$(call run_stage,rxeq_tile,synth_report)

tile-floorplan: tile-synth
	$(call run_stage,rxeq_tile,floorplan)

tile-place: tile-floorplan
	$(call run_stage,rxeq_tile,global_place)
	$(call run_stage,rxeq_tile,place)
	$(call run_stage,rxeq_tile,place_report)

tile-cts: tile-place
	$(call run_stage,rxeq_tile,cts)

tile-grt: tile-cts
	$(call run_stage,rxeq_tile,grt)

tile-route: tile-grt
	$(call run_stage,rxeq_tile,route)

tile-final: tile-route
	$(call run_stage,rxeq_tile,finish)

# Timing views (slow, fast, typical) are written one corner a session, the three side by side.
# With both corners loaded the fast view takes the slow clock-to-output and hides hold at the top.
# tile views into folder $(1), log names from $(2), stage settings in $(3), of level $(4) (rxeq_tile
# unless given)
tile_views = mkdir -p $(1) && jobs="" && for corner in slow fast typical; do \
		$(call orfs,$(or $(4),rxeq_tile)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_abstract.tcl NUM_CORES=1 \
			RUN_LOG_NAME_STEM=$(2)_$$corner ABSTRACT_DIR=$(1) ABSTRACT_CORNER=$$corner $(3) & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status

tile-abstract: tile-eco
	$(call tile_views,$(TILE_ABSTRACT),abstract)

# top, with 16 tile abstracts
top-synth: $(TILE_ABSTRACT)/rxeq_tile.lef
	$(call run_stage,rxeq_top,synth)
	$(call run_stage,rxeq_top,synth_report)

top-floorplan: top-synth
	$(call run_stage,rxeq_top,floorplan)

top-place: top-floorplan
	$(call run_stage,rxeq_top,global_place)
	$(call run_stage,rxeq_top,place)
	$(call run_stage,rxeq_top,place_report)

top-cts: top-place
	$(call run_stage,rxeq_top,cts)

top-grt: top-cts
	$(call run_stage,rxeq_top,grt)

top-route: top-grt
	$(call run_stage,rxeq_top,route)

top-final: top-route
	$(call run_stage,rxeq_top,finish)

# ECO stage of each level (see eco.steps); its work folder is build/flow/LEVEL_eco
# ORFS folders of work folder $(1)
eco_work = WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects
eco_dirs = $(call eco_work,$(1)_eco)

.PHONY: tile-eco top-eco
tile-eco: tile-final
	$(call run_stage,rxeq_tile,eco)

top-eco: top-final
	$(call run_stage,rxeq_top,eco)

$(BUILD)/rxeq_tile/views/rxeq_tile.lef:
	$(MAKE) tile-abstract

# 113.4375 GBd grade
# Each level of the grade is an ECO of the same level at 106.25 GBd: eco.tcl's metal-free round
# on that level's final layout, timed at the grade's period. Only threshold-voltage flavours
# change, so every wire, via, pin and cell place stays and either grade fits the same place. The
# tile goes first, and the top's round times the grade's tile views.
rxeq_tile_113g.base := rxeq_tile
rxeq_top_113g.base := rxeq_top
GRADE_TILE_VIEWS := $(BUILD)/rxeq_tile_113g/views
GRADE_TILE_MERGE_GDS := $(BUILD)/rxeq_top_113g/objects/rxeq_tile_merge.gds
rxeq_top_113g.orfs_args = TILE_ABSTRACT=$(GRADE_TILE_VIEWS) TILE_GDS=$(GRADE_TILE_MERGE_GDS)

# The grade's round may take every faster flavour of a cell in one swap (the scan flops too, which
# the don't-use list bars only from new placements), judges a swap by the path through it (paths
# into one endpoint often arrive within a picosecond of each other), aims at 5 ps
# of setup, stops at 3,000 swaps, and keeps each level within the SLVT share of 28%. A swap keeps
# 20 ps of hold on every path through the swapped cell with a tile at one end, and 10 ps on the
# others, where they had it: the top's own session reads up to 19.5 ps more hold than flat timing
# at a tile boundary, and a tile's own session 4 to 6 ps more than flat timing inside it.
GRADE_ECO_ARGS := ECO_METAL_FREE=1 ECO_SWAP_STEPS=all ECO_SWAP_GAIN=path ECO_SWAP_BARRED=1 ECO_MAX_SWAPS=3000 \
	ECO_SETUP_MARGIN=5 ECO_SLVT_LIMIT_PCT=28 ECO_HOLD_GUARD=20 ECO_HOLD_GUARD_INSIDE=10

# A level's round starts from the final layout of its start level, which is its base unless
# it names another.
start_of = $(or $($(1).start),$($(1).base))
grade_eco.result = results/6_eco.done
grade_eco.vars = NUM_CORES=$(NUM_CORES) $(GRADE_ECO_ARGS)
define grade_eco.steps
rm -f $(BUILD)/$(1)/results/6_eco.done $(BUILD)/$(1)/results/6_start_slack.txt
mkdir -p $(BUILD)/$(1)/results $(BUILD)/$(1)/objects
$(if $(filter rxeq_top_113g%,$(1)),klayout -b -r $(PROJECT)/flow/scripts/strip_kit_cells.py \
	-rd block=$(BUILD)/rxeq_tile_113g/results/6_final.gds -rd out=$(GRADE_TILE_MERGE_GDS) -rd kit="$(KIT_GDS)")
signoff run signoff/$(1).toml --only slack -D level=$(call start_of,$(1)) -j $(NUM_CORES) --out build/signoff/$(1)_start || true
python3 $(PROJECT)/flow/scripts/signoff_slack.py build/signoff/$(1)_start/report.json > $(BUILD)/$(1)/results/6_start_slack.txt
rm -rf $(BUILD)/$(1)_eco
$(call orfs,$(1)) $(call eco_dirs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	ECO_ODB=$(BUILD)/$(call start_of,$(1))/results/6_final.odb ECO_SPEF=$(BUILD)/$(call start_of,$(1))/results/6_final.spef \
	ECO_SIGNOFF_SLACK="$$(cat $(BUILD)/$(1)/results/6_start_slack.txt)" ECO_REQUIRE_SIGNOFF_SLACK=1 $(GRADE_ECO_ARGS)
if [ -f $(BUILD)/$(1)_eco/results/6_1_fill.odb ]; then \
	$(call orfs,$(1)) $(call eco_dirs,$(1)) do-6_report do-gds && \
	$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(1)_eco/results/6_final.$(ext) $(BUILD)/$(1)/results/6_final.$(ext) &&) true; \
else \
	$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(call start_of,$(1))/results/6_final.$(ext) $(BUILD)/$(1)/results/6_final.$(ext) &&) true; \
fi
touch $(BUILD)/$(1)/results/6_eco.done
endef

rxeq_tile_113g.grade_eco.inputs = $(rxeq_tile.read) flow/rxeq_tile/route.mk constraints/rxeq_tile.sdc \
	signoff/rxeq_tile_113g.toml flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/signoff_slack.py \
	$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef
rxeq_top_113g.grade_eco.inputs = flow/rxeq_top/config.mk flow/rxeq_top/setRC.tcl $(GRADE_TILE_VIEWS)/rxeq_tile.lef \
	$(GRADE_TILE_VIEWS)/rxeq_tile_slow.lib $(GRADE_TILE_VIEWS)/rxeq_tile_fast.lib flow/rxeq_top/route.mk \
	constraints/rxeq_top.sdc signoff/rxeq_top_113g.toml flow/scripts/eco.tcl flow/scripts/eco_swap.tcl \
	flow/scripts/signoff_slack.py flow/scripts/strip_kit_cells.py $(BUILD)/rxeq_tile_113g/results/6_final.gds \
	$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef

.PHONY: tile-eco-113g tile-abstract-113g top-eco-113g
tile-eco-113g: tile-eco
	$(call run_stage,rxeq_tile_113g,grade_eco)

tile-abstract-113g: tile-eco-113g
	$(call tile_views,$(GRADE_TILE_VIEWS),abstract,,rxeq_tile_113g)

top-eco-113g: tile-abstract-113g top-eco
	$(call run_stage,rxeq_top_113g,grade_eco)

# Views of the placed tile, so that the top's synthesis can start without the
# routed tile (CI)
TILE_PLACED_VIEWS := $(BUILD)/rxeq_tile/views_placed
.PHONY: tile-abstract-placed
tile-abstract-placed: tile-place
	$(call tile_views,$(TILE_PLACED_VIEWS),abstract_placed,ABSTRACT_STAGE=3_place)

$(TILE_PLACED_VIEWS)/rxeq_tile.lef:
	$(MAKE) tile-abstract-placed

# hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, pin order and, for the
# tile, the register-file timing report
# Each level's views go to build/handoff/LEVEL under the cell's own name (rxeq_tile, rxeq_top), so
# that the views of either grade drop into the same place. The sessions log there too, since the
# levels' own folders are shared with other runs.
HANDOFF := $(PROJECT)/build/handoff
HANDOFF_TILE := $(HANDOFF)/$(TILE_LEVEL)
HANDOFF_TOP := $(HANDOFF)/$(TOP_LEVEL)
cell_of = $(or $($(1).base),$(1))
handoff_logs = LOG_DIR=$(HANDOFF)/logs/$(1)
.PHONY: handoff tile-handoff top-handoff handoff-check

# Early and late timing views of level $(1) by script $(2) into folder $(3), one corner a session,
# side by side, with the settings $(4)
handoff_views = mkdir -p $(3) && jobs="" && for corner in slow fast typical; do \
		$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/$(2) NUM_CORES=1 $(call handoff_logs,$(1)) \
			RUN_LOG_NAME_STEM=handoff_view_$$corner ABSTRACT_DIR=$(3) ABSTRACT_CORNER=$$corner $(4) & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status

# Constraints of level $(1) for each mode into folder $(2), as sign-off reads them, with the
# register that the budgets count from named
handoff_sdcs = for mode in func shift; do \
		$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_mode_sdc.tcl NUM_CORES=1 $(call handoff_logs,$(1)) \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode SDC_MODE=$$mode SDC_OUT=$(2)/$(call cell_of,$(1))_$$mode.sdc || exit 1; \
	done

# pin order, GDS, netlist and SPEF of level $(1) into folder $(2)
define handoff_copies
$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/pin_order.tcl $(call handoff_logs,$(1)) RUN_LOG_NAME_STEM=pin_order \
	PIN_ORDER_FILE=$(2)/$(call cell_of,$(1)).pins
$(foreach ext,gds v spef,cp $(BUILD)/$(1)/results/6_final.$(ext) $(2)/$(call cell_of,$(1)).$(ext) &&) true
endef

tile-handoff: $(if $(GRADE),tile-eco-113g,tile-eco)
	mkdir -p $(HANDOFF_TILE)
	$(call handoff_views,$(TILE_LEVEL),write_tile_view.tcl,$(HANDOFF_TILE))
	$(call handoff_sdcs,$(TILE_LEVEL),$(HANDOFF_TILE))
	$(call handoff_copies,$(TILE_LEVEL),$(HANDOFF_TILE))
	CORE_PERIOD_PS=$($(TILE_LEVEL).period) bash tests/targets/rf_timing.sh --netlist $(HANDOFF_TILE)/rxeq_tile.v \
		--spef $(HANDOFF_TILE)/rxeq_tile.spef --report $(HANDOFF_TILE)/rxeq_tile_register_file_timing.rpt

# The top's views read the tile's own hand-off views of the same grade, which the read-back's
# netlist session of the top reads too.
top-handoff: $(grade_top_goal) tile-handoff
	mkdir -p $(HANDOFF_TOP)
	$(call handoff_views,$(TOP_LEVEL),write_top_abstract.tcl,$(HANDOFF_TOP),TILE_VIEWS=$(HANDOFF_TILE))
	$(call handoff_sdcs,$(TOP_LEVEL),$(HANDOFF_TOP))
	$(call handoff_copies,$(TOP_LEVEL),$(HANDOFF_TOP))

handoff: tile-handoff top-handoff

# Every hand-off view read back, and the bad copies that each read-back must refuse. Port timing
# is also held to a sign-off report when TILE_SIGNOFF_REPORT or TOP_SIGNOFF_REPORT names one. The
# top's fast views are written a second time first, and the read-back holds them to the handed-over
# ones byte for byte. A grade's LEF and pin order are held to those of release 1.0 in
# build/handoff/rxeq_tile and rxeq_top.
HANDOFF_CHECK := $(PROJECT)/build/handoff_check/$(TOP_LEVEL)
HANDOFF_REWRITE := $(HANDOFF_CHECK)_rewrite
handoff-check:
	rm -rf $(HANDOFF_REWRITE) && mkdir -p $(HANDOFF_REWRITE)
	$(call orfs,$(TOP_LEVEL)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_top_abstract.tcl NUM_CORES=1 \
		LOG_DIR=$(HANDOFF_REWRITE) RUN_LOG_NAME_STEM=view_fast ABSTRACT_DIR=$(HANDOFF_REWRITE) ABSTRACT_CORNER=fast \
		TILE_VIEWS=$(HANDOFF_TILE) > /dev/null 2>&1 || true
	$(check_env) HANDOFF=$(HANDOFF) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK) HANDOFF_REWRITE=$(HANDOFF_REWRITE) \
		TILE_ODB=$(BUILD)/$(TILE_LEVEL)/results/6_final.odb TOP_ODB=$(BUILD)/$(TOP_LEVEL)/results/6_final.odb \
		TILE_SIGNOFF_REPORT=$(TILE_SIGNOFF_REPORT) TOP_SIGNOFF_REPORT=$(TOP_SIGNOFF_REPORT) \
		bash tests/handoff/run.sh

# Both levels of GRADE (with ECO, the tile and that ECO's top) from a clean checkout to GDS,
# sign-off of each, then the project's own checks. The 113.4375 GBd grade builds 106.25 GBd's
# levels first, since it is their ECO, and an ECO level builds the released top it starts from.
# Every step runs, and the target fails if any failed. signoff-all does all six levels in turn.
.PHONY: signoff signoff-all
# The tile's sign-off runs first: the top's power, IR and levels checks read its report
# (the top's [[macro]] report). Run side by side, the top found that report gone, since a
# sign-off run empties its folder when it starts.
signoff: $(grade_tile_goal) $(grade_top_goal)
	status=0; \
	signoff run signoff/$(TILE_LEVEL).toml -j 4 --out build/signoff/$(TILE_LEVEL) || status=1; \
	signoff run signoff/$(TOP_LEVEL).toml -j 8 --out build/signoff/$(TOP_LEVEL) || status=1; \
	for check in scan-shift flat-timing flat-clocks targets four-state; do \
		$(MAKE) $$check GRADE=$(GRADE) ECO=$(ECO) || status=1; \
	done; \
	exit $$status

signoff-all:
	status=0; \
	$(MAKE) signoff GRADE= ECO= || status=1; \
	$(MAKE) signoff GRADE=113g ECO= || status=1; \
	$(MAKE) signoff GRADE= ECO=eco1 || status=1; \
	$(MAKE) signoff GRADE=113g ECO=eco1 || status=1; \
	exit $$status

# The top's ECO drive-up in place (eco_swap.tcl) tried on the routed tile: resizes in a scratch
# copy, their refusals, and sign-off's drc and lvs on the result
.PHONY: eco-resize-trial
eco-resize-trial:
	bash tests/eco_resize/run.sh build/eco_resize_trial $(SEED)

# checks of the placed design against the floorplan and scan targets
flow-check:
	openroad -python -exit tests/flow_check/check_flow.py --level rxeq_tile --odb $(TILE_RESULTS)/3_place.odb
	openroad -python -exit tests/flow_check/check_flow.py --level rxeq_top --odb $(TOP_RESULTS)/3_place.odb

# CI: the tile through global placement, then its constraints, supplies and
# floorplan
ci-flow: tile-floorplan
	$(call run_stage,rxeq_tile,global_place)
	$(call orfs,rxeq_tile) run RUN_SCRIPT=$(PROJECT)/flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb
	openroad -python -exit tests/flow_check/check_flow.py --level rxeq_tile --odb $(TILE_RESULTS)/3_3_place_gp.odb

clean-flow:
	rm -rf $(BUILD)

# four-state run of the whole block from power-up
.PHONY: four-state
four-state:
	$(check_env) bash tests/four_state/run.sh

# scan shift through every chain of both final netlists, and broken copies that must fail
SCAN_TILE_NETLIST ?= $(BUILD)/$(TILE_LEVEL)/results/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/results/6_final.v

.PHONY: scan-shift
scan-shift:
	$(check_env) bash tests/scan_shift/run.sh $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)

# Flat timing of the top with its 16 tiles as netlists, against sign-off of
# each level, then the bad inputs it must refuse, judged on the same sessions.
# flat-clocks judges the clock insertion of every clk_core and hclk register and the
# clk_core skew from those sessions, so it runs after flat-timing.
.PHONY: flat-timing flat-clocks
flat-timing:
	$(check_env) python3 tests/flat_timing/flat_timing.py $(FLAT_ARGS)
	$(check_env) bash tests/flat_timing/refuse.sh $(FLAT_ARGS)

flat-clocks:
	$(check_env) python3 tests/flat_timing/clock_skew.py $(FLAT_ARGS)

# targets that sign-off does not measure, on the final databases, and the bad
# inputs that each of their checks must refuse
.PHONY: targets
targets:
	$(check_env) TILE_ODB=$(BUILD)/$(TILE_LEVEL)/results/6_final.odb TILE_NETLIST=$(BUILD)/$(TILE_LEVEL)/results/6_final.v \
		TILE_SPEF=$(BUILD)/$(TILE_LEVEL)/results/6_final.spef TOP_ODB=$(BUILD)/$(TOP_LEVEL)/results/6_final.odb \
		bash tests/targets/run.sh

# power of each level of GRADE by unit, from the last sign-off run of each
.PHONY: power-report
power-report:
	python3 flow/scripts/power_by_unit.py --signoff build/signoff/$(TILE_LEVEL) --title $(TILE_LEVEL)
	@echo
	python3 flow/scripts/power_by_unit.py --signoff build/signoff/$(TOP_LEVEL) --title $(TOP_LEVEL)

# the project's test command, as CI runs it
.PHONY: ci
ci:
	bash tests/ci.sh

# ECO 1 (DAC code window)
# The released RTL, model and bench with eco/eco1.patch applied, in build/eco1. The patched
# generator writes that bench's cases there.
.PHONY: eco1-src eco1-synth
eco1-src:
	rm -rf build/eco1 && mkdir -p build/eco1
	cp -r rtl model tb build/eco1/
	patch -p1 -s -d build/eco1 < eco/eco1.patch
	python3 build/eco1/model/gen_cases.py

# The patched top, synthesized by the released script and settings into build/flow/rxeq_top_eco1.
# Its netlist is what ECO 1 copies cones from, and what sign-off's equiv compares both ECO levels
# with.
rxeq_top_eco1.base := rxeq_top
ECO1_RTL = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT)/build/eco1/rtl/top/*.sv))
rxeq_top_eco1.orfs_args = TILE_ABSTRACT=$(TILE_ABSTRACT) TILE_GDS=$(TILE_MERGE_GDS) VERILOG_FILES='$(ECO1_RTL)'
rxeq_top_eco1.synth.inputs = flow/rxeq_top/synth.mk rtl/common/*.sv build/eco1/rtl/top/*.sv flow/scripts/synth.tcl \
	flow/rxeq_top/keep_registers.tcl flow/rxeq_top/config.mk $(TILE_ABSTRACT)/rxeq_tile_slow.lib

eco1-synth: eco1-src $(TILE_ABSTRACT)/rxeq_tile.lef
	$(call run_stage,rxeq_top_eco1,synth)

# rxeq_top_eco1: release 1.0's final top with the patch
# eco_cones.py finds the gates of the patched netlist that the released database lacks, and
# eco_patch.tcl copies them in, with the new registers as scan flops, places them in free sites
# near their connections (every start cell locked, the riser's column kept free), and lists the
# nets whose pins changed. eco_route.tcl routes just those nets against the held layout. The
# level's metal-free swap round then runs on the extracted result, as release 1.0's did.
ECO1_ARGS := ECO_PREFIX=eco1 ECO_RISER_CLEAR_UM=3 ECO_KEEP_OUT_UM=1.08 ECO_FILL_MARGIN_UM=5 ECO_MAX_DISPLACEMENT_UM=20 \
	ECO_CLOCK_FLOPS='u_core_regs.*'
# The swap round after the copy aims past the ECO's own setup goal (+6.6 ps at SS), takes any
# faster flavour and keeps the grade's hold guards, since the copied cones have none of the
# released rounds' swaps.
ECO1_SWAP_ARGS := ECO_METAL_FREE=1 ECO_SWAP_STEPS=all ECO_SWAP_GAIN=path ECO_SWAP_BARRED=1 ECO_MAX_SWAPS=3000 \
	ECO_SETUP_MARGIN=8 ECO_SLVT_LIMIT_PCT=28 ECO_HOLD_GUARD=20 ECO_HOLD_GUARD_INSIDE=10
functional_eco.result = results/6_eco.done
functional_eco.vars = NUM_CORES=$(NUM_CORES) $(ECO1_ARGS) $(ECO1_SWAP_ARGS)
define functional_eco.steps
rm -f $(BUILD)/$(1)/results/6_eco.done
mkdir -p $(BUILD)/$(1)/reports
openroad -python -exit $(PROJECT)/flow/scripts/db_cells.py $(TOP_RESULTS)/6_final.odb $(BUILD)/$(1)/results/released_cells.txt
python3 $(PROJECT)/flow/scripts/eco_cones.py --released $(TOP_RESULTS)/1_2_yosys.v \
	--patched $(BUILD)/$(1)/results/1_2_yosys.v --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	--database-cells $(BUILD)/$(1)/results/released_cells.txt \
	--out $(BUILD)/$(1)/results/eco_patch.json --tcl $(BUILD)/$(1)/results/eco_patch.tcl \
	> $(BUILD)/$(1)/reports/eco_cones.txt
rm -rf $(BUILD)/$(1)_patch && mkdir -p $(BUILD)/$(1)_patch/results
$(call orfs,$(1)) $(call eco_work,$(1)_patch) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_patch.tcl \
	RUN_LOG_NAME_STEM=6_eco_patch ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_PATCH=$(BUILD)/$(1)/results/eco_patch.tcl \
	ECO_OUT_ODB=$(BUILD)/$(1)_patch/results/6_eco_patch.odb ECO_ROUTE_NETS=$(BUILD)/$(1)_patch/results/route_nets.txt \
	ECO_REMOVED=$(BUILD)/$(1)_patch/results/removed_cells.txt ECO_FROZEN_EXCEPT=$(BUILD)/$(1)/results/frozen_except.toml \
	$(ECO1_ARGS)
$(call orfs,$(1)) $(call eco_work,$(1)_patch) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_route.tcl \
	RUN_LOG_NAME_STEM=6_eco_route ECO_ROUTE_ODB=$(BUILD)/$(1)_patch/results/6_eco_patch.odb \
	ECO_ROUTE_NETS=$(BUILD)/$(1)_patch/results/route_nets.txt ECO_ROUTE_RESULT=$(BUILD)/$(1)_patch/results/6_1_fill.odb
cp $(TOP_RESULTS)/6_final.sdc $(BUILD)/$(1)_patch/results/6_1_fill.sdc
$(call orfs,$(1)) $(call eco_work,$(1)_patch) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_except.tcl RUN_LOG_NAME_STEM=6_eco_except \
	ECO_EXCEPT_ODB=$(BUILD)/$(1)_patch/results/6_1_fill.odb ECO_ROUTE_NETS=$(BUILD)/$(1)_patch/results/route_nets.txt \
	ECO_FROZEN_EXCEPT=$(BUILD)/$(1)/results/frozen_except.toml
cmp $(BUILD)/$(1)/results/frozen_except.toml signoff/rxeq_top_eco1_frozen.toml || \
	{ echo "ECO 1 changes other names than signoff/rxeq_top_eco1_frozen.toml excepts; commit the new list after review"; exit 1; }
$(call orfs,$(1)) $(call eco_work,$(1)_patch) do-6_report do-gds
cp $(BUILD)/$(1)_patch/results/6_1_fill.sdc $(BUILD)/$(1)_patch/results/6_final.sdc
$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(1)_patch/results/6_final.$(ext) $(BUILD)/$(1)/results/6_patched.$(ext) &&) true
$(call orfs,$(1)) $(call eco_work,$(1)_patch) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_paths.tcl RUN_LOG_NAME_STEM=6_eco_paths \
	ECO_PATHS_ODB=$(BUILD)/$(1)/results/6_patched.odb ECO_PATCH=$(BUILD)/$(1)/results/eco_patch.tcl \
	ECO_PATHS_REPORT=$(BUILD)/$(1)/reports/eco_paths_patched.txt
signoff run signoff/$(1).toml --only slack -D final=6_patched -j $(NUM_CORES) --out build/signoff/$(1)_patched || true
python3 $(PROJECT)/flow/scripts/signoff_slack.py build/signoff/$(1)_patched/report.json > $(BUILD)/$(1)/results/6_patched_slack.txt
rm -rf $(BUILD)/$(1)_eco
$(call orfs,$(1)) $(call eco_dirs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	ECO_ODB=$(BUILD)/$(1)/results/6_patched.odb ECO_SPEF=$(BUILD)/$(1)/results/6_patched.spef \
	ECO_SIGNOFF_SLACK="$$(cat $(BUILD)/$(1)/results/6_patched_slack.txt)" ECO_REQUIRE_SIGNOFF_SLACK=1 $(ECO1_SWAP_ARGS)
if [ -f $(BUILD)/$(1)_eco/results/6_1_fill.odb ]; then \
	$(call orfs,$(1)) $(call eco_dirs,$(1)) do-6_report do-gds && \
	$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(1)_eco/results/6_final.$(ext) $(BUILD)/$(1)/results/6_final.$(ext) &&) true; \
else \
	$(foreach ext,$(FINAL_FILES),cp $(BUILD)/$(1)/results/6_patched.$(ext) $(BUILD)/$(1)/results/6_final.$(ext) &&) true; \
fi
$(call orfs,$(1)) $(call eco_work,$(1)_patch) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_paths.tcl RUN_LOG_NAME_STEM=6_eco_paths_final \
	ECO_PATHS_ODB=$(BUILD)/$(1)/results/6_final.odb ECO_PATCH=$(BUILD)/$(1)/results/eco_patch.tcl \
	ECO_PATHS_REPORT=$(BUILD)/$(1)/reports/eco_paths_final.txt
touch $(BUILD)/$(1)/results/6_eco.done
endef

rxeq_top_eco1.functional_eco.inputs = $(rxeq_top.read) flow/rxeq_top/route.mk constraints/rxeq_top.sdc \
	signoff/rxeq_top_eco1.toml signoff/rxeq_top_eco1_frozen.toml flow/scripts/db_cells.py flow/scripts/eco_cones.py flow/scripts/eco_patch.tcl \
	flow/scripts/eco_blocking.py flow/scripts/eco_except.tcl flow/scripts/eco_route.tcl flow/scripts/eco_route_held.tcl flow/scripts/eco_route_check.tcl \
	flow/scripts/wire_shapes.tcl flow/scripts/eco_paths.tcl flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/signoff_slack.py \
	$(BUILD)/rxeq_top_eco1/results/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.odb \
	$(TOP_RESULTS)/6_final.spef $(TILE_GDS)

.PHONY: top-eco-eco1
top-eco-eco1: eco1-synth top-eco
	$(call run_stage,rxeq_top_eco1,functional_eco)

# rxeq_top_113g_eco1: rxeq_top_eco1 taken through the grade's round, as release 1.1's top was
# taken from release 1.0's
rxeq_top_113g_eco1.base := rxeq_top
rxeq_top_113g_eco1.start := rxeq_top_eco1
rxeq_top_113g_eco1.orfs_args = TILE_ABSTRACT=$(GRADE_TILE_VIEWS) TILE_GDS=$(GRADE_TILE_MERGE_GDS)
rxeq_top_113g_eco1.grade_eco.inputs = flow/rxeq_top/config.mk flow/rxeq_top/setRC.tcl $(GRADE_TILE_VIEWS)/rxeq_tile.lef \
	$(GRADE_TILE_VIEWS)/rxeq_tile_slow.lib $(GRADE_TILE_VIEWS)/rxeq_tile_fast.lib flow/rxeq_top/route.mk \
	constraints/rxeq_top.sdc signoff/rxeq_top_113g_eco1.toml flow/scripts/eco.tcl flow/scripts/eco_swap.tcl \
	flow/scripts/signoff_slack.py flow/scripts/strip_kit_cells.py $(BUILD)/rxeq_tile_113g/results/6_final.gds \
	$(BUILD)/rxeq_top_eco1/results/6_final.odb $(BUILD)/rxeq_top_eco1/results/6_final.spef

.PHONY: top-eco-113g-eco1
top-eco-113g-eco1: tile-abstract-113g top-eco-eco1
	$(call run_stage,rxeq_top_113g_eco1,grade_eco)
