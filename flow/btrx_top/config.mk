export DESIGN_NAME = btrx_top
export DESIGN_NICKNAME = btrx_top
LEVEL_DIR = $(FLOW_ROOT)/flow/btrx_top

include $(FLOW_ROOT)/flow/common/kit.mk

# PARTITION VIEWS
# The partition is read from its Liberty view, without its RTL, which would give slang a
# parameter that the view lacks. Before the partition has views (PART_VIEWS=none), the
# top's netlist for early constraint checks keeps the partition as a black box.
ifneq ($(PART_VIEWS),none)
export ADDITIONAL_LEFS += $(PART_RESULTS)/btrx_part.lef
export ADDITIONAL_GDS += $(PART_RESULTS)/6_final.gds
export ADDITIONAL_SLOW_LIBS += $(PART_RESULTS)/btrx_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(PART_RESULTS)/btrx_part_fast.lib
export ADDITIONAL_TYP_LIBS += $(PART_RESULTS)/btrx_part_typ.lib
export VERILOG_FILES = $(filter-out %/btrx_part.sv,$(DESIGN_FILES))
else
export SYNTH_BLACKBOXES = btrx_part
export VERILOG_FILES = $(DESIGN_FILES)
endif

# SOURCES
export SDC_FILE = $(LEVEL_DIR)/btrx_top.sdc
export BTRX_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9708

# FLOORPLAN
# Four partitions in two rows, a spine between the rows, a channel between the columns and
# a margin all round, each a whole number of sites (0.48 um) and rows (3.78 um) wide.
include $(FLOW_ROOT)/flow/common/sizes.mk
export PART_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 7.68 + $(PART_SITES) * 0.48 }')
export PART_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", 7.56 + $(PART_ROWS) * 3.78 }')
export TOP_MARGIN_X = 19.20
export TOP_MARGIN_Y = 18.90
export TOP_CHANNEL = 48.00
export TOP_SPINE = 200.34
TOP_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 2 * ($(TOP_MARGIN_X) + $(PART_WIDTH)) + $(TOP_CHANNEL) }')
TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", 2 * ($(TOP_MARGIN_Y) + $(PART_HEIGHT)) + $(TOP_SPINE) }')
export DIE_AREA := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(shell awk 'BEGIN { printf "3.84 3.78 %.2f %.2f", $(TOP_WIDTH) - 3.84, $(TOP_HEIGHT) - 3.78 }')
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/setup.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PIN_PITCH_SIDE = 1.68
export PIN_PITCH_SOUTH = 2.40

# PLACEMENT
export PLACE_DENSITY = 0.55
# Repair buffers that land in the blocked channel between the columns are taken to the
# nearest free rows, which can be several hundred microns away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 1000}

# CLOCK TREE
export PRE_CTS_TCL = $(LEVEL_DIR)/trunk.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# ROUTING
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ECO
export ECO_CLOCK_TCL = $(LEVEL_DIR)/clock_balance.tcl
# Rerouting repaired nets costs setup after the round. In rel-5's trial the last round ended
# at +0.251 ns on its own estimate and flat timing read +0.20 ns at the merger's stale compare,
# so the rounds aim 0.3 ns above zero to leave the 0.2 ns that the closure asks for.
export ECO_SETUP_MARGIN = 0.3
# rel-6's worst setup path (+0.176 ns at the slow corner on the finished top, to the enable of
# the merger's input clock gate) spent 1.16 ns in an a22oi_1 that drove a 104 fF wire at
# 1.37 ns of slew, and 0.70 ns in an o21ai_1 at 1.02 ns; 1,699 pins of the finished top were
# slower than 1.0 ns, against the kit's 2.51 ns limit. Repair at placement and in the ECO
# rounds keeps every net of the top to 40% of that limit (1.0 ns), so such wires get a
# buffer beside their driver.
export SLEW_MARGIN = 60
export MAX_ROUTING_LAYER = TopMetal2
