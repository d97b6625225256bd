# rxeq_tile on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = rxeq_tile
export DESIGN_NICKNAME = rxeq_tile
export FLOW_SCRIPTS = $(PROJECT)/flow/scripts
TILE_DIR = $(PROJECT)/flow/rxeq_tile

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT)/constraints/rxeq_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 903.3

# corners
# Synthesis maps at the slow corner. Repair sees both corners, so hold is
# fixed where it binds.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# The stock adder map (FAx1, HAxp5) is slow for the FFE multipliers, so
# adders are left to the generic mapping.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# 58% of the scan-swapped cell area, 1:2 width to height. floorplan.tcl
# rescales the figure for the SDFH swap that follows.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# placement
export PLACE_DENSITY ?= 0.72
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# routing layers
# Everything of the tile stays on M5 and below, so the top owns M6 and up.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# wire parasitics
export LAYER_PARASITICS_FILE = $(TILE_DIR)/setRC.tcl

# clock tree
# Large LVT buffers on M5 keep the tree from the south-edge pin near 150 ps.
# Repair waits for the tree, so post_cts.tcl can read the port budgets
# against it.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5

# routing and finish
export SKIP_REPORT_METRICS = 1
