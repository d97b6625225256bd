# rxeq_top on ASAP7, with 16 rxeq_tile abstracts

export PLATFORM = asap7
export DESIGN_NAME = rxeq_top
export DESIGN_NICKNAME = rxeq_top
export FLOW_SCRIPTS = $(PROJECT)/flow/scripts
TOP_DIR = $(PROJECT)/flow/rxeq_top
TILE_ABSTRACT ?= $(PROJECT)/build/flow/rxeq_tile/views

# The tile comes in as its Liberty view only, so its RTL stays out.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT)/constraints/rxeq_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 903.3

# tile abstract, and the routed tile's layout for the GDS merge
TILE_GDS ?= $(PROJECT)/build/flow/rxeq_tile/results/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/rxeq_tile.lef
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/rxeq_tile_slow.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/rxeq_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/rxeq_tile_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/keep_registers.tcl

# floorplan
# floorplan.tcl sets the die from the tile's size and footprint.tcl places
# the tiles and the pins.
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# The tiles are placed by footprint.tcl. The macro placer then finds them
# fixed, and its halo must let them fit the core.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# output_stage.tcl fixes the decision output registers at the east edge. It
# runs after the grid, because pdngen cuts the rails around fixed cells and
# leaves those cells unpowered.
export POST_PDN_TCL = $(TOP_DIR)/output_stage.tcl

# The platform gives M8 and M9 no resistance.
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setRC.tcl

# placement
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# routing layers
# Signals on M2 to M7, over the tiles on M6 and M7. M8 and M9 carry supply
# only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# clock tree
# clock_trunk.tcl builds the binary trunk along the south strip and gives
# the tree builder the taps only. clock_balance.tcl then delays the top's
# registers to the tiles' own insertion, from the tiles' views. Repair waits
# for the tree, so the port budgets are read against it.
export TOP_DIR
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5

# routing and finish
# post_grt.tcl repairs on global-route parasitics and routes again in full.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/setRC.tcl
export SKIP_REPORT_METRICS = 1
