# The derivative runs the base's flow with its own macros, constraints and macro row.
W64_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(abspath $(W64_DIR)/../flow)
include $(FLOW_DIR)/config.mk

# DESIGN
export SDC_FILE = $(W64_DIR)/constraints/getxo_ete_func.sdc
export FUNC_SDC = $(SDC_FILE)

# LIBRARIES
export SRAM_COUNT = 5

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(W64_DIR)/flow/floorplan.tcl

# PLACEMENT
# Two AO22 and two AOI21 in every register cluster, so that a change at the interrupt register finds four
# of each within its two clusters.
export SPARE_REGISTER_GATES = {NAND2x1 R 2} {NOR2x1 R 2} {AOI21x1 R 2} {OAI21x1 R 1} {AOI22x1 R 1} {AO22x1 R 2} \
  {XOR2x1 R 1} {INVx2 R 2} {BUFx2 R 1} {BUFx4 R 1}

# CLOCK TREE
# Each SRAM branch leads its launching registers for hold at the fast corner (flow/sram_clock_lead.tcl).
# The extracted layout of release 1.5 clocked the launching registers up to 2.0 ps earlier against their
# macro than the clock-tree stage had estimated, so the rule aims 2 ps above the flow's hold margin.
export SRAM_HOLD_ALLOWANCE = 2
