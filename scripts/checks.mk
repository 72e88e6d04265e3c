CHECK_BUILD ?= build/getxo_ete
CHECK_OUT ?= $(CHECK_BUILD)/checks
CHECK_SYNTH_NETLIST ?= $(CHECK_BUILD)/synth/getxo_ete.v
CHECK_FINAL_NETLIST ?= $(CHECK_BUILD)/final/getxo_ete.v
CHECK_FINAL_DEF ?= $(CHECK_BUILD)/final/getxo_ete.def
CHECK_SCAN_CHAINS ?= $(CHECK_BUILD)/cts/scan_chains.txt
CHECK_PIN_ORDER ?= flow/north_pin_order.txt
CHECK_STALL_NETLIST ?= $(CHECK_SYNTH_NETLIST)
CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MODELS ?= $(wildcard tests/models/*.sv)

.PHONY: checks check-slvt check-pins check-util check-stall check-latency check-solver check-scan check-xprop
checks: check-slvt check-pins check-util check-stall check-latency check-solver check-scan check-xprop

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

check-xprop:
	tools/hooks/xcheck.sh $(CHECK_OUT)/xprop
