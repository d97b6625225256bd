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
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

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

# The platform gives M8 and M9 no resistance.
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setRC.tcl

# routing layers
# Signals on M2 to M7, over the tiles on M6 and M7. M8 and M9 carry supply
# only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# stage settings
# Each stage's own settings stand in a file of their own, so that an edit
# reruns the level from that stage and not from synthesis.
include $(TOP_DIR)/synth.mk
include $(TOP_DIR)/floorplan.mk
include $(TOP_DIR)/place.mk
include $(TOP_DIR)/cts.mk
include $(TOP_DIR)/route.mk
