# rxeq_tile on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = rxeq_tile
export DESIGN_NICKNAME = rxeq_tile
export FLOW_SCRIPTS = $(PROJECT)/flow/scripts
TILE_DIR = $(PROJECT)/flow/rxeq_tile

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT)/constraints/rxeq_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

# corners
# Synthesis maps at the slow corner. Repair sees both corners, so hold is
# fixed where it binds.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT

# routing layers
# Everything of the tile stays on M5 and below, so the top owns M6 and up.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# wire parasitics
export LAYER_PARASITICS_FILE = $(TILE_DIR)/setRC.tcl

# stage settings
# Each stage's own settings stand in a file of their own, so that an edit
# reruns the level from that stage and not from synthesis.
include $(TILE_DIR)/synth.mk
include $(TILE_DIR)/floorplan.mk
include $(TILE_DIR)/place.mk
include $(TILE_DIR)/cts.mk
include $(TILE_DIR)/route.mk
