KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# The 2048x64 SRAM was withdrawn from the memory release. It is dropped from every
# list that the flow reads, so that a netlist that still instantiates it fails to link.
WITHDRAWN_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist
KIT_MACROS = $(filter-out $(WITHDRAWN_MACROS),$(basename $(notdir $(wildcard $(KIT_DIR)/lef/RM_IHPSG13_*.lef))))
KIT_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
