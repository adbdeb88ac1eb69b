SIGNOFF_CONFIG := signoff/hmc.toml
PYTHON ?= python3
JOBS ?= 4

.PHONY: all cases model-test bench mutants coverage ci ci-flow signoff layout-checks picture clean

all: final

# TEST INPUTS
cases:
	$(PYTHON) tests/cases/generate.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# SIGN-OFF RUNS
bench: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# PHASE LATENCY
# The bench's virus run alone, timed from phase_summed. The self-test lowers
# the bound below the measured worst and must fail on the latency alone.
PHASE_BUILD ?= build/phase_latency
PHASE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PHASE_FILES := tests/unit/sg13g2_slgcp_1.sv \
	$(addprefix $(PHASE_SRAM)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v) \
	rtl/hmc_pkg.sv $(filter-out rtl/hmc_pkg.sv,$(wildcard rtl/*.sv)) tb/hmc_tb.sv
PHASE_LIMIT_LOW := 16

.PHONY: bench-phase bench-phase-selftest

$(PHASE_BUILD)/Vhmc_tb: $(PHASE_FILES)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --x-assign unique --x-initial unique --top-module hmc_tb \
	  --Mdir $(PHASE_BUILD) $(PHASE_FILES) > $(PHASE_BUILD)/build.log 2>&1 || \
	  { tail -20 $(PHASE_BUILD)/build.log; exit 1; }

bench-phase: cases $(PHASE_BUILD)/Vhmc_tb
	@timeout 300 $(PHASE_BUILD)/Vhmc_tb +test=virus +period_ns=8.333 > $(PHASE_BUILD)/virus.log 2>&1; \
	status=$$?; grep -E '^(phase latency|FIGURE|BENCH)' $(PHASE_BUILD)/virus.log; \
	test $$status = 0 && grep -q '^FIGURE phase_latency_cycles ' $(PHASE_BUILD)/virus.log && \
	! grep -q 'BENCH FAIL' $(PHASE_BUILD)/virus.log && grep -q '^BENCH PASS$$' $(PHASE_BUILD)/virus.log

bench-phase-selftest: cases $(PHASE_BUILD)/Vhmc_tb
	@timeout 300 $(PHASE_BUILD)/Vhmc_tb +test=virus +period_ns=8.333 +phase_latency_limit=$(PHASE_LIMIT_LOW) \
	  > $(PHASE_BUILD)/selftest.log 2>&1; \
	grep -E '^(phase latency|FIGURE|BENCH)' $(PHASE_BUILD)/selftest.log; \
	! grep -q '^BENCH PASS' $(PHASE_BUILD)/selftest.log && \
	test "$$(grep -c 'BENCH FAIL' $(PHASE_BUILD)/selftest.log)" = 1 && \
	grep -Eq '^BENCH FAIL virus, cycle [0-9]+: phase latency [0-9]+ cycles, limit $(PHASE_LIMIT_LOW)$$' \
	  $(PHASE_BUILD)/selftest.log && echo "PHASE LATENCY SELFTEST PASS"

mutants: cases
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage: cases
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# The full sign-off run on the finished layout, then the project's own checks
# of the same layout and netlist.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run.
signoff: cases final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) -D results=$(FLOW_RESULTS) --out build/signoff/full
	$(MAKE) layout-checks

layout-checks:
	$(MAKE) check-floorplan FLOW_PLACED=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) check-clock check-clock-selftest
	$(MAKE) ir-maps ir-maps-selftest SIGNOFF_OUT=build/signoff/full
	$(MAKE) current-density current-density-selftest CURRENT_SIGNOFF_OUT=build/signoff/full
	$(MAKE) reset-paths RESET_SIGNOFF_OUT=build/signoff/full
	$(MAKE) scan-sim scan-sim-selftest
	$(MAKE) xprop xprop-selftest

# CONTINUOUS INTEGRATION
# Sign-off exits 0 on PASS, PARTIAL and OPEN (misses listed as pending) and 1
# on any other failure, which stops CI.
ci: model-test unit solver-test cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci
	$(MAKE) ci-flow

# Flow through placement, floorplan check with its bad-input fixtures, early
# sign-off on the placed database, scan shift through the placed chains and
# the four-state reset check of the synthesized netlist.
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) early
	$(MAKE) placed-netlist
	$(MAKE) scan-sim scan-sim-selftest SCAN_NETLIST=$(FLOW_RESULTS)/3_place.v
	$(MAKE) xprop xprop-selftest

# LAYOUT PICTURE
# A PNG of the placed database for the run records (make picture).
picture:
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' | openroad -no_splash -exit
	DEF=$(FLOW_WORK)/3_place.def OUT=$(FLOW_WORK)/placed.png klayout -zz -r flow/layout_picture.py

clean:
	rm -rf build/*

-include flow/flow.mk
include tests/solver/solver.mk
include tests/unit/unit.mk
include tests/xprop/xprop.mk
include tests/scan/scan.mk
