export PLATFORM = ihp-sg13g2

# KIT MACROS
include $(FLOW_ROOT)/flow/common/macros.mk
export WITHDRAWN_MACROS

export ADDITIONAL_LEFS += $(foreach m,$(KIT_MACROS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(KIT_MACROS),$(KIT_DIR)/gds/$(m).gds)

# The SRAM views state max_capacitance in farads (6.4e-14) where their unit is the
# picofarad, which stops repair. The flow reads copies made by the root Makefile with
# the limit in picofarads.
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(KIT_MACROS),$(KIT_VIEWS)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(KIT_MACROS),$(KIT_VIEWS)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(KIT_MACROS),$(KIT_VIEWS)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS += $(ADDITIONAL_SLOW_LIBS)

# Pads are not part of this block.
export LOAD_ADDITIONAL_FILES = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis maps against the slow corner, where timing is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# State machines keep the RTL's encoding. In rel-9 synthesis recoded the allocator's two-bit
# job state into four bits, and sign-off's rtl check, which pairs each register with its RTL
# register, failed on the 107 registers of that machine while equiv passed.
#
# Read ports keep their registers where the RTL has them (-nordff). In rel-11 Yosys turned the
# merger's rate decode of the packet type into a 16-entry ROM and merged it with the header
# checker's output registers, which left two flip-flops without an RTL partner, and the top's
# rtl check failed on the merger's rate register. Synthesized with -nordff, the top passes it,
# and the partition's netlist comes out the same, byte for byte.
export SYNTH_ARGS = -nofsm -nordff

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export SCAN_CELL_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl
export SYNC_FIRST_STAGE = *stage1*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair keeps nets 15% inside their limits, so that they stay inside after extraction:
# an SRAM output repaired to 64 fF read 68 fF at sign-off.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15

# CLOCK TREE
include $(FLOW_ROOT)/flow/common/cts.mk

# ROUTING
export MIN_ROUTING_LAYER = Metal2

# FINISH
# Decap cells break M1.b next to some cells, so rows are filled with plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
