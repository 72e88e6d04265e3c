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

.PHONY: checks check-slvt check-pins check-util check-stall check-latency check-solver check-clock-gates check-scan check-xprop
checks: check-slvt check-pins check-util check-stall check-latency check-solver check-clock-gates check-scan check-xprop

# LAYOUT
check-slvt:
	python3 scripts/check_slvt.py $(CHECK_FINAL_DEF)

check-pins:
	python3 scripts/check_pin_order.py $(CHECK_FINAL_DEF) $(CHECK_PIN_ORDER)

check-util:
	python3 scripts/check_utilization.py $(CHECK_FINAL_DEF) --netlist $(CHECK_SYNTH_NETLIST)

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
	@test -s $(CHECK_OUT)/clock_gates/runs.txt || (echo "CLOCK GATES FAIL no bench runs in $(CHECK_DESIGN)"; exit 1)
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

check-xprop:
	DESIGN_JSON=$(CHECK_DESIGN) tools/hooks/xcheck.sh $(CHECK_OUT)/xprop
