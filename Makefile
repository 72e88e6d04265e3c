SHELL := /bin/bash
include tools/tools.mk

DESIGN := getxo_ete
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

# A derivative level runs the same rules with its own design JSON, constraints, flow configuration and
# macros (w64/w64.mk).
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC ?= constraints/getxo_ete_func.sdc
SHIFT_SDC ?= constraints/getxo_ete_shift.sdc
FLOW_CONFIG ?= flow/config.mk
LEVEL_FLOW_FILES ?=
SRAM_MACROS ?= fakeram7_256x32 fakeram_256x128
export SRAM_MACROS
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# Synthesis keeps the 889 ps clock of release 1.2, so that the netlist's starting utilization stays at the
# 54% that sized the outline. Placement and the clock-tree stage repair it to the constraints' 800 ps.
SYNTH_PERIOD_PS := 889

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
  SYNTH_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) NUM_CORES=$(FLOW_THREADS) \
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*"
export_stage = EXPORT_DATABASE=$(1) EXPORT_DEF=$(2) $(3) $(OPENROAD_EXE) -exit -no_init flow/export.tcl

.PHONY: all synth floorplan place cts route gds views ci-flow equivalence early floorplan-check report image ci signoff signoff-889 FORCE
all: gds
FORCE:

# CONTENT STAMPS
# A stamp changes only when the content of its inputs or the tool settings do, so a stage reruns on a
# real change and not on a touched file.
define stamp
$(STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),,$(SYNTH_SETTINGS) period=$(SYNTH_PERIOD_PS)))
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) $(LEVEL_FLOW_FILES) flow/floorplan.tcl flow/pins.tcl \
  flow/north_pin_order.txt flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl,$(SYNTH_NETLIST),$(LAYOUT_SETTINGS)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb $(FLOW_CONFIG) $(LEVEL_FLOW_FILES) flow/scan_stitch.tcl flow/scan_common.tcl flow/spares.tcl \
  flow/place_repair.tcl, \
  $(BUILD)/floorplan/$(DESIGN).def,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(FUNC_SDC) $(FLOW_CONFIG) $(LEVEL_FLOW_FILES) flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clocks.tcl flow/sram_clock_lead.tcl \
  flow/scan_order.tcl flow/scan_common.tcl, \
  $(BUILD)/place/$(DESIGN).def,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb $(FLOW_CONFIG) $(LEVEL_FLOW_FILES) flow/route_pre.tcl,$(BUILD)/cts/$(DESIGN).def, \
  $(LAYOUT_SETTINGS)))
$(eval $(call stamp,gds,$(RESULTS)/5_route.odb $(FLOW_CONFIG) $(LEVEL_FLOW_FILES) flow/final_rc.tcl,$(BUILD)/route/$(DESIGN).def, \
  $(LAYOUT_SETTINGS)))

# SYNTHESIS
synth: $(SYNTH_NETLIST)
define synthesize_netlist
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(1)" SYNTH_SDC=$(FUNC_SDC) CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	  SYNTH_OUT=$(@D) SYNTH_NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(synthesize) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@tail -4 $(@D)/synth.log
endef
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	$(call synthesize_netlist,$(RTL_FILES))

# FLOORPLAN
floorplan: $(BUILD)/floorplan/$(DESIGN).def
$(BUILD)/floorplan/$(DESIGN).def: $(STAMPS)/floorplan.sha256
	@mkdir -p $(@D) $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call export_stage,$(RESULTS)/2_floorplan.odb,$@)

# PLACEMENT
place: $(BUILD)/place/$(DESIGN).def
$(BUILD)/place/$(DESIGN).def: $(STAMPS)/place.sha256
	@mkdir -p $(@D)
	$(ORFS) do-place
	$(call export_stage,$(RESULTS)/3_place.odb,$@,EXPORT_NETLIST=$(BUILD)/place/$(DESIGN).v \
	  EXPORT_EQUIVALENCE_NETLIST=$(BUILD)/place/$(DESIGN).equivalence.v)
	cp $(RESULTS)/scan_chains.txt $(BUILD)/place/scan_chains.txt

