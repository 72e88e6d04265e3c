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

.PHONY: checks check-slvt check-pins check-util check-stall check-latency check-solver check-clock-gates check-scan check-xprop \
  check-interrupt-edges check-macro-clocks
checks: check-slvt check-pins check-util check-macro-clocks check-stall check-latency check-solver check-clock-gates \
  check-interrupt-edges check-scan check-xprop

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
	  --Mdir $(CHECK_OUT)/clock_gates/obj $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_BENCH) tb/clock_gates_tb.sv \
	  > $(CHECK_OUT)/clock_gates/build.log 2>&1 || (tail -20 $(CHECK_OUT)/clock_gates/build.log; exit 1)
	python3 -c 'import json; print("\n".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(CHECK_OUT)/clock_gates/runs.txt
	@grep -q . $(CHECK_OUT)/clock_gates/runs.txt || (echo "CLOCK GATES FAIL no bench runs in $(CHECK_DESIGN)"; exit 1)
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=//g'); \
	  log=$(CHECK_OUT)/clock_gates/$$name.log; \
	  timeout $(CHECK_GATES_TIMEOUT) $(CHECK_OUT)/clock_gates/obj/Vclock_gates_tb $$plusargs +verilator+quiet \
	    < /dev/null > $$log 2>&1 || status=1; \
	  echo "$$plusargs: $$(tail -1 $$log)"; \
	  tail -1 $$log | grep -q "^CLOCK GATES PASS$$" || status=1; \
	done < $(CHECK_OUT)/clock_gates/runs.txt; \
	exit $$status

CHECK_EDGES_TIMEOUT ?= 60

# Every run of the main bench is repeated under the interrupt monitor. A run passes only when its
# log ends in INTERRUPT EDGES PASS, and the runs together must show both flags rising at V + 1.
check-interrupt-edges:
	@mkdir -p $(CHECK_OUT)/interrupt_edges
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module interrupt_edges_tb \
	  --Mdir $(CHECK_OUT)/interrupt_edges/obj $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_BENCH) tb/interrupt_edges_tb.sv \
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
	awk -v runs=$$(wc -l < $(CHECK_OUT)/interrupt_edges/runs.txt) ' \
	  { for (i = 4; i <= NF; i++) { if (split($$i, pair, "=") != 2 || pair[2] !~ /^[0-9]+$$/) bad++; sum[pair[1]] += pair[2] } } \
	  END { printf "INTERRUPT EDGES %d of %d runs counted, %d set edges, pending rose %d times and blink pending %d times at V + 1\n", \
	          NR, runs, sum["set_edges"], sum["pending_rises"], sum["blink_rises"]; \
	        exit (bad > 0 || NR != runs || sum["pending_rises"] == 0 || sum["blink_rises"] == 0) }' \
	  $(CHECK_OUT)/interrupt_edges/totals.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "INTERRUPT EDGES PASS all runs"; else echo "INTERRUPT EDGES FAIL"; fi; \
	exit $$status

check-xprop:
	DESIGN_JSON=$(CHECK_DESIGN) tools/hooks/xcheck.sh $(CHECK_OUT)/xprop
