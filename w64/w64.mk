# DERIVATIVE W64
# getxo_ete_w64 is release 1.4.1 with the point buffers on two 256x64 macros each. Its sources are the
# patched 1.4.1 sources with the memory files replaced, and its flow runs the base's rules with its own
# design JSON, constraints, flow configuration and macros. Every target of the base's flow is available
# with a w64- prefix (make w64-gds, w64-equivalence, w64-early, ...).
W64_BUILD := build/getxo_ete_w64
W64_SRC := $(W64_BUILD)/src
W64_MACROS := fakeram_256x64 fakeram_256x128
# The held and pair registers add about 60 um2 of cells, which would take the starting utilization to 54.71%
# at the base's 889 ps. Synthesis at 920 ps starts at 54.30%, and placement and the tree repair to 800 ps.
W64_SYNTH_PERIOD_PS := 920
# The sign-off report that the view record names: make signoff-w64 writes it, and a recorded run may be named.
W64_SIGNOFF_REPORT ?= build/signoff/getxo_ete_w64/report.json
# The level's flow configuration includes the base's, so every stage stamp hashes both.
W64_LEVEL = BUILD=$(W64_BUILD) DESIGN_JSON=$(W64_SRC)/design.json FUNC_SDC=w64/constraints/getxo_ete_func.sdc \
  SHIFT_SDC=w64/constraints/getxo_ete_shift.sdc FLOW_CONFIG=w64/flow/config.mk \
  LEVEL_FLOW_FILES="w64/flow/floorplan.tcl flow/config.mk" SRAM_MACROS="$(W64_MACROS)" SIGNOFF_CONFIG=signoff/getxo_ete_w64.toml \
  SYNTH_PERIOD_PS=$(W64_SYNTH_PERIOD_PS) SIGNOFF_REPORT=$(W64_SIGNOFF_REPORT) \
  CHECK_MACRO_COUNT=5 LAYOUT_IMAGE=doc/layout_w64.png UNITS_IMAGE=doc/floorplan_units_w64.png USAGE_IMAGE=doc/north_edge_usage_w64.png

# SOURCES
# The patched tree of release 1.4.1 is copied with the derivative's own monitors over the base's, and the
# derivative's design JSON names its files in it or in the project. The copy is replaced only when its content changes, so a running sign-off keeps its inputs.
.PHONY: w64-src w64-views-handoff signoff-w64
w64-src: eco-src
	rm -rf $(W64_SRC).new
	mkdir -p $(W64_SRC).new
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(W64_SRC).new/
	if [ -d w64/tb ]; then cp w64/tb/*.sv $(W64_SRC).new/tb/; fi
	python3 scripts/localize_design_json.py w64/design.json $(W64_SRC)
	if diff -r -q $(W64_SRC).new $(W64_SRC) > /dev/null 2>&1; then rm -rf $(W64_SRC).new; \
	  else rm -rf $(W64_SRC) && mv $(W64_SRC).new $(W64_SRC); fi

# FLOW
w64-%: w64-src
	$(MAKE) --no-print-directory $(W64_LEVEL) $*

# HAND-OFF VIEWS
# The views are written and checked under the RTL top's name, and the hand-off set names the cell
# getxo_ete_w64, so that a chip library can hold it beside the base.
w64-views-handoff:
	$(PYTHON_EXE) scripts/views_rename.py $(W64_BUILD)/views $(W64_BUILD)/views_w64 --new getxo_ete_w64

# SIGN-OFF
# Rebuilds the derivative and its views, runs the sign-off command, then its power check and goals on the
# idle window (with the bench and placement checks, which give the other goals' figures), the own checks,
# the view checks and the hand-off set. It fails if any fails.
signoff-w64: w64-gds w64-views
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/getxo_ete_w64.toml -j $(SIGNOFF_JOBS) > build/signoff-getxo_ete_w64.log 2>&1 || status=1; \
	tail -n 1 build/signoff-getxo_ete_w64.log; \
	signoff run signoff/getxo_ete_w64_idle.toml --only bench,placement,power,goals -j $(SIGNOFF_JOBS) \
	  --out build/signoff/getxo_ete_w64_idle > build/signoff-getxo_ete_w64_idle.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL) +(power|goals) " build/signoff-getxo_ete_w64_idle.log; \
	[ $$(grep -cE "^PASS +(power|goals) " build/signoff-getxo_ete_w64_idle.log) -eq 2 ] || status=1; \
	$(MAKE) w64-views-record || status=1; $(MAKE) w64-checks || status=1; $(MAKE) w64-views-check || status=1; \
	$(MAKE) w64-views-handoff || status=1; \
	exit $$status

include w64/checks.mk
include w64/own_checks.mk