# CLOCK TREE
cts: $(BUILD)/cts/$(DESIGN).def
$(BUILD)/cts/$(DESIGN).def: $(STAMPS)/cts.sha256
	@mkdir -p $(@D)
	$(ORFS) do-cts
	$(call export_stage,$(RESULTS)/4_cts.odb,$@)
	cp $(RESULTS)/scan_chains_cts.txt $(BUILD)/cts/scan_chains.txt

# ROUTING
route: $(BUILD)/route/$(DESIGN).def
$(BUILD)/route/$(DESIGN).def: $(STAMPS)/route.sha256
	@mkdir -p $(@D)
	$(ORFS) do-route
	$(call export_stage,$(RESULTS)/5_route.odb,$@)

# FILL, FINAL REPORT AND GDS
gds: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/gds.sha256
	@mkdir -p $(@D)
	$(ORFS) do-finish do-gds
	$(call export_stage,$(RESULTS)/6_final.odb,$(BUILD)/final/$(DESIGN).def,EXPORT_NETLIST=$(BUILD)/final/$(DESIGN).v)
	cp $(RESULTS)/6_final.gds $@

# CHECKS
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR)

# The timer passes no clock through a clock gate whose test enable is held at 1, so the shift mode is
# judged for unmatched names only. The early sign-off run judges its endpoints.
ci-flow: place
	@mkdir -p $(BUILD)/checks
	$(CHECK_ENV) CHECK_DEF=$(BUILD)/place/$(DESIGN).def CHECK_SDC=$(FUNC_SDC) CHECK_ENDPOINTS=1 \
	  openroad -exit -no_init scripts/ci_checks.tcl > $(BUILD)/checks/func.log 2>&1 || \
	  (grep "ci_checks" $(BUILD)/checks/func.log; exit 1)
	$(CHECK_ENV) CHECK_DEF=$(BUILD)/place/$(DESIGN).def CHECK_SDC=$(SHIFT_SDC) CHECK_ENDPOINTS=0 \
	  openroad -exit -no_init scripts/ci_checks.tcl > $(BUILD)/checks/shift.log 2>&1 || \
	  (grep "ci_checks" $(BUILD)/checks/shift.log; exit 1)
	@if grep -H "not found" $(BUILD)/checks/func.log $(BUILD)/checks/shift.log; then \
	  echo "ci-flow: FAIL: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: PASS"

floorplan-check: place
	$(CHECK_ENV) CHECK_DEF=$(BUILD)/place/$(DESIGN).def CHECK_CHAINS=$(BUILD)/place/scan_chains.txt \
	  CHECK_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep check_floorplan; \
	  exit $${PIPESTATUS[0]}
	python3 scripts/check_pin_order.py $(BUILD)/place/$(DESIGN).def flow/north_pin_order.txt
	python3 scripts/check_utilization.py $(BUILD)/place/$(DESIGN).def --netlist $(SYNTH_NETLIST)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def

equivalence: place
	$(call prove_equivalence,$(DESIGN),$(RTL_FILES),$(BUILD)/place/$(DESIGN).equivalence.v,$(BUILD)/synth/stages)

# STAGE REPORTS
# Setup and hold with the flow's own parasitics: placement estimates before routing, extraction after.
report_stage = REPORT_DATABASE=$(RESULTS)/$(1).odb REPORT_SDC=$(FUNC_SDC) REPORT_CLOCKS=$(2) \
  REPORT_PARASITICS=$(3) REPORT_CORNER=$(4) REPORT_FAILING_PATHS=$(BUILD)/reports/$(1)_$(4).failing.tsv \
  REPORT_SPEF=$(BUILD)/reports/$(1)_$(4).spef \
  $(REPORT_HOOK) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_EXE) -threads 2 -exit flow/report_stage.tcl \
  > $(BUILD)/reports/$(1)_$(4).txt 2>&1
