# UNIT SIMULATIONS
UNIT_BUILD ?= build/unit
UNIT_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_SRAM_MODELS := $(UNIT_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(UNIT_KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(UNIT_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
UNIT_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	+define+FUNCTIONAL --x-assign unique --x-initial unique

UNIT_MOMENTS_FILES := tests/unit/sg13g2_slgcp_1.sv $(UNIT_SRAM_MODELS) rtl/hmc_pkg.sv \
	rtl/hmc_clock_gate.sv rtl/hmc_sram_1p_256x64.sv rtl/hmc_moments_acc.sv rtl/hmc_moments.sv \
	tests/unit/moments_tb.sv
UNIT_PADS_FILES := tests/unit/sg13g2_slgcp_1.sv $(UNIT_SRAM_MODELS) rtl/hmc_pkg.sv \
	rtl/hmc_clock_gate.sv rtl/hmc_sram_1p_512x64.sv rtl/hmc_pad_tracker.sv \
	tests/unit/pad_tracker_tb.sv
UNIT_REGS_FILES := tests/unit/sg13g2_slgcp_1.sv rtl/hmc_pkg.sv rtl/hmc_clock_gate.sv \
	rtl/hmc_axil.sv rtl/hmc_regs.sv tests/unit/regs_tb.sv

.PHONY: unit unit-selftest

$(UNIT_BUILD)/moments/Vmoments_tb: $(UNIT_MOMENTS_FILES)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module moments_tb --Mdir $(UNIT_BUILD)/moments $(UNIT_MOMENTS_FILES)

$(UNIT_BUILD)/pads/Vpad_tracker_tb: $(UNIT_PADS_FILES)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module pad_tracker_tb --Mdir $(UNIT_BUILD)/pads $(UNIT_PADS_FILES)

$(UNIT_BUILD)/regs/Vregs_tb: $(UNIT_REGS_FILES)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module regs_tb --Mdir $(UNIT_BUILD)/regs $(UNIT_REGS_FILES)

UNIT_BINARIES := $(UNIT_BUILD)/moments/Vmoments_tb $(UNIT_BUILD)/pads/Vpad_tracker_tb \
	$(UNIT_BUILD)/regs/Vregs_tb

# Every test runs even when an earlier one fails.
unit: $(UNIT_BINARIES)
	@status=0; \
	$(UNIT_BUILD)/moments/Vmoments_tb || status=1; \
	$(UNIT_BUILD)/moments/Vmoments_tb +scan || status=1; \
	$(UNIT_BUILD)/pads/Vpad_tracker_tb || status=1; \
	$(UNIT_BUILD)/regs/Vregs_tb || status=1; \
	exit $$status

# Each test must fail with one expected value flipped.
unit-selftest: $(UNIT_BINARIES)
	! $(UNIT_BUILD)/moments/Vmoments_tb +break
	! $(UNIT_BUILD)/pads/Vpad_tracker_tb +break
	! $(UNIT_BUILD)/regs/Vregs_tb +break
