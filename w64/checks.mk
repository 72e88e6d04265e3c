W64_BUFFER_OUT ?= build/getxo_ete_w64/checks/buffer
W64_BUFFER_RTL ?= rtl/ete_clock_gate.sv w64/rtl/ete_sram_256x64.sv w64/rtl/ete_point_buffer.sv
W64_BUFFER_MODELS ?= tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram_256x64.sv
W64_BUFFER_TB ?= tb/w64_point_buffer_tb.sv
W64_BUFFER_SEED ?= 1
W64_BUFFER_TIMEOUT ?= 900
W64_BUFFER_FAULT ?= tests/faults/w64_held_stale.patch
W64_BUFFER_FAULT_CHECK ?= case_103_held_load_wait

.PHONY: check-w64-buffer check-w64-buffer-fault

# Directed test of the derivative's point buffer against a reference of both buffers. A run passes
# only when it exits cleanly and its report line is W64 BUFFER PASS, so a crash or time-out fails it
# too. The simulator prints its own line after the report, so the report line is looked up by name.
check-w64-buffer:
	@mkdir -p $(W64_BUFFER_OUT)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module w64_point_buffer_tb \
	  --Mdir $(W64_BUFFER_OUT)/obj $(W64_BUFFER_RTL) $(W64_BUFFER_MODELS) $(W64_BUFFER_TB) \
	  > $(W64_BUFFER_OUT)/build.log 2>&1 || (tail -20 $(W64_BUFFER_OUT)/build.log; exit 1)
	timeout $(W64_BUFFER_TIMEOUT) $(W64_BUFFER_OUT)/obj/Vw64_point_buffer_tb +seed=$(W64_BUFFER_SEED) \
	  +verilator+quiet < /dev/null > $(W64_BUFFER_OUT)/run.log 2>&1; \
	  status=$$?; grep -E "^W64 BUFFER (ERROR|FAIL|SOURCES|STALLS|WINDOW|WORKLOAD)" $(W64_BUFFER_OUT)/run.log | head -40; \
	  report=$$(grep -E "^W64 BUFFER (PASS|FAIL)" $(W64_BUFFER_OUT)/run.log | tail -1); \
	  echo "$${report:-W64 BUFFER FAIL no report in $(W64_BUFFER_OUT)/run.log}"; \
	  test $$status -eq 0 && test "$$report" = "W64 BUFFER PASS"

# The same test on a copy of the buffer with a known fault. It passes only when the test builds, runs
# to its report and fails the check that the fault aims at. patch refuses to write through the build
# link, so the copy is named by its real path.
check-w64-buffer-fault:
	@rm -rf $(W64_BUFFER_OUT)/fault
	@mkdir -p $(W64_BUFFER_OUT)/fault
	patch --quiet -o "$$(realpath $(W64_BUFFER_OUT))/fault/ete_point_buffer.sv" w64/rtl/ete_point_buffer.sv \
	  < $(W64_BUFFER_FAULT)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module w64_point_buffer_tb \
	  --Mdir $(W64_BUFFER_OUT)/fault/obj $(filter-out w64/rtl/ete_point_buffer.sv,$(W64_BUFFER_RTL)) \
	  $(W64_BUFFER_OUT)/fault/ete_point_buffer.sv $(W64_BUFFER_MODELS) $(W64_BUFFER_TB) \
	  > $(W64_BUFFER_OUT)/fault/build.log 2>&1 || (tail -20 $(W64_BUFFER_OUT)/fault/build.log; exit 1)
	timeout $(W64_BUFFER_TIMEOUT) $(W64_BUFFER_OUT)/fault/obj/Vw64_point_buffer_tb +seed=$(W64_BUFFER_SEED) \
	  +verilator+quiet < /dev/null > $(W64_BUFFER_OUT)/fault/run.log 2>&1; \
	  grep -E "^W64 BUFFER (ERROR|FAIL)" $(W64_BUFFER_OUT)/fault/run.log | head -10; \
	  grep -E "^W64 BUFFER (PASS|FAIL)" $(W64_BUFFER_OUT)/fault/run.log | tail -1 | grep -q "^W64 BUFFER FAIL [0-9]* errors$$" && \
	  grep -q "^W64 BUFFER ERROR $(W64_BUFFER_FAULT_CHECK) " $(W64_BUFFER_OUT)/fault/run.log && \
	  echo "W64 BUFFER FAULT $(notdir $(W64_BUFFER_FAULT)) caught by $(W64_BUFFER_FAULT_CHECK)"
