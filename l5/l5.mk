# DERIVATIVE L5
# getxo_ete_l5 is release 1.4.1 with five scoring lanes. Its sources are the patched 1.4.1 sources with the
# level's own package, which sets NUM_LANES to 5, and the patched bench with its lane count at 5 (the bench's
# latency bar follows it). Its flow runs the base's rules and macros with its own design JSON, outline, macro
# row and flow configuration. Every target of the base's flow is available with an l5- prefix (make l5-gds,
# l5-equivalence, l5-early, ...).
L5_BUILD := build/getxo_ete_l5
L5_SRC := $(L5_BUILD)/src
L5_MACROS := fakeram7_256x32 fakeram_256x128
# The base's synthesis clock (release 1.3), at which the outline was sized. Placement and the clock-tree
# stage repair to 800 ps.
L5_SYNTH_PERIOD_PS := 889
# The sign-off report that the view record names: make signoff-l5 writes it, and a recorded run may be named.
L5_SIGNOFF_REPORT ?= build/signoff/getxo_ete_l5/report.json
# The level's flow configuration includes the base's, so every stage stamp hashes both.
L5_LEVEL = BUILD=$(L5_BUILD) DESIGN_JSON=$(L5_SRC)/design.json FLOW_CONFIG=l5/flow/config.mk \
  LEVEL_FLOW_FILES=flow/config.mk SRAM_MACROS="$(L5_MACROS)" \
  SIGNOFF_CONFIG=signoff/getxo_ete_l5.toml SYNTH_PERIOD_PS=$(L5_SYNTH_PERIOD_PS) SIGNOFF_REPORT=$(L5_SIGNOFF_REPORT) \
  LAYOUT_IMAGE=doc/layout_l5.png UNITS_IMAGE=doc/floorplan_units_l5.png USAGE_IMAGE=doc/north_edge_usage_l5.png

# SOURCES
# The patched tree of release 1.4.1 is copied, the level's package takes the place of the base's, and the
# bench's lane count is set by the level's patch. The copy is replaced only when its content changes, so a
# running sign-off keeps its inputs. patch refuses to write through the build link, so the copy is named by
# its real path.
.PHONY: l5-src signoff-l5
l5-src: eco-src
	rm -rf $(L5_SRC).new
	mkdir -p $(L5_SRC).new
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(L5_SRC).new/
	cp l5/rtl/ete_pkg.sv $(L5_SRC).new/rtl/
	patch -d "$$(realpath $(L5_SRC).new)" -p1 --no-backup-if-mismatch --quiet < l5/tb/lanes5.patch
	python3 scripts/localize_design_json.py l5/design.json $(L5_SRC)
	if diff -r -q $(L5_SRC).new $(L5_SRC) > /dev/null 2>&1; then rm -rf $(L5_SRC).new; \
	  else rm -rf $(L5_SRC) && mv $(L5_SRC).new $(L5_SRC); fi

# FLOW
l5-%: l5-src
	$(MAKE) --no-print-directory $(L5_LEVEL) $*

# SIGN-OFF
# Rebuilds the level, runs the sign-off command, then its power check and goals on the idle window (with the
# bench and placement checks, which give the other goals' figures) and the own checks. It fails if any fails.
signoff-l5: l5-gds
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/getxo_ete_l5.toml -j $(SIGNOFF_JOBS) > build/signoff-getxo_ete_l5.log 2>&1 || status=1; \
	tail -n 1 build/signoff-getxo_ete_l5.log; \
	signoff run signoff/getxo_ete_l5_idle.toml --only bench,placement,power,goals -j $(SIGNOFF_JOBS) \
	  --out build/signoff/getxo_ete_l5_idle > build/signoff-getxo_ete_l5_idle.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL) +(power|goals) " build/signoff-getxo_ete_l5_idle.log; \
	[ $$(grep -cE "^PASS +(power|goals) " build/signoff-getxo_ete_l5_idle.log) -eq 2 ] || status=1; \
	$(MAKE) l5-checks || status=1; \
	exit $$status

include l5/checks.mk
include l5/review.mk
