# DESIGN REVIEW OF RELEASE 1.6
# Directed tests of the five-lane level. Each passes only when it exits cleanly and prints its own PASS
# line, so a crash or time-out fails it. Each fault target builds the same test on a copy of the pass
# controller with a known fault, or the test on a bad input, and passes only when the test fails on the
# check that the fault aims at.
L5_REVIEW_OUT ?= $(L5_BUILD)/review
L5_REVIEW_MODELS := tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram7_256x32.sv tests/models/fakeram_256x128.sv
L5_REVIEW_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2
L5_REVIEW_DESIGN = $(L5_SRC)/design.json
L5_REVIEW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L5_REVIEW_DESIGN)"))["files"]))')
L5_REVIEW_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L5_REVIEW_DESIGN)"))["bench"]["files"]))')
L5_ZERO_SLOT_RTL = $(addprefix $(L5_SRC)/rtl/,ete_pkg.sv ete_clock_gate.sv ete_sram_256x128.sv ete_lane.sv ete_pass_ctrl.sv)
L5_ZERO_SLOT_FAULTS ?= l5_zero_slot_write:score_writes l5_lane_scan_enable:shift_lane
L5_SOLVER_LEAD_TIMEOUT ?= 900

# The sources are made first unless L5_SOURCES is empty, as for the level's own checks.
L5_SOURCES ?= l5-src

.PHONY: l5-review l5-review-faults l5-review-zero-slot l5-review-zero-slot-faults l5-review-solver-lead \
  l5-review-solver-lead-fault

l5-review: l5-review-zero-slot l5-review-solver-lead
l5-review-faults: l5-review-zero-slot-faults l5-review-solver-lead-fault

# ZERO SLOT, STALLS, CORE RESET AND SHIFT
# The pass controller alone at five lanes: the last pass's slot 4, stalls through every drain and
# swap, the core reset in mid-pass and the lane and slot gates in shift mode.
l5-review-zero-slot: $(L5_SOURCES)
	@mkdir -p $(L5_REVIEW_OUT)/zero_slot
	$(L5_REVIEW_VERILATOR) --top-module zero_slot_tb --Mdir $(L5_REVIEW_OUT)/zero_slot/obj $(L5_ZERO_SLOT_RTL) \
	  $(L5_REVIEW_MODELS) l5/tests/zero_slot_tb.sv \
	  > $(L5_REVIEW_OUT)/zero_slot/build.log 2>&1 || (tail -20 $(L5_REVIEW_OUT)/zero_slot/build.log; exit 1)
	timeout 300 $(L5_REVIEW_OUT)/zero_slot/obj/Vzero_slot_tb +verilator+quiet < /dev/null > $(L5_REVIEW_OUT)/zero_slot/run.log 2>&1; \
	  status=$$?; grep -E "^ZERO SLOT (ERROR|SHIFT|TOTALS)" $(L5_REVIEW_OUT)/zero_slot/run.log | head -20; \
	  report=$$(grep -E "^ZERO SLOT (PASS|FAIL)" $(L5_REVIEW_OUT)/zero_slot/run.log | tail -1); \
	  echo "$${report:-ZERO SLOT FAIL no report in $(L5_REVIEW_OUT)/zero_slot/run.log}"; \
	  test $$status -eq 0 && test "$$report" = "ZERO SLOT PASS"

