# SOLVER BENCH
# Generated cases against the model, with and without verdict back-pressure.
SOLVER_WORK = build/solver
SOLVER_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOLVER_RTL = rtl/hmc_pkg.sv rtl/hmc_clock_gate.sv rtl/hmc_sram_1p_512x64.sv rtl/hmc_solver_add.sv rtl/hmc_solver_mul.sv rtl/hmc_solver.sv

$(SOLVER_WORK)/obj_dir/solver_tb: $(SOLVER_RTL) tests/solver/hmc_solver_tb.sv tests/unit/sg13g2_slgcp_1.sv
	mkdir -p $(SOLVER_WORK)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hmc_solver_tb \
	  --Mdir $(abspath $(SOLVER_WORK))/obj_dir -o solver_tb $(abspath tests/unit/sg13g2_slgcp_1.sv) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(abspath $(SOLVER_RTL) tests/solver/hmc_solver_tb.sv)

solver-test: $(SOLVER_WORK)/obj_dir/solver_tb
	@rm -f $(SOLVER_WORK)/results.log
	@for seed in $(SOLVER_SEEDS); do \
	  $(PYTHON) tests/solver/generate.py --seed $$seed --out $(SOLVER_WORK)/case$$seed || exit 1; \
	  $(SOLVER_WORK)/obj_dir/solver_tb +case=$(SOLVER_WORK)/case$$seed $$( [ $$((seed % 2)) = 0 ] && echo +stall) \
	    | grep -E '^(PASS|FAIL|FIGURE)' | tee -a $(SOLVER_WORK)/results.log; \
	done
	@! grep -q '^FAIL' $(SOLVER_WORK)/results.log
	@test $$(grep -c '^PASS' $(SOLVER_WORK)/results.log) = $(words $(SOLVER_SEEDS))
