# OWN CHECKS
# The base's own checks run on the level's sources and layout. The monitors and the latency testbench take
# the lane count from the level's package, and the stall check is told to find five lanes in the netlist.
# The layout scripts read the level's macros from SRAM_MACROS, which reaches them through the environment.
L5_LANES := 5
L5_CHECK_OUT ?= $(L5_BUILD)/checks
L5_CHECKS = CHECK_BUILD=$(L5_BUILD) CHECK_OUT=$(L5_CHECK_OUT) CHECK_DESIGN=$(L5_SRC)/design.json CHECK_TB=$(L5_SRC)/tb \
  CHECK_SCAN_CHAINS=$(L5_BUILD)/cts/scan_chains.txt CHECK_EDGES_RISES="pending_rises blink_rises overflow_rises" \
  CHECK_STALL_LANES=$(L5_LANES) SRAM_MACROS="$(L5_MACROS)"

# The level's outline replaces the one frozen for the base. The macro row starts at the west core edge with
# the base's eight macros and channels and ends where the base's row ends.
L5_FLOORPLAN = CHECK_CONFIG="flow/config.mk l5/flow/config.mk" CHECK_FROZEN_DIE="0 0 188.110 125.575" \
  CHECK_FROZEN_CORE="3.024 2.160 185.058 123.390" CHECK_ROW_END=142.048

# LANE COUNT
# Both testbenches size themselves from the package and would pass on four-lane sources as well. Every
# clock-gate run must watch five lane gates, and the latency run must probe five lanes.
l5_clock_gate_lanes = runs=0; status=0; \
  for log in $(L5_CHECK_OUT)/clock_gates/*.log; do \
    [ -f "$$log" ] && [ "$$(basename $$log)" != build.log ] || continue; \
    runs=$$((runs + 1)); \
    lanes=$$(grep -c '^CLOCK GATES COUNT u_pass_ctrl\.g_lane\[[0-9]*\]\.u_lane\.u_clock_gate ' $$log); \
    [ "$$lanes" = $(L5_LANES) ] || { echo "CLOCK GATES FAIL $$log watched $$lanes lane gates, not $(L5_LANES)"; status=1; }; \
  done; \
  [ $$runs -gt 0 ] || { echo "CLOCK GATES FAIL no run logs in $(L5_CHECK_OUT)/clock_gates"; status=1; }; \
  [ $$status -eq 0 ] && echo "CLOCK GATES $$runs runs, $(L5_LANES) lane gates in each"; \
  exit $$status
l5_latency_lanes = grep -q "^LATENCY $(L5_LANES) lanes," $(L5_CHECK_OUT)/latency/run.log || \
  { echo "LATENCY FAIL the run did not probe $(L5_LANES) lanes"; exit 1; }

# The checks make the level's sources first. Two copies made side by side would race on the same staging
# folder. CI makes them once and runs its level checks with L5_SOURCES empty.
L5_SOURCES ?= l5-src

.PHONY: l5-checks l5-own-checks l5-layout-checks l5-floorplan-check l5-check-clock-gates l5-check-latency
l5-checks: l5-own-checks l5-layout-checks

# Every check runs even when one fails. The directed test of the register block joins them, as in make
# checks-eco.
l5-own-checks: l5-gds
	status=0; \
	$(MAKE) --no-print-directory --keep-going checks check-csr-interrupt check-reset-ready $(L5_CHECKS) || status=1; \
	( $(l5_clock_gate_lanes) ) || status=1; \
	( $(l5_latency_lanes) ) || status=1; \
	exit $$status

l5-layout-checks: l5-gds
	$(MAKE) --no-print-directory l5-floorplan-check

# Utilization, macros, keep-outs, pin sides, chains and routing layers of the placed level
l5-floorplan-check: $(L5_SOURCES)
	$(MAKE) --no-print-directory $(L5_LEVEL) place
	$(CHECK_ENV) SRAM_MACROS="$(L5_MACROS)" CHECK_DEF=$(L5_BUILD)/place/$(DESIGN).def \
	  CHECK_CHAINS=$(L5_BUILD)/place/scan_chains.txt $(L5_FLOORPLAN) \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep check_floorplan; \
	  exit $${PIPESTATUS[0]}
	python3 scripts/check_pin_order.py $(L5_BUILD)/place/$(DESIGN).def flow/north_pin_order.txt
	python3 scripts/check_utilization.py $(L5_BUILD)/place/$(DESIGN).def --netlist $(L5_BUILD)/synth/$(DESIGN).v

# SINGLE CHECKS
# make l5-check-NAME runs the base's check-NAME on the level. The stall check reads the synthesized
# netlist, so make l5-synth must have run.
l5-check-clock-gates: $(L5_SOURCES)
	$(MAKE) --no-print-directory check-clock-gates $(L5_CHECKS)
	@$(l5_clock_gate_lanes)

l5-check-latency: $(L5_SOURCES)
	$(MAKE) --no-print-directory check-latency $(L5_CHECKS)
	@$(l5_latency_lanes)

l5-check-%: $(L5_SOURCES)
	$(MAKE) --no-print-directory check-$* $(L5_CHECKS)
