# The level runs the base's flow, macro row and pins in an outline of its own.
L5_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(abspath $(L5_DIR)/../flow)
include $(FLOW_DIR)/config.mk

# FLOORPLAN
# Sized by the rule of the specification's section Floorplan from the level's synthesized netlist: 7,717.0 um2
# of cells (LEF areas) and 4,213.4 um2 of macros at 54% and a height-to-width ratio of 0.6667, the core on
# whole sites (3,371) and rows (449) from the base's lower-left corner, and the base's margins on every side
# (specification, section Derivative L5 (1.6)).
export DIE_AREA = 0 0 188.110 125.575
export CORE_AREA = 3.024 2.160 185.058 123.390

# PLACEMENT
# The spare plan of release 1.4 with two AO22 and two AOI21 in every register cluster, so that a change at
# the interrupt register finds four of each within its two clusters, and a grid cluster at the fifth lane.
# Grid clusters hold one clk flop instead of two, which saves about 0.1 mW of clock power. The 1.4.1 change
# took all four of its flops from the register clusters, which keep theirs.
export SPARE_REGISTER_GATES = {NAND2x1 R 2} {NOR2x1 R 2} {AOI21x1 R 2} {OAI21x1 R 1} {AOI22x1 R 1} {AO22x1 R 2} \
  {XOR2x1 R 1} {INVx2 R 2} {BUFx2 R 1} {BUFx4 R 1}
export SPARE_UNIT_CLUSTERS = spare_l4 u_pass_ctrl.g_lane*4*.u_lane.*
export SPARE_GRID_FLOPS = clk 1

# CLOCK TREE
# Each SRAM branch leads its launching registers for hold at the fast corner (flow/sram_clock_lead.tcl), the
# rule of release 1.5.1, with its 2 ps allowance for the extracted layout.
export SRAM_HOLD_ALLOWANCE = 2
