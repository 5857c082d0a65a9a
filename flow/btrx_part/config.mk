export DESIGN_NAME = btrx_part
export DESIGN_NICKNAME = btrx_part
LEVEL_DIR = $(FLOW_ROOT)/flow/btrx_part

include $(FLOW_ROOT)/flow/common/kit.mk

# SOURCES
export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(LEVEL_DIR)/btrx_part.sdc
export BTRX_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9708

# SYNTHESIS
# ABC's default script maps the partition into 43,710 cells besides buffers and ties, against
# 56,073 with the kit's delay script, at the same placed slack (+0.70 ns against +0.74 ns).
export ABC_AREA = 0

# FLOORPLAN
# The core is counted in sites (0.48 um) and rows (3.78 um), inside a margin of eight
# sites and one row, so that rows and routing tracks share one grid.
include $(FLOW_ROOT)/flow/common/sizes.mk
export CORE_AREA := $(shell awk 'BEGIN { printf "3.84 3.78 %.2f %.2f", 3.84 + $(PART_SITES) * 0.48, 3.78 + $(PART_ROWS) * 3.78 }')
export DIE_AREA := $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", 7.68 + $(PART_SITES) * 0.48, 7.56 + $(PART_ROWS) * 3.78 }')
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/setup.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_HALO_PIN_SIDE = 10
export MACRO_HALO = 20
export PIN_LAYER = Metal4
export PIN_PITCH = 3.84

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/common/clock_wires.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export SRAM_CLOCK_LEAD = 0.5

# ROUTING
export MAX_ROUTING_LAYER = TopMetal1
