PROOF_OUT ?= build/proofs
PROOF_MUTANTS := $(PROOF_OUT)/mutants
PROOF_BUDGET ?= 900
PROOF_CPUS ?= 0-1
PROVE_MUTANT := sh tools/hooks/prove_mutant.sh
PROOF_HINTS := tools/hooks/hints

# Each proof gets its own CPU list and time limit. A proof without an answer in that time fails.
PROOF_ENV = THREADS=2 BUDGET_S=$(PROOF_BUDGET) CPUS=$(PROOF_CPUS) CLOCKS=clk RESET="rst: 1" HELD="scan_en: 0"
TOP_ENV = THREADS=2 BUDGET_S=$(PROOF_BUDGET) CPUS=$(PROOF_CPUS) CLOCKS="clk, axil_clk" \
  RESET="rst_n: 0, axil_rst_n: 0" HELD="scan_en: 0" TOP=getxo_ete_env

.PHONY: proof-mutants prove-survivors prove-open-survivors prove-seed3-19 prove-seed2-92 prove-default-19 \
  prove-seed2-26 prove-default-93 prove-seed3-29 prove-seed2-99 prove-caught-default-9 prove-seed3-19-alone \
  frame-idle-copies prove-frame-idle-branch prove-frame-idle-open

# MUTATED COPIES
proof-mutants:
	python3 scripts/survivor_mutants.py --out $(PROOF_MUTANTS)
	cp tests/ete_solver_view.sv tests/getxo_ete_env.sv $(PROOF_MUTANTS)/
	for name in original default_93; do \
	  (cat $(PROOF_MUTANTS)/$$name.f; echo $(PROOF_MUTANTS)/ete_solver_view.sv) > $(PROOF_MUTANTS)/$${name}_view.f; \
	done
	for name in original seed2_99; do \
	  (cat $(PROOF_MUTANTS)/$$name.f; echo $(PROOF_MUTANTS)/getxo_ete_env.sv) > $(PROOF_MUTANTS)/$${name}_env.f; \
	done

# SETTLED
# Both run at the level of ete_solver, whose frame control only starts the engine while it is idle.
prove-seed3-19: proof-mutants
	$(PROOF_ENV) TOP=ete_solver HINTS=$(PROOF_HINTS)/seed3_19.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/seed3_19 $(PROOF_MUTANTS)/original.f $(PROOF_MUTANTS)/seed3_19.f

prove-seed2-92: proof-mutants
	$(PROOF_ENV) TOP=ete_solver HINTS=$(PROOF_HINTS)/seed2_92_solver.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/seed2_92 $(PROOF_MUTANTS)/original.f $(PROOF_MUTANTS)/seed2_92.f

prove-survivors: prove-seed3-19 prove-seed2-92

# OPEN
# These gave no answer within the budget when last run, so they stay out of prove-survivors.
prove-default-19: proof-mutants
	$(PROOF_ENV) TOP=ete_solver HINTS=$(PROOF_HINTS)/default_19_solver_env.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/default_19 $(PROOF_MUTANTS)/original.f $(PROOF_MUTANTS)/default_19.f

prove-seed2-26: proof-mutants
	$(PROOF_ENV) TOP=ete_solver HINTS=$(PROOF_HINTS)/seed2_26_solver.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/seed2_26 $(PROOF_MUTANTS)/original.f $(PROOF_MUTANTS)/seed2_26.f

# The pass controller reads hyp_wr_data only under hyp_wr_en, so the solver is proved with that
# output masked the same way.
prove-default-93: proof-mutants
	$(PROOF_ENV) TOP=ete_solver_view HINTS=$(PROOF_HINTS)/default_93.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/default_93 $(PROOF_MUTANTS)/original_view.f $(PROOF_MUTANTS)/default_93_view.f

prove-seed3-29: proof-mutants
	$(PROOF_ENV) TOP=ete_pass_ctrl HINTS=$(PROOF_HINTS)/seed3_29.lec HINTS_BACKWARD=$(PROOF_HINTS)/seed3_29_backward.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/seed3_29 $(PROOF_MUTANTS)/original.f $(PROOF_MUTANTS)/seed3_29.f

prove-seed2-99: proof-mutants
	$(TOP_ENV) HINTS=$(PROOF_HINTS)/seed2_99.lec HINTS_BACKWARD=$(PROOF_HINTS)/seed2_99_backward.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/seed2_99 $(PROOF_MUTANTS)/original_env.f $(PROOF_MUTANTS)/seed2_99_env.f

prove-open-survivors: prove-default-19 prove-seed2-26 prove-default-93 prove-seed3-29 prove-seed2-99

