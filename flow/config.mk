FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# DESIGN
export DESIGN_NAME = getxo_ete
export DESIGN_NICKNAME = getxo_ete
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/getxo_ete_func.sdc
export FUNC_SDC = $(SDC_FILE)

# LIBRARIES
# Synthesis maps to RVT and LVT, and repair may also take SLVT. RVT comes first, so the clock tree,
# taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
# SRAM_MACROS comes from the project Makefile: the point-buffer macro first, then the hypothesis SRAM.
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SRAM_COUNT = 9
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
# DFFHQx4 has no scan twin. The platform file overwrites this list, so the root Makefile passes it again
# on the command line.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# FLOORPLAN
# The outline was sized at 54% starting utilization and frozen with the RTL. The core is given on whole
# sites and rows, so the floorplan keeps it exactly.
export DIE_AREA = 0 0 182.278 121.525
export CORE_AREA = 3.024 2.160 179.226 119.340
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SKIP_REPAIR_TIE_FANOUT = 0

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export TNS_END_PERCENT = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
