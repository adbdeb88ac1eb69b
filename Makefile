SIGNOFF_CONFIG := signoff/hmc.toml
PYTHON ?= python3
JOBS ?= 4

.PHONY: all cases model-test bench mutants coverage ci ci-flow signoff picture clean

all: place

# TEST INPUTS
cases:
	$(PYTHON) tests/cases/generate.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# SIGN-OFF RUNS
bench: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants: cases
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage: cases
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

signoff: cases final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

# CONTINUOUS INTEGRATION
# Sign-off exits 0 on PASS, PARTIAL and OPEN (misses listed as pending) and 1
# on any other failure, which stops CI.
ci: model-test unit solver-test cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/ci
	$(MAKE) ci-flow

# Flow through placement, floorplan check with its bad-input fixtures, and
# early sign-off on the placed database.
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) early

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

# FOUR-STATE RESET CHECK
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XPROP_MODELS = $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: xprop xprop-selftest
build/xprop/sim: $(RTL_FILES) tests/xprop/hmc_xprop_tb.sv
	mkdir -p build/xprop
	iverilog -g2012 -o $@ -s hmc_xprop_tb $(XPROP_MODELS) $(RTL_FILES) tests/xprop/hmc_xprop_tb.sv

xprop: build/xprop/sim
	vvp -n build/xprop/sim | tee build/xprop/xprop.log
	grep -q "^XPROP PASS" build/xprop/xprop.log

# The same check with no reset must fail.
xprop-selftest: build/xprop/sim
	vvp -n build/xprop/sim +skip_reset | tee build/xprop/selftest.log
	! grep -q "^XPROP PASS" build/xprop/selftest.log
	grep -q "^XPROP FAIL" build/xprop/selftest.log