report: gds
	@mkdir -p $(BUILD)/reports
	$(call report_stage,3_place,ideal,placement,SS)
	$(call report_stage,4_cts,propagated,placement,SS)
	$(call report_stage,6_final,propagated,extracted,SS)
	$(call report_stage,6_final,propagated,extracted,FF)
	@grep -H -E "^(wns|tns|worst slack|cells)" $(BUILD)/reports/*.txt

# SRAM CLOCK TRACE
# Each SRAM's clock path against its launching registers, from this build's clock-tree stage log and from
# the extracted layout of sign-off run RUN at FF and SS (make w64-sram-clock-trace RUN=final151). The
# margin is the flow's HOLD_SLACK_MARGIN.
TRACE_HOLD_MARGIN := 10
.PHONY: sram-clock-trace
sram-clock-trace:
	$(if $(RUN),,$(error sram-clock-trace needs RUN, the name of a sign-off run of this layout))
	@mkdir -p $(BUILD)/reports
	for corner in FF SS; do \
	  REPORT_CORNER=$$corner REPORT_RUN=build/signoff/$(RUN) REPORT_SDC=$(FUNC_SDC) \
	    HOLD_SLACK_MARGIN=$(TRACE_HOLD_MARGIN) $(CHECK_ENV) openroad -threads 4 -exit -no_init scripts/sram_clock_trace.tcl \
	    > $(BUILD)/reports/sram_trace_$(RUN)_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/sram_clock_trace.py --stages --margin $(TRACE_HOLD_MARGIN) --title "SRAM clock trace of run $(RUN)" \
	  $(RUN)=$(ORFS_WORK)/logs/asap7/$(DESIGN)/base/4_1_cts.log \
	  $(RUN)=$(BUILD)/reports/sram_trace_$(RUN)_FF.log@FF $(RUN)=$(BUILD)/reports/sram_trace_$(RUN)_SS.log@SS \
	  > $(BUILD)/reports/sram_trace_$(RUN).rst

# The small picture in doc/ is the one that the README shows. The display settings and labels need the
# GUI, which runs without a screen here.
LAYOUT_IMAGE ?= doc/layout.png
image: gds
	@mkdir -p $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD)/final/$(DESIGN).def \
	  IMAGE_RESOLUTION=0.1 IMAGE_FILE=$(BUILD)/reports/$(DESIGN).png \
	  openroad -gui -no_splash -no_init flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD)/final/$(DESIGN).def \
	  IMAGE_RESOLUTION=0.3 IMAGE_FILE=$(LAYOUT_IMAGE) openroad -gui -no_splash -no_init flow/layout_image.tcl

# FLOORPLAN PICTURES
# The router reads the gcell usage back from its own global route database, which is newer than the open
# tools read. RUN names the run that made the layout (make floorplan-images RUN=full5).
FLOORPLAN_IMAGES ?= doc
UNITS_IMAGE ?= $(FLOORPLAN_IMAGES)/floorplan_units.png
USAGE_IMAGE ?= $(FLOORPLAN_IMAGES)/north_edge_usage.png
PYTHON_EXE ?= python3
.PHONY: floorplan-images
floorplan-images: gds
	$(if $(RUN),,$(error floorplan-images needs RUN, the name of the run that made the layout))
	@mkdir -p $(BUILD)/reports $(dir $(UNITS_IMAGE) $(USAGE_IMAGE))
	USAGE_DATABASE=$(RESULTS)/5_1_grt.odb USAGE_FILE=$(BUILD)/reports/route_usage.tsv \
	  $(OPENROAD_EXE) -threads 2 -exit -no_init flow/route_usage.tcl > $(BUILD)/reports/route_usage.log 2>&1 || \
	  (tail -5 $(BUILD)/reports/route_usage.log; exit 1)
	$(PYTHON_EXE) scripts/floorplan_images.py --def $(BUILD)/final/$(DESIGN).def --netlist $(BUILD)/final/$(DESIGN).v \
	  --lef-dir $(PLATFORM_DIR)/lef --usage $(BUILD)/reports/route_usage.tsv --run $(RUN) \
	  --units-image $(UNITS_IMAGE) --usage-image $(USAGE_IMAGE) \
	  --usage-table $(BUILD)/reports/north_edge_usage.rst

# METAL-ONLY ECO
# A later change to the routed layout comes as patches of the sources (ECO_PATCH, applied in order) and
# lists of the registers whose next state they change and of their new flops with their clocks
# (ECO_CHANGES). The patches are applied to a copy of the sources, and synthesis of that copy gives the
# cones of the changed registers. They are mapped onto the kinds of the spare cells, each cell takes a
# spare, and only the nets whose pins change are routed again, with every other wire held as it is.
# Release 1.4.2 is made so on release 1.4, with the overflow interrupt of release 1.4.1 and the ready
# outputs that fall at the edge that first samples a reset input low.
ECO_BUILD := $(BUILD)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_WORK := $(ECO_BUILD)/eco
ECO_PATCH ?= eco/overflow_interrupt.patch eco/ready_reset.patch
ECO_CHANGES ?= eco/overflow_interrupt.txt eco/ready_reset.txt
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_THREADS ?= $(FLOW_THREADS)
ECO_ORFS := $(ORFS) FLOW_VARIANT=eco
SPARE_KINDS := NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 AO22x1 XOR2x1 INVx2 BUFx4
SOURCE_FILES := $(RTL_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(ECO_THREADS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  ECO_REPORTS=$(ECO_WORK)/reports

$(eval $(call stamp,eco_src,$(SOURCE_FILES) design.json $(wildcard tb/*.sv) $(ECO_PATCH),,))
$(eval $(call stamp,eco_cones,$(RESULTS)/6_final.odb $(ECO_CHANGES) scripts/eco_cones.py scripts/eco_spares.py \
  scripts/gate_netlist.py tools/eco_map.tcl $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(BUILD)/final/$(DESIGN).v \
  $(BUILD)/final/$(DESIGN).def,$(BUILD)/final/$(DESIGN).gds $(ECO_SYNTH_NETLIST),$(SPARE_KINDS)))
$(eval $(call stamp,eco_layout,$(ECO_WORK)/mapped.v $(ECO_WORK)/cone.json $(RESULTS)/5_route.sdc $(FUNC_SDC) \
  flow/eco_spares.tcl flow/eco_route.tcl flow/eco_load.tcl scripts/eco_spares.py scripts/eco_route_def.py \
  flow/export.tcl,$(ECO_WORK)/mapped.v,$(LAYOUT_SETTINGS)))

.PHONY: eco-src eco-synth eco eco-cones
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for change in $(ECO_PATCH); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$change || exit 1; done
	python3 -c 'import json, os, sys; path = sys.argv[1]; root = os.path.dirname(path); design = json.load(open(path)); \
	  local = lambda files: [os.path.join(root, name) if os.path.exists(os.path.join(root, name)) else name for name in files]; \
	  design["files"] = local(design["files"]); design["bench"]["files"] = local(design["bench"]["files"]); \
	  json.dump(design, open(path, "w"), indent=2)' $@

eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json
	$(call synthesize_netlist,$(eco_rtl))

# CONES ON SPARES
eco-cones: $(ECO_WORK)/mapped.v
$(ECO_WORK)/mapped.v: $(STAMPS)/eco_cones.sha256
	@mkdir -p $(@D)
	cat $(ECO_CHANGES) > $(ECO_WORK)/changes.txt
	python3 scripts/eco_spares.py cone --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  --layout $(BUILD)/final/$(DESIGN).v --changes $(ECO_WORK)/changes.txt --lef-dir $(PLATFORM_DIR)/lef \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --cone-out $(ECO_WORK)/cone.sv --cone-json $(ECO_WORK)/cone.json
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_CONE=$(ECO_WORK)/cone.sv ECO_MAPPED=$@ \
	  ECO_SPARE_CELLS="$(addsuffix _ASAP7_75t_L,$(SPARE_KINDS))" $(map_spares) > $(ECO_WORK)/map.log 2>&1 || \
	  (tail -20 $(ECO_WORK)/map.log; exit 1)

# EDIT, ROUTE AND STREAM
# Each cell of the mapped cones takes the nearest free spare of its kind. The edited database is routed in
# a scratch session in which every untouched net is special wiring. A violation that the router leaves is
# charged to the spares beside it, and the next of up to three attempts passes over them. The routed nets
# are spliced into the edited DEF, which takes the place of the routed database in a flow variant of its
# own, and the stock final stages report and stream it as they do the 1.4 layout.
ECO_ATTEMPTS := 3
eco: $(ECO_BUILD)/final/$(DESIGN).gds
$(ECO_BUILD)/final/$(DESIGN).gds: $(STAMPS)/eco_layout.sha256
	@mkdir -p $(ECO_BUILD)/final $(ECO_WORK)/reports $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/* $(ECO_WORK)/avoid.txt
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  python3 scripts/eco_spares.py assign --mapped $(ECO_WORK)/mapped.v --cone-json $(ECO_WORK)/cone.json \
	    --layout $(BUILD)/final/$(DESIGN).v --def $(BUILD)/final/$(DESIGN).def --lef-dir $(PLATFORM_DIR)/lef \
	    --near 'u_csr.irq_pending$$_SDFF_PP0_' --avoid $(ECO_WORK)/avoid.txt --tcl $(ECO_WORK)/patch.tcl \
	    --report $(ECO_WORK)/spares.txt --rst $(ECO_WORK)/spares.rst > /dev/null || exit 1; \
	  sed -n 's/^eco_spare {\(.*\)}$$/\1/p' $(ECO_WORK)/patch.tcl > $(ECO_WORK)/used_spares.txt; \
	  $(ECO_ENV) ECO_START=$(RESULTS)/6_final.odb FUNC_SDC=$(FUNC_SDC) ECO_PATCH=$(ECO_WORK)/patch.tcl \
	    ECO_TOUCHED=$(ECO_WORK)/touched.txt ECO_EDITED=$(ECO_WORK)/edited.odb ECO_EDITED_DEF=$(ECO_WORK)/edited.def \
	    $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit flow/eco_spares.tcl > $(ECO_WORK)/edit.log 2>&1 || \
	    { grep -v STA-1122 $(ECO_WORK)/edit.log | tail -20; exit 1; }; \
	  grep "ECO-0010" $(ECO_WORK)/edit.log; \
	  python3 scripts/eco_route_def.py hold $(ECO_WORK)/edited.def --touched $(ECO_WORK)/touched.txt \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(ECO_WORK)/held.def || exit 1; \
	  $(ECO_ENV) ECO_HELD_DEF=$(ECO_WORK)/held.def ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
	    $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit flow/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 || \
	    { tail -20 $(ECO_WORK)/route.log; exit 1; }; \
	  violations=$$(grep "Number of violations" $(ECO_WORK)/route.log | tail -1 | grep -o "[0-9]*\.$$" | tr -d .); \
	  echo "attempt $$attempt: $$violations router violations"; \
	  [ "$$violations" = 0 ] && break; \
	  [ $$attempt = $(ECO_ATTEMPTS) ] && exit 1; \
	  python3 scripts/eco_spares.py blame --drc $(ECO_WORK)/reports/route_drc.rpt --def $(BUILD)/final/$(DESIGN).def \
	    --used $(ECO_WORK)/used_spares.txt --out $(ECO_WORK)/avoid.txt || exit 1; \
	done
	cat $(ECO_WORK)/spares.txt
	python3 scripts/eco_route_def.py splice $(ECO_WORK)/edited.def --routed $(ECO_WORK)/routed.def \
	  --touched $(ECO_WORK)/touched.txt --out $(ECO_WORK)/spliced.def
	$(ECO_ENV) ECO_DEF=$(ECO_WORK)/spliced.def ECO_ROUTED=$(ECO_RESULTS)/5_route.odb \
	  $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit flow/eco_load.tcl > $(ECO_WORK)/load.log 2>&1 || \
	  (tail -20 $(ECO_WORK)/load.log; exit 1)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish do-gds
	$(call export_stage,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/final/$(DESIGN).def,EXPORT_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v)
	cp $(ECO_RESULTS)/6_final.gds $@

ECO_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)_eco/report.json
# The change keeps every flop and the chains, so the 1.4 chain file stands.
ECO_VIEWS = VIEWS_AFTER=eco VIEW_BUILD=$(ECO_BUILD) VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
  VIEW_CHAINS=$(BUILD)/cts/scan_chains.txt SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)
ECO_CHECKS = CHECK_BUILD=$(ECO_BUILD) CHECK_DESIGN=$(ECO_SRC)/design.json CHECK_SCAN_CHAINS=$(BUILD)/cts/scan_chains.txt \
  CHECK_TB=$(ECO_SRC)/tb CHECK_EDGES_RISES="pending_rises blink_rises overflow_rises"
.PHONY: views-eco views-record-eco views-check-eco checks-eco drc-windows eco-image
views-eco: eco
	$(MAKE) --no-print-directory views $(ECO_VIEWS)
views-record-eco:
	$(MAKE) --no-print-directory views-record $(ECO_VIEWS)
views-check-eco:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)
checks-eco: eco
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

# The spares that the ECO uses and the nets that it wires again, on its layout. RUN names the run that made it.
eco-image: eco
	$(if $(RUN),,$(error eco-image needs RUN, the name of the run that made the layout))
	$(PYTHON_EXE) scripts/eco_image.py --start $(BUILD)/final/$(DESIGN).def --final $(ECO_BUILD)/final/$(DESIGN).def \
	  --lef-dir $(PLATFORM_DIR)/lef --run $(RUN) --spares $(ECO_WORK)/used_spares.txt --nets $(ECO_WORK)/touched.txt \
	  --image doc/eco_metal.png

# DRC draws of the ECO layout (DRC_DRAWS, each a sign-off run's output folder) against the changed cells
# and wires.
DRC_DRAWS ?= build/signoff/$(DESIGN)_eco
drc-windows: eco
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON_EXE) scripts/drc_windows.py --start $(BUILD)/final/$(DESIGN).def --final $(ECO_BUILD)/final/$(DESIGN).def \
	  --lef-dir $(PLATFORM_DIR)/lef --draws $(addsuffix /drc,$(DRC_DRAWS)) --used $(ECO_WORK)/used_spares.txt \
	  --report $(ECO_BUILD)/reports/drc_windows.txt

# DRC draws of the layout (DRC_CELL_DRAWS) against the SRAM clock gates and their feed buffers: fails while
# a draw has still to judge the window of one of them.
DRC_CELL_DRAWS ?= build/signoff/$(DESIGN)
DRC_CELLS ?= u_raw_buffer.u_bank?.u_clock_gate.u_icg u_compact_buffer.u_bank?.u_clock_gate.u_icg \
  u_pass_ctrl.u_hyp_sram.u_clock_gate.u_icg sram_clock_buffer_*
.PHONY: drc-cells
drc-cells: gds
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/drc_windows.py --cells $(DRC_CELLS) --final $(BUILD)/final/$(DESIGN).def \
	  --lef-dir $(PLATFORM_DIR)/lef --draws $(addsuffix /drc,$(DRC_CELL_DRAWS)) --report $(BUILD)/reports/drc_cells.txt

# DRC draws of the layout (DRC_DIE_DRAWS) against every window of the die: fails while a window has still
# to be judged, and lists those windows.
DRC_DIE_DRAWS ?= build/signoff/$(DESIGN)
.PHONY: drc-die
drc-die: gds
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/drc_windows.py --die --final $(BUILD)/final/$(DESIGN).def --lef-dir $(PLATFORM_DIR)/lef \
	  --draws $(addsuffix /drc,$(DRC_DIE_DRAWS)) --report $(BUILD)/reports/drc_die.txt

# HAND-OFF VIEWS
# The timing models are written from constraints without the port drivers, which would otherwise be
# counted into every arc. Set VIEWS_AFTER empty to write the views of a finished layout without the flow.
# VIEW_BUILD, VIEW_ODB and VIEW_CHAINS name the layout; make views-eco points them at the ECO's.
VIEW_BUILD ?= $(BUILD)
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_CHAINS ?= $(BUILD)/cts/scan_chains.txt
VIEWS ?= $(VIEW_BUILD)/views
VIEWS_WORK ?= $(VIEW_BUILD)/views_work
VIEWS_CHECK ?= $(VIEW_BUILD)/views_check
VIEWS_AFTER ?= gds
VIEWS_CHECK_JOBS ?= 4
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
.PHONY: views-record views-check
views: $(VIEWS_AFTER)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(VIEW_BUILD)/final/$(DESIGN).gds $(VIEWS)/
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_WORK)/model.sdc
	grep set_driving_cell $(FUNC_SDC) > $(VIEWS_WORK)/drivers.sdc
	for corner in SS FF; do \
	  $(VIEW_HOOK) VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_DATABASE=$(VIEW_ODB) VIEW_SDC=$(VIEWS_WORK)/model.sdc \
	    VIEW_DRIVERS=$(VIEWS_WORK)/drivers.sdc VIEW_ARRIVAL=$(VIEWS_WORK)/arrival_$$corner.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS_WORK)/$$corner.log 2>&1 || { tail -5 $(VIEWS_WORK)/$$corner.log; exit 1; }; \
	done
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do for corner in SS FF; do \
	  python3 scripts/views_sdc.py $$sdc $(VIEWS_WORK)/arrival_$$corner.txt $$corner \
	    $(VIEWS)/$$(basename $$sdc .sdc)_$${corner,,}.sdc || exit 1; \
	done; done
	python3 scripts/views_chains.py $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_scan_chains.txt \
	  --recorded $(VIEW_CHAINS)
	$(MAKE) --no-print-directory views-record
	@ls $(VIEWS)

# The record is written again after each sign-off run, and it says so when the report judged another layout.
views-record:
	python3 scripts/views_record.py --build $(VIEW_BUILD) --views $(VIEWS) --report $(SIGNOFF_REPORT)

views-check:
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	python3 scripts/views_record.py --build $(VIEW_BUILD) --views $(VIEWS) || status=1; \
	python3 scripts/check_views_lef.py $(VIEWS)/$(DESIGN).lef $(VIEW_BUILD)/final/$(DESIGN).def flow/north_pin_order.txt \
	  || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_views_timing.py --views $(VIEWS) --out $(VIEWS_CHECK)/timing \
	  --jobs $(VIEWS_CHECK_JOBS) || status=1; \
	python3 scripts/scan_shift_sim.py --netlist $(VIEWS)/$(DESIGN).v --chains $(VIEWS)/$(DESIGN)_scan_chains.txt \
	  --models $(wildcard tests/models/fakeram*.sv) --out $(VIEWS_CHECK)/scan || status=1; \
	exit $$status

# OWN CHECKS
include scripts/checks.mk
include scripts/proofs.mk

# DERIVATIVES
include w64/w64.mk
include l5/l5.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# SIGN-OFF AT 889 PS
# The same layout judged at the 1.125 GHz grade of release 1.2, with the design's clock targets at 889 and
# 1,778 ps in a copy of design.json, on the workload and on the idle window.
signoff-889: gds
	@mkdir -p build/signoff
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["clocks"][0].update(period_ns=0.889, target_ns=0.889); design["clocks"][1].update(period_ns=1.778, target_ns=1.778); \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' build/signoff/getxo_ete_889.json
	signoff run signoff/$(DESIGN)_889.toml -j $(SIGNOFF_JOBS) --out build/signoff/grade889
	signoff run signoff/$(DESIGN)_889_idle.toml --only bench,placement,power,goals -j $(SIGNOFF_JOBS) \
	  --out build/signoff/grade889_idle

# SIGN-OFF
# Rebuilds the 1.4 layout and its views, runs the sign-off command, then its power check and goals on the
# idle window (with the bench and placement checks, which give the other goals' figures), the own checks
# and the view checks. It then makes the 1.4.1 ECO on that layout and runs its sign-off configuration, its
# idle configuration, the own checks compiled from the patched sources and the view checks of the ECO
# layout. It fails if any fails.
SIGNOFF_JOBS ?= 8
signoff: gds views eco views-eco
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) > build/signoff-$(DESIGN).log 2>&1 || status=1; \
	tail -n 1 build/signoff-$(DESIGN).log; \
	signoff run signoff/$(DESIGN)_idle.toml --only bench,placement,power,goals -j $(SIGNOFF_JOBS) \
	  > build/signoff-$(DESIGN)_idle.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL) +(power|goals) " build/signoff-$(DESIGN)_idle.log; \
	[ $$(grep -cE "^PASS +(power|goals) " build/signoff-$(DESIGN)_idle.log) -eq 2 ] || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) > build/signoff-$(DESIGN)_eco.log 2>&1 || status=1; \
	tail -n 1 build/signoff-$(DESIGN)_eco.log; \
	signoff run signoff/$(DESIGN)_eco_idle.toml --only bench,placement,power,goals -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$(DESIGN)_eco_idle > build/signoff-$(DESIGN)_eco_idle.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL) +(power|goals) " build/signoff-$(DESIGN)_eco_idle.log; \
	[ $$(grep -cE "^PASS +(power|goals) " build/signoff-$(DESIGN)_eco_idle.log) -eq 2 ] || status=1; \
	$(MAKE) views-record || status=1; $(MAKE) views-record-eco || status=1; \
	$(MAKE) checks || status=1; $(MAKE) views-check || status=1; \
	$(MAKE) checks-eco || status=1; $(MAKE) views-check-eco || status=1; \
	exit $$status
