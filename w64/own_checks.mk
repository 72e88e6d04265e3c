# OWN CHECKS
# The base's own checks run on the derivative's sources and layout. w64-src puts the derivative's clock-gate
# and SRAM-read monitors in place of the base's, and the SRAM-read check also counts the reads that the held
# and pair registers serve. The layout and netlist scripts read the derivative's macros from the variables
# below, which reach them through the environment. The scan chains are the derivative's own.
W64_CHECKS = CHECK_BUILD=$(W64_BUILD) CHECK_DESIGN=$(W64_SRC)/design.json CHECK_TB=$(W64_SRC)/tb \
  CHECK_SCAN_CHAINS=$(W64_BUILD)/cts/scan_chains.txt CHECK_EDGES_RISES="pending_rises blink_rises overflow_rises" \
  CHECK_SRAM_NAMES="raw_bank0 raw_bank1 compact_bank0 compact_bank1 hyp_sram raw_held raw_pair compact_held compact_pair" \
  SRAM_MACROS="$(W64_MACROS)" CHECK_MACRO_COUNT=5 \
  CHECK_STALL_BANKS="u_compact_buffer.u_bank0.u_macro u_compact_buffer.u_bank1.u_macro" \
  CHECK_STALL_SDC="w64/constraints/getxo_ete_func.sdc w64/constraints/getxo_ete_shift.sdc"

# The macro row of w64/flow/floorplan.tcl from west to east. It ends where the base's row of eight ended.
W64_FLOORPLAN = CHECK_MACRO_ROW="u_raw_buffer.u_bank0.u_macro u_raw_buffer.u_bank1.u_macro \
  u_compact_buffer.u_bank0.u_macro u_compact_buffer.u_bank1.u_macro" CHECK_MACRO_COUNT=5 CHECK_ROW_END=142.048

# Every pin must keep its 1.4 name, direction, layer and shape. The 1.4 views are built when a clean
# checkout has none, and the derivative's are written again when its layout is newer than them.
W64_LEF := $(W64_BUILD)/views/$(DESIGN).lef
W64_PIN_REFERENCE := build/$(DESIGN)/views/$(DESIGN).lef

w64_floorplan_check = $(MAKE) --no-print-directory $(W64_LEVEL) $(W64_FLOORPLAN) floorplan-check
w64_lef_pins = { [ -f $(W64_PIN_REFERENCE) ] || $(MAKE) --no-print-directory views; } && \
  { [ $(W64_LEF) -nt $(W64_BUILD)/final/$(DESIGN).gds ] || \
  $(MAKE) --no-print-directory $(W64_LEVEL) views; } && python3 scripts/check_lef_pins.py $(W64_PIN_REFERENCE) $(W64_LEF)

.PHONY: w64-checks w64-own-checks w64-layout-checks w64-floorplan-check w64-lef-pins
w64-checks: w64-own-checks w64-layout-checks check-w64-buffer

# Every check runs even when one fails. The directed test of the register block joins them, as in make
# checks-eco.
w64-own-checks: w64-gds
	$(MAKE) --no-print-directory --keep-going checks check-csr-interrupt check-reset-ready $(W64_CHECKS)

# Both layout checks visit the flow's stage stamps, so they run one after the other, beside the bench checks.
w64-layout-checks: w64-gds
	status=0; \
	$(w64_floorplan_check) || status=1; \
	$(w64_lef_pins) || status=1; \
	exit $$status

w64-floorplan-check: w64-src
	$(w64_floorplan_check)

w64-lef-pins: w64-src
	$(w64_lef_pins)