# CONTROLS
# A mutant that the bench catches must fail under a hint too, with NOT EQUIVALENT and no other end.
prove-caught-default-9: proof-mutants
	status=0; \
	THREADS=2 BUDGET_S=$(PROOF_BUDGET) CPUS=$(PROOF_CPUS) CLOCKS="clk, axil_clk" RESET="rst: 1, axil_rst: 1" HELD="" \
	  TOP=ete_csr DIRECTIONS=forward HINTS=$(PROOF_HINTS)/caught_default_9.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/caught_default_9 $(PROOF_MUTANTS)/original.f $(PROOF_MUTANTS)/caught_default_9.f \
	  || status=$$?; \
	test $$status -eq 1

# Seed 3, 19 on the engine alone, where a start may come while it runs, must be found unequal.
prove-seed3-19-alone: proof-mutants
	status=0; \
	$(PROOF_ENV) TOP=ete_solver_seq DIRECTIONS=forward HINTS=$(PROOF_HINTS)/seed3_19_seq.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/seed3_19_alone $(PROOF_MUTANTS)/original.f $(PROOF_MUTANTS)/seed3_19.f \
	  || status=$$?; \
	test $$status -eq 1

# FRAME IDLE BRANCH
# The flag copy adds an output that the idle arm without sum_valid sets and only rst clears, and the
# tied copy drives that output low. The flag feeds nothing else, so the flag copy runs as the RTL does,
# and equivalence after reset means that no edge of the frame gate ever reaches that arm.
FRAME_COPIES = $(abspath $(PROOF_MUTANTS))/frame_idle
FRAME_PORT = s/^  output logic                frame_overflow$$/&,\n  output logic                idle_without_sums/
FRAME_TIE = s/^endmodule$$/  assign idle_without_sums = 1'b0;\n\nendmodule/
FRAME_CLEAR = s/^      hyp_written <= '0;$$/&\n      idle_without_sums <= 1'b0;/
FRAME_SET = /^        FRAME_IDLE: begin$$/,/^        end$$/s/^          end$$/          end else begin\n            idle_without_sums <= 1'b1;\n          end/
FRAME_OPEN = s/\.enable      (sum_valid | (state_q != FRAME_IDLE) | rst)/.enable      (1'b1)/

frame-idle-copies: proof-mutants
	rm -rf $(FRAME_COPIES)
	mkdir -p $(FRAME_COPIES)
	for name in tied flag open_tied open_flag; do \
	  cp -r $(abspath $(PROOF_MUTANTS))/original $(FRAME_COPIES)/$$name; \
	  sed 's|/original/|/frame_idle/'$$name'/|' $(PROOF_MUTANTS)/original.f > $(FRAME_COPIES)/$$name.f; \
	done
	cd $(FRAME_COPIES) && sed -i -e "$(FRAME_PORT)" -e "$(FRAME_TIE)" tied/rtl/ete_solver.sv open_tied/rtl/ete_solver.sv
	cd $(FRAME_COPIES) && sed -i -e "$(FRAME_PORT)" -e "$(FRAME_CLEAR)" -e "$(FRAME_SET)" flag/rtl/ete_solver.sv open_flag/rtl/ete_solver.sv
	cd $(FRAME_COPIES) && sed -i -e "$(FRAME_OPEN)" open_tied/rtl/ete_solver.sv open_flag/rtl/ete_solver.sv
	cd $(FRAME_COPIES) && for name in tied open_tied; do test $$(grep -c idle_without_sums $$name/rtl/ete_solver.sv) -eq 2; done
	cd $(FRAME_COPIES) && for name in flag open_flag; do test $$(grep -c idle_without_sums $$name/rtl/ete_solver.sv) -eq 3; done
	cd $(FRAME_COPIES) && for name in open_tied open_flag; do test $$(grep -c "enable      (1'b1)" $$name/rtl/ete_solver.sv) -eq 1; done

prove-frame-idle-branch: frame-idle-copies
	$(PROOF_ENV) TOP=ete_solver HINTS=$(PROOF_HINTS)/frame_idle_branch.lec HINTS_BACKWARD=$(PROOF_HINTS)/frame_idle_branch_backward.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/frame_idle_branch $(FRAME_COPIES)/tied.f $(FRAME_COPIES)/flag.f

# With the frame gate held open the idle arm is taken in the first cycle after reset without sums, so
# the same pair must be found unequal.
prove-frame-idle-open: frame-idle-copies
	status=0; \
	$(PROOF_ENV) TOP=ete_solver DIRECTIONS=forward HINTS=$(PROOF_HINTS)/frame_idle_branch.lec \
	  $(PROVE_MUTANT) $(PROOF_OUT)/frame_idle_open $(FRAME_COPIES)/open_tied.f $(FRAME_COPIES)/open_flag.f \
	  || status=$$?; \
	test $$status -eq 1
