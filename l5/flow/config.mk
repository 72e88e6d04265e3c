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
