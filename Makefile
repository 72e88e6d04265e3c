SHELL := /bin/bash
include tools/tools.mk

DESIGN := getxo_ete
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/getxo_ete_func.sdc
SHIFT_SDC := constraints/getxo_ete_shift.sdc

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  SYNTH_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) NUM_CORES=$(FLOW_THREADS) \
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*"
export_stage = EXPORT_DATABASE=$(1) EXPORT_DEF=$(2) $(3) $(OPENROAD_EXE) -exit -no_init flow/export.tcl

.PHONY: all synth floorplan place cts route gds views ci-flow equivalence early floorplan-check report image ci signoff FORCE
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
$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),,$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/floorplan.tcl flow/pins.tcl \
  flow/north_pin_order.txt flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl,$(SYNTH_NETLIST),$(LAYOUT_SETTINGS)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/scan_common.tcl \
  flow/place_repair.tcl, \
  $(BUILD)/floorplan/$(DESIGN).def,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(FUNC_SDC) flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl \
  flow/scan_order.tcl flow/scan_common.tcl, \
  $(BUILD)/place/$(DESIGN).def,$(LAYOUT_SETTINGS)))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb flow/config.mk flow/route_pre.tcl,$(BUILD)/cts/$(DESIGN).def, \
  $(LAYOUT_SETTINGS)))
$(eval $(call stamp,gds,$(RESULTS)/5_route.odb flow/config.mk flow/final_rc.tcl,$(BUILD)/route/$(DESIGN).def, \
  $(LAYOUT_SETTINGS)))

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_OUT=$(BUILD)/synth SYNTH_NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(synthesize) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@tail -4 $(BUILD)/synth/synth.log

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
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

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

# The small picture in doc/ is the one that the README shows. The display settings and labels need the
# GUI, which runs without a screen here.
image: gds
	@mkdir -p $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD)/final/$(DESIGN).def \
	  IMAGE_RESOLUTION=0.1 IMAGE_FILE=$(BUILD)/reports/$(DESIGN).png \
	  openroad -gui -no_splash -no_init flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD)/final/$(DESIGN).def \
	  IMAGE_RESOLUTION=0.3 IMAGE_FILE=doc/layout.png openroad -gui -no_splash -no_init flow/layout_image.tcl

# FLOORPLAN PICTURES
# The router reads the gcell usage back from its own global route database, which is newer than the open
# tools read. RUN names the run that made the layout (make floorplan-images RUN=full5).
FLOORPLAN_IMAGES ?= doc
PYTHON_EXE ?= python3
.PHONY: floorplan-images
floorplan-images: gds
	$(if $(RUN),,$(error floorplan-images needs RUN, the name of the run that made the layout))
	@mkdir -p $(BUILD)/reports $(FLOORPLAN_IMAGES)
	USAGE_DATABASE=$(RESULTS)/5_1_grt.odb USAGE_FILE=$(BUILD)/reports/route_usage.tsv \
	  $(OPENROAD_EXE) -threads 2 -exit -no_init flow/route_usage.tcl > $(BUILD)/reports/route_usage.log 2>&1 || \
	  (tail -5 $(BUILD)/reports/route_usage.log; exit 1)
	$(PYTHON_EXE) scripts/floorplan_images.py --def $(BUILD)/final/$(DESIGN).def --netlist $(BUILD)/final/$(DESIGN).v \
	  --lef-dir $(PLATFORM_DIR)/lef --usage $(BUILD)/reports/route_usage.tsv --run $(RUN) \
	  --units-image $(FLOORPLAN_IMAGES)/floorplan_units.png --usage-image $(FLOORPLAN_IMAGES)/north_edge_usage.png \
	  --usage-table $(BUILD)/reports/north_edge_usage.rst

# HAND-OFF VIEWS
# The timing models are written from constraints without the port drivers, which would otherwise be
# counted into every arc. Set VIEWS_AFTER empty to write the views of a finished layout without the flow.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_CHECK := $(BUILD)/views_check
VIEWS_AFTER ?= gds
VIEWS_CHECK_JOBS ?= 4
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
.PHONY: views-record views-check
views: $(VIEWS_AFTER)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(BUILD)/final/$(DESIGN).gds $(VIEWS)/
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_WORK)/model.sdc
	grep set_driving_cell $(FUNC_SDC) > $(VIEWS_WORK)/drivers.sdc
	for corner in SS FF; do \
	  $(VIEW_HOOK) VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_DATABASE=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEWS_WORK)/model.sdc \
	    VIEW_DRIVERS=$(VIEWS_WORK)/drivers.sdc VIEW_ARRIVAL=$(VIEWS_WORK)/arrival_$$corner.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(VIEWS_WORK)/$$corner.log 2>&1 || { tail -5 $(VIEWS_WORK)/$$corner.log; exit 1; }; \
	done
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do for corner in SS FF; do \
	  python3 scripts/views_sdc.py $$sdc $(VIEWS_WORK)/arrival_$$corner.txt $$corner \
	    $(VIEWS)/$$(basename $$sdc .sdc)_$${corner,,}.sdc || exit 1; \
	done; done
	python3 scripts/views_chains.py $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_scan_chains.txt \
	  --recorded $(BUILD)/cts/scan_chains.txt
	$(MAKE) --no-print-directory views-record
	@ls $(VIEWS)

# The record is written again after each sign-off run, and it says so when the report judged another layout.
views-record:
	python3 scripts/views_record.py --build $(BUILD) --views $(VIEWS) --report $(SIGNOFF_REPORT)

views-check:
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	python3 scripts/views_record.py --build $(BUILD) --views $(VIEWS) || status=1; \
	python3 scripts/check_views_lef.py $(VIEWS)/$(DESIGN).lef $(BUILD)/final/$(DESIGN).def flow/north_pin_order.txt \
	  || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_views_timing.py --views $(VIEWS) --out $(VIEWS_CHECK)/timing \
	  --jobs $(VIEWS_CHECK_JOBS) || status=1; \
	python3 scripts/scan_shift_sim.py --netlist $(VIEWS)/$(DESIGN).v --chains $(VIEWS)/$(DESIGN)_scan_chains.txt \
	  --models $(wildcard tests/models/fakeram*.sv) --out $(VIEWS_CHECK)/scan || status=1; \
	exit $$status

# OWN CHECKS
include scripts/checks.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# SIGN-OFF
# Rebuilds the layout and the views, runs the sign-off command and then the own checks, and fails if either
# fails.
signoff: gds views
	status=0; signoff run signoff/$(DESIGN).toml || status=1; $(MAKE) views-record || status=1; \
	  $(MAKE) checks || status=1; $(MAKE) views-check || status=1; exit $$status
