CHECK_BUILD ?= build/getxo_ete
CHECK_OUT ?= $(CHECK_BUILD)/checks
CHECK_SYNTH_NETLIST ?= $(CHECK_BUILD)/synth/getxo_ete.v
CHECK_FINAL_NETLIST ?= $(CHECK_BUILD)/final/getxo_ete.v
CHECK_FINAL_DEF ?= $(CHECK_BUILD)/final/getxo_ete.def
CHECK_SCAN_CHAINS ?= $(CHECK_BUILD)/cts/scan_chains.txt
CHECK_PIN_ORDER ?= flow/north_pin_order.txt
CHECK_STALL_NETLIST ?= $(CHECK_SYNTH_NETLIST)
CHECK_DESIGN ?= design.json
CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
CHECK_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
CHECK_MODELS ?= $(wildcard tests/models/*.sv)
CHECK_TB ?= tb

.PHONY: checks check-slvt check-pins check-util check-stall check-latency check-solver check-clock-gates check-scan check-xprop \
  check-interrupt-edges check-macro-clocks check-idle-gates check-pass-stalls check-sram-reads
checks: check-slvt check-pins check-util check-macro-clocks check-stall check-latency check-solver check-clock-gates \
  check-interrupt-edges check-idle-gates check-pass-stalls check-sram-reads check-scan check-xprop

# LAYOUT
check-slvt:
	python3 scripts/check_slvt.py $(CHECK_FINAL_DEF)

check-pins:
	python3 scripts/check_pin_order.py $(CHECK_FINAL_DEF) $(CHECK_PIN_ORDER)

check-util:
	python3 scripts/check_utilization.py $(CHECK_FINAL_DEF) --netlist $(CHECK_SYNTH_NETLIST)

check-macro-clocks:
	python3 scripts/check_macro_clocks.py $(CHECK_FINAL_DEF)

# NETLIST
check-stall:
	python3 scripts/check_stall_reach.py $(CHECK_STALL_NETLIST)

check-scan:
	python3 scripts/scan_shift_sim.py --netlist $(CHECK_FINAL_NETLIST) --chains $(CHECK_SCAN_CHAINS) \
	  --models $(filter tests/models/fakeram%,$(CHECK_MODELS)) --out $(CHECK_OUT)/scan

# SIMULATION
check-latency:
	@mkdir -p $(CHECK_OUT)/latency
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module latency_tb \
	  --Mdir $(CHECK_OUT)/latency/obj $(CHECK_RTL) $(CHECK_MODELS) tests/latency_tb.sv \
	  > $(CHECK_OUT)/latency/build.log 2>&1 || (tail -20 $(CHECK_OUT)/latency/build.log; exit 1)
	$(CHECK_OUT)/latency/obj/Vlatency_tb | tee $(CHECK_OUT)/latency/run.log
	@grep -q "^LATENCY PASS" $(CHECK_OUT)/latency/run.log

CHECK_SOLVER_LIMIT ?= 200
# The schedule does not depend on the data: 198 cycles for a solved system, one length per pivot
# for a singular one.
CHECK_SOLVER_SOLVED ?= 198
CHECK_SOLVER_SINGULAR ?= 71,96,109,118
CHECK_SOLVER_SETS ?= worst ordinary corners degenerate survivors lowblink overflow window extremes scores

check-solver:
	@mkdir -p $(CHECK_OUT)/solver
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module solver_tb \
	  --Mdir $(CHECK_OUT)/solver/obj $(CHECK_RTL) $(CHECK_MODELS) tests/solver_tb.sv \
	  > $(CHECK_OUT)/solver/build.log 2>&1 || (tail -20 $(CHECK_OUT)/solver/build.log; exit 1)
	$(CHECK_OUT)/solver/obj/Vsolver_tb +limit=$(CHECK_SOLVER_LIMIT) +solved=$(CHECK_SOLVER_SOLVED) \
	  +singular=$(CHECK_SOLVER_SINGULAR) '+sets=$(CHECK_SOLVER_SETS)' \
	  | tee $(CHECK_OUT)/solver/run.log
	@grep -q "^SOLVER PASS" $(CHECK_OUT)/solver/run.log

CHECK_GATES_TIMEOUT ?= 60

# Every run of the main bench is repeated under the gate monitor. A run passes only when its log
# ends in CLOCK GATES PASS, so a crash or time-out fails it too.
check-clock-gates:
	@mkdir -p $(CHECK_OUT)/clock_gates
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module clock_gates_tb \
	  --Mdir $(CHECK_OUT)/clock_gates/obj $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_BENCH) $(CHECK_TB)/clock_gates_tb.sv \
	  > $(CHECK_OUT)/clock_gates/build.log 2>&1 || (tail -20 $(CHECK_OUT)/clock_gates/build.log; exit 1)
	python3 -c 'import json; print("\n".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(CHECK_OUT)/clock_gates/runs.txt
	@grep -q . $(CHECK_OUT)/clock_gates/runs.txt || (echo "CLOCK GATES FAIL no bench runs in $(CHECK_DESIGN)"; exit 1)
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=//g' -e 's/[^A-Za-z0-9_.-]/_/g'); \
	  log=$(CHECK_OUT)/clock_gates/$$name.log; \
	  timeout $(CHECK_GATES_TIMEOUT) $(CHECK_OUT)/clock_gates/obj/Vclock_gates_tb $$plusargs +verilator+quiet \
	    < /dev/null > $$log 2>&1 || status=1; \
	  echo "$$plusargs: $$(tail -1 $$log)"; \
	  tail -1 $$log | grep -q "^CLOCK GATES PASS$$" || status=1; \
	done < $(CHECK_OUT)/clock_gates/runs.txt; \
	exit $$status

CHECK_EDGES_TIMEOUT ?= 60

# Every run of the main bench is repeated under the interrupt monitor. A run passes only when its
# log ends in INTERRUPT EDGES PASS, and the runs together must show each flag rising at V + 1.
CHECK_EDGES_RISES ?= pending_rises blink_rises
check-interrupt-edges:
	@mkdir -p $(CHECK_OUT)/interrupt_edges
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module interrupt_edges_tb \
	  --Mdir $(CHECK_OUT)/interrupt_edges/obj $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_BENCH) $(CHECK_TB)/interrupt_edges_tb.sv \
	  > $(CHECK_OUT)/interrupt_edges/build.log 2>&1 || (tail -20 $(CHECK_OUT)/interrupt_edges/build.log; exit 1)
	python3 -c 'import json; print("\n".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(CHECK_OUT)/interrupt_edges/runs.txt
	@grep -q . $(CHECK_OUT)/interrupt_edges/runs.txt || (echo "INTERRUPT EDGES FAIL no bench runs in $(CHECK_DESIGN)"; exit 1)
	@status=0; \
	: > $(CHECK_OUT)/interrupt_edges/totals.txt; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=//g' -e 's/[^A-Za-z0-9_.-]/_/g'); \
	  log=$(CHECK_OUT)/interrupt_edges/$$name.log; \
	  timeout $(CHECK_EDGES_TIMEOUT) $(CHECK_OUT)/interrupt_edges/obj/Vinterrupt_edges_tb $$plusargs +verilator+quiet \
	    < /dev/null > $$log 2>&1 || status=1; \
	  echo "$$plusargs: $$(tail -1 $$log)"; \
	  tail -1 $$log | grep -q "^INTERRUPT EDGES PASS$$" || status=1; \
	  grep "^INTERRUPT EDGES TOTALS " $$log >> $(CHECK_OUT)/interrupt_edges/totals.txt || status=1; \
	done < $(CHECK_OUT)/interrupt_edges/runs.txt; \
	awk -v runs=$$(wc -l < $(CHECK_OUT)/interrupt_edges/runs.txt) -v rises="$(CHECK_EDGES_RISES)" ' \
	  { for (i = 4; i <= NF; i++) { if (split($$i, pair, "=") != 2 || pair[2] !~ /^[0-9]+$$/) bad++; sum[pair[1]] += pair[2] } } \
	  END { printf "INTERRUPT EDGES %d of %d runs counted, %d set edges\n", NR, runs, sum["set_edges"]; \
	        count = split(rises, keys, " "); \
	        for (i = 1; i <= count; i++) { printf "INTERRUPT EDGES %s %d at V + 1\n", keys[i], sum[keys[i]]; if (sum[keys[i]] == 0) missing++ } \
	        exit (bad > 0 || NR != runs || count == 0 || missing > 0) }' \
	  $(CHECK_OUT)/interrupt_edges/totals.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "INTERRUPT EDGES PASS all runs"; else echo "INTERRUPT EDGES FAIL"; fi; \
	exit $$status

# A burst of one or five stalls at each cycle of every pass, from the first cycle to past its score
# writes, must leave every inlier count as without stalls.
check-pass-stalls:
	@mkdir -p $(CHECK_OUT)/pass_stalls
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module pass_stall_tb \
	  --Mdir $(CHECK_OUT)/pass_stalls/obj $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_TB)/pass_stall_tb.sv \
	  > $(CHECK_OUT)/pass_stalls/build.log 2>&1 || (tail -20 $(CHECK_OUT)/pass_stalls/build.log; exit 1)
	timeout 300 $(CHECK_OUT)/pass_stalls/obj/Vpass_stall_tb < /dev/null | tee $(CHECK_OUT)/pass_stalls/run.log
	@grep -q "^PASS STALLS PASS" $(CHECK_OUT)/pass_stalls/run.log

CHECK_IDLE_TIMEOUT ?= 60
CHECK_IDLE_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')
# Cases that the runs together must reach at least once. No bench run stalls the first cycle of a
# pass, so check-pass-stalls covers that case and it is only counted here.
CHECK_IDLE_CASES ?= stall_held_load stall_last_drain lane_reopen blink_frames accept_from_idle \
  beats_idle register_idle register_busy window_idle core_reset_idle register_reset_idle beat_after_reset

# Every run of the main bench is repeated at the core clock period while the lane, engine and frame
# gates are watched. A closed gate must leave nothing in flight, and each case above must occur.
check-idle-gates:
	@mkdir -p $(CHECK_OUT)/idle_gates
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module idle_gates_tb \
	  --Mdir $(CHECK_OUT)/idle_gates/obj $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_BENCH) $(CHECK_TB)/idle_gates_tb.sv \
	  > $(CHECK_OUT)/idle_gates/build.log 2>&1 || (tail -20 $(CHECK_OUT)/idle_gates/build.log; exit 1)
	python3 -c 'import json; print("\n".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(CHECK_OUT)/idle_gates/runs.txt
	@grep -q . $(CHECK_OUT)/idle_gates/runs.txt || (echo "IDLE GATES FAIL no bench runs in $(CHECK_DESIGN)"; exit 1)
	@status=0; \
	: > $(CHECK_OUT)/idle_gates/totals.txt; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=//g' -e 's/[^A-Za-z0-9_.-]/_/g'); \
	  log=$(CHECK_OUT)/idle_gates/$$name.log; \
	  timeout $(CHECK_IDLE_TIMEOUT) $(CHECK_OUT)/idle_gates/obj/Vidle_gates_tb $$plusargs +period_ns=$(CHECK_IDLE_PERIOD) \
	    +verilator+quiet < /dev/null > $$log 2>&1 || status=1; \
	  echo "$$plusargs: $$(tail -1 $$log)"; \
	  tail -1 $$log | grep -q "^IDLE GATES PASS$$" || status=1; \
	  grep -q "^BENCH PASS" $$log || status=1; \
	  grep "^IDLE GATES TOTALS " $$log >> $(CHECK_OUT)/idle_gates/totals.txt || status=1; \
	done < $(CHECK_OUT)/idle_gates/runs.txt; \
	awk -v runs=$$(wc -l < $(CHECK_OUT)/idle_gates/runs.txt) -v cases="$(CHECK_IDLE_CASES)" ' \
	  { for (i = 4; i <= NF; i++) { if (split($$i, pair, "=") != 2 || pair[2] !~ /^[0-9]+$$/) bad++; sum[pair[1]] += pair[2] } } \
	  END { count = split(cases, names, " "); \
	        for (i = 1; i <= count; i++) { printf "IDLE GATES case %s %d\n", names[i], sum[names[i]]; if (sum[names[i]] == 0) missing++ } \
	        exit (bad > 0 || NR != runs || count == 0 || missing > 0) }' \
	  $(CHECK_OUT)/idle_gates/totals.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "IDLE GATES PASS all runs"; else echo "IDLE GATES FAIL"; fi; \
	exit $$status

CHECK_SRAM_TIMEOUT ?= 60
CHECK_SRAM_NAMES ?= raw_bank0 raw_bank1 raw_bank2 raw_bank3 compact_bank0 compact_bank1 compact_bank2 compact_bank3 hyp_sram
CHECK_SRAM_CONSUMERS ?= compaction broadcast skid sample point_window window prefetch

# Every run of the main bench is repeated while each register that takes an SRAM's read data is
# watched. The read must have been issued by its own port at the edge before, because a gated macro
# holds its output and an older read's data would pass the bench. Each SRAM and each consumer must
# be seen taking data at least once over the runs.
check-sram-reads:
	@mkdir -p $(CHECK_OUT)/sram_reads
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module sram_reads_tb \
	  --Mdir $(CHECK_OUT)/sram_reads/obj $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_BENCH) $(CHECK_TB)/sram_reads_tb.sv \
	  > $(CHECK_OUT)/sram_reads/build.log 2>&1 || (tail -20 $(CHECK_OUT)/sram_reads/build.log; exit 1)
	python3 -c 'import json; print("\n".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(CHECK_OUT)/sram_reads/runs.txt
	@grep -q . $(CHECK_OUT)/sram_reads/runs.txt || (echo "SRAM READS FAIL no bench runs in $(CHECK_DESIGN)"; exit 1)
	@status=0; \
	: > $(CHECK_OUT)/sram_reads/totals.txt; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=//g' -e 's/[^A-Za-z0-9_.-]/_/g'); \
	  log=$(CHECK_OUT)/sram_reads/$$name.log; \
	  timeout $(CHECK_SRAM_TIMEOUT) $(CHECK_OUT)/sram_reads/obj/Vsram_reads_tb $$plusargs +verilator+quiet \
	    < /dev/null > $$log 2>&1 || status=1; \
	  grep "^SRAM READS VIOLATION " $$log | head -3; \
	  echo "$$plusargs: $$(tail -1 $$log)"; \
	  tail -1 $$log | grep -q "^SRAM READS PASS$$" || status=1; \
	  grep -q "^BENCH PASS" $$log || status=1; \
	  grep "^SRAM READS TOTALS " $$log >> $(CHECK_OUT)/sram_reads/totals.txt || status=1; \
	done < $(CHECK_OUT)/sram_reads/runs.txt; \
	awk -v runs=$$(wc -l < $(CHECK_OUT)/sram_reads/runs.txt) -v names="$(CHECK_SRAM_NAMES) $(CHECK_SRAM_CONSUMERS)" ' \
	  { for (i = 4; i <= NF; i++) { if (split($$i, pair, "=") != 2 || pair[2] !~ /^[0-9]+$$/) bad++; sum[pair[1]] += pair[2] } } \
	  END { count = split(names, keys, " "); \
	        for (i = 1; i <= count; i++) { printf "SRAM READS captures %s %d\n", keys[i], sum[keys[i]]; if (sum[keys[i]] == 0) missing++ } \
	        exit (bad > 0 || NR != runs || count == 0 || missing > 0) }' \
	  $(CHECK_OUT)/sram_reads/totals.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "SRAM READS PASS all runs"; else echo "SRAM READS FAIL"; fi; \
	exit $$status

# Directed test of the patched register block. Only the patched copy has the overflow interrupt, so
# the test joins the checks when make checks-eco passes that copy's design file.
CHECK_CSR_RTL = $(filter %/ete_csr.sv,$(CHECK_RTL))
checks: $(if $(filter $(ECO_SRC)/design.json,$(CHECK_DESIGN)),check-csr-interrupt)

.PHONY: check-csr-interrupt
check-csr-interrupt:
	@mkdir -p $(CHECK_OUT)/csr_interrupt
	@test -n "$(CHECK_CSR_RTL)" || (echo "CSR INTERRUPT FAIL no ete_csr.sv in $(CHECK_DESIGN)"; exit 1)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module csr_interrupt_tb \
	  --Mdir $(CHECK_OUT)/csr_interrupt/obj $(CHECK_CSR_RTL) $(CHECK_TB)/csr_interrupt_tb.sv \
	  > $(CHECK_OUT)/csr_interrupt/build.log 2>&1 || (tail -20 $(CHECK_OUT)/csr_interrupt/build.log; exit 1)
	timeout 60 $(CHECK_OUT)/csr_interrupt/obj/Vcsr_interrupt_tb +verilator+quiet < /dev/null | tee $(CHECK_OUT)/csr_interrupt/run.log
	@grep -q "^CSR INTERRUPT PASS" $(CHECK_OUT)/csr_interrupt/run.log

# READY OUTPUTS AROUND EACH RESET
# Directed test of both resets with transfers offered in the cycle after E0. Only the patched copy has the
# readies that fall at E0, so the test joins the checks when make checks-eco passes that copy's design file, and
# the levels made from that copy add it to their own. The testbench is read from tb/, because no level patches it.
# The fault target builds the same test on copies of the two changed files with the ready registers made
# to fall one edge late, and passes only when the test fails on the ready checks named below.
CHECK_RESET_READY_TIMEOUT ?= 300
CHECK_RESET_READY_FAULT ?= tests/faults/ready_reset_late.patch
CHECK_RESET_READY_CAUGHT ?= core_ready_after_e0 register_ready_after_e0 beat_taken_in_reset write_taken_in_reset \
  read_taken_in_reset
CHECK_RESET_READY_FILES := %/ete_ingest.sv %/ete_csr.sv
reset_ready_verilator = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module reset_ready_tb
checks: $(if $(filter $(ECO_SRC)/design.json,$(CHECK_DESIGN)),check-reset-ready)

.PHONY: check-reset-ready check-reset-ready-fault
check-reset-ready:
	@mkdir -p $(CHECK_OUT)/reset_ready
	$(reset_ready_verilator) --Mdir $(CHECK_OUT)/reset_ready/obj $(CHECK_RTL) $(CHECK_MODELS) tb/reset_ready_tb.sv \
	  > $(CHECK_OUT)/reset_ready/build.log 2>&1 || (tail -20 $(CHECK_OUT)/reset_ready/build.log; exit 1)
	timeout $(CHECK_RESET_READY_TIMEOUT) $(CHECK_OUT)/reset_ready/obj/Vreset_ready_tb +verilator+quiet \
	  < /dev/null > $(CHECK_OUT)/reset_ready/run.log 2>&1; \
	  status=$$?; grep -E "^RESET READY ERROR|^run " $(CHECK_OUT)/reset_ready/run.log | head -20; \
	  report=$$(grep -E "^RESET READY (PASS|FAIL)" $(CHECK_OUT)/reset_ready/run.log | tail -1); \
	  echo "$${report:-RESET READY FAIL no report in $(CHECK_OUT)/reset_ready/run.log}"; \
	  test $$status -eq 0 && test "$$report" = "RESET READY PASS"

# patch refuses to write through the build link, so the copy is named by its real path.
check-reset-ready-fault:
	@rm -rf $(CHECK_OUT)/reset_ready_fault && mkdir -p $(CHECK_OUT)/reset_ready_fault/rtl
	@test $(words $(filter $(CHECK_RESET_READY_FILES),$(CHECK_RTL))) -eq 2 || \
	  (echo "RESET READY FAULT FAIL ete_ingest.sv and ete_csr.sv not both in $(CHECK_DESIGN)"; exit 1)
	cp $(filter $(CHECK_RESET_READY_FILES),$(CHECK_RTL)) $(CHECK_OUT)/reset_ready_fault/rtl/
	patch -d "$$(realpath $(CHECK_OUT)/reset_ready_fault)" -p1 --no-backup-if-mismatch --quiet < $(CHECK_RESET_READY_FAULT) || \
	  (echo "RESET READY FAULT FAIL $(CHECK_RESET_READY_FAULT) does not apply"; exit 1)
	$(reset_ready_verilator) --Mdir $(CHECK_OUT)/reset_ready_fault/obj $(filter-out $(CHECK_RESET_READY_FILES),$(CHECK_RTL)) \
	  $(CHECK_OUT)/reset_ready_fault/rtl/ete_ingest.sv $(CHECK_OUT)/reset_ready_fault/rtl/ete_csr.sv $(CHECK_MODELS) \
	  tb/reset_ready_tb.sv > $(CHECK_OUT)/reset_ready_fault/build.log 2>&1 || (tail -20 $(CHECK_OUT)/reset_ready_fault/build.log; exit 1)
	timeout $(CHECK_RESET_READY_TIMEOUT) $(CHECK_OUT)/reset_ready_fault/obj/Vreset_ready_tb +verilator+quiet \
	  < /dev/null > $(CHECK_OUT)/reset_ready_fault/run.log 2>&1; \
	  status=$$?; log=$(CHECK_OUT)/reset_ready_fault/run.log; missed=0; \
	  grep -E "^RESET READY ERROR" $$log | head -12; \
	  report=$$(grep -E "^RESET READY (PASS|FAIL)" $$log | tail -1); \
	  echo "$${report:-RESET READY FAIL no report in $$log}"; \
	  for check in $(CHECK_RESET_READY_CAUGHT); do \
	    grep -q "^RESET READY ERROR $$check " $$log || { echo "RESET READY FAULT not caught by $$check"; missed=1; }; \
	  done; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && echo "$$report" | grep -q "^RESET READY FAIL [0-9]* errors$$" && \
	     [ $$missed -eq 0 ]; then echo "RESET READY FAULT caught by $(CHECK_RESET_READY_CAUGHT)"; \
	  else echo "RESET READY FAULT not caught"; exit 1; fi

check-xprop:
	DESIGN_JSON=$(CHECK_DESIGN) tools/hooks/xcheck.sh $(CHECK_OUT)/xprop