# patch refuses to write through the build link, so each copy is named by its real path.
l5-review-zero-slot-faults: $(L5_SOURCES)
	@status=0; \
	for entry in $(L5_ZERO_SLOT_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry##*:}; out=$(L5_REVIEW_OUT)/zero_slot_$$fault; \
	  rm -rf $$out && mkdir -p $$out; \
	  patch --quiet -o "$$(realpath $$out)/ete_pass_ctrl.sv" $(L5_SRC)/rtl/ete_pass_ctrl.sv < tests/faults/$$fault.patch || \
	    { echo "ZERO SLOT FAULT $$fault does not apply"; status=1; continue; }; \
	  $(L5_REVIEW_VERILATOR) --top-module zero_slot_tb --Mdir $$out/obj \
	    $(filter-out %/ete_pass_ctrl.sv,$(L5_ZERO_SLOT_RTL)) $$out/ete_pass_ctrl.sv $(L5_REVIEW_MODELS) l5/tests/zero_slot_tb.sv \
	    > $$out/build.log 2>&1 || { tail -20 $$out/build.log; status=1; continue; }; \
	  timeout 300 $$out/obj/Vzero_slot_tb +verilator+quiet < /dev/null > $$out/run.log 2>&1; \
	  grep -E "^ZERO SLOT ERROR" $$out/run.log | head -3; \
	  if grep -E "^ZERO SLOT (PASS|FAIL)" $$out/run.log | tail -1 | grep -q "^ZERO SLOT FAIL [0-9]* errors$$" && \
	     grep -q "^ZERO SLOT ERROR $$check " $$out/run.log; then \
	    echo "ZERO SLOT FAULT $$fault caught by $$check"; \
	  else echo "ZERO SLOT FAULT $$fault not caught by $$check"; status=1; fi; \
	done; \
	exit $$status

# SOLVER AHEAD OF THE PASSES
# The unchanged bench of the level on the workload, watched for passes that wait for the solver.
l5-review-solver-lead: $(L5_SOURCES)
	@mkdir -p $(L5_REVIEW_OUT)/solver_lead
	$(L5_REVIEW_VERILATOR) --top-module solver_lead_tb --Mdir $(L5_REVIEW_OUT)/solver_lead/obj $(L5_REVIEW_RTL) \
	  $(L5_REVIEW_MODELS) $(L5_REVIEW_BENCH) l5/tests/solver_lead_tb.sv \
	  > $(L5_REVIEW_OUT)/solver_lead/build.log 2>&1 || (tail -20 $(L5_REVIEW_OUT)/solver_lead/build.log; exit 1)
	timeout $(L5_SOLVER_LEAD_TIMEOUT) $(L5_REVIEW_OUT)/solver_lead/obj/Vsolver_lead_tb +test=workload +verilator+quiet \
	  < /dev/null > $(L5_REVIEW_OUT)/solver_lead/run.log 2>&1; \
	  status=$$?; grep -E "^SOLVER LEAD (ERROR|TOTALS|lead)|^BENCH" $(L5_REVIEW_OUT)/solver_lead/run.log | head -20; \
	  report=$$(grep -E "^SOLVER LEAD (PASS|FAIL)" $(L5_REVIEW_OUT)/solver_lead/run.log | tail -1); \
	  echo "$${report:-SOLVER LEAD FAIL no report in $(L5_REVIEW_OUT)/solver_lead/run.log}"; \
	  test $$status -eq 0 && test "$$report" = "SOLVER LEAD PASS" && grep -q "^BENCH PASS" $(L5_REVIEW_OUT)/solver_lead/run.log

# The bad input holds frames of 5 points and more to the rule, and short passes must wait for the solver.
l5-review-solver-lead-fault: l5-review-solver-lead
	timeout $(L5_SOLVER_LEAD_TIMEOUT) $(L5_REVIEW_OUT)/solver_lead/obj/Vsolver_lead_tb +test=ordinary +long_points=5 \
	  +verilator+quiet < /dev/null > $(L5_REVIEW_OUT)/solver_lead/short_frames.log 2>&1; \
	  grep -E "^SOLVER LEAD ERROR" $(L5_REVIEW_OUT)/solver_lead/short_frames.log | head -3; \
	  grep -E "^SOLVER LEAD (PASS|FAIL)" $(L5_REVIEW_OUT)/solver_lead/short_frames.log | tail -1 | grep -q "^SOLVER LEAD FAIL" && \
	  grep -q "^SOLVER LEAD ERROR .* waited" $(L5_REVIEW_OUT)/solver_lead/short_frames.log && \
	  echo "SOLVER LEAD FAULT short frames caught"
