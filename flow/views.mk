.PHONY: views views-check views-selftest

# HAND-OFF VIEWS
# Built from the final database of a flow run. VIEWS_SIGNOFF_OUT, when
# given, is a sign-off run folder whose extraction of the same database is
# used in place of our own.
VIEWS_OUT ?= $(FLOW_WORK)/views
VIEWS_WORK ?= $(VIEWS_OUT)_work
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_THREADS ?= 3
VIEWS_SIGNOFF_OUT ?=

VIEWS_RUN := $(notdir $(abspath $(FLOW_WORK)))
VIEWS_COMMIT := $(shell git -C $(FLOW_ROOT) rev-parse HEAD)$(shell \
  test -z "$$(git -C $(FLOW_ROOT) status --porcelain)" || echo -dirty)
VIEWS_STAMP = hmc views: commit $(VIEWS_COMMIT), run $(VIEWS_RUN)

VIEWS_SCRIPTS = $(FLOW_ROOT)/flow/views
VIEWS_OPENROAD = openroad -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_PYTHON = openroad -python -no_splash -exit
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# CORNERS
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
# Each mode's constraints as sign-off reads them
VIEWS_SDC_func = constraints/func.sdc
VIEWS_SDC_shift = constraints/shift.sdc constraints/shift_reset_outputs.sdc
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAMS = $(shell printf 'show:\n\t@echo $$(HMC_SRAMS)\n' | \
  MAKEFLAGS= MAKELEVEL= $(MAKE) -s --no-print-directory -f $(FLOW_ROOT)/flow/config.mk -f - show)
VIEWS_CELLS_slow = slow_1p08V_125C
VIEWS_CELLS_typ = typ_1p20V_25C
VIEWS_CELLS_fast = fast_1p32V_m40C
VIEWS_MACROS_slow = slow_1p08V_125C
VIEWS_MACROS_typ = typ_1p20V_25C
VIEWS_MACROS_fast = fast_1p32V_m55C
# Capacitance scale of the nominal extraction, as sign-off spreads it.
VIEWS_SCALE_slow = 1.12
VIEWS_SCALE_typ = 1
VIEWS_SCALE_fast = 0.88
# Cells from the flow's platform copy, as the flow times them; the SRAMs from the kit.
views_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(VIEWS_CELLS_$(1)).lib \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_KIT)/sg13g2_sram/lib/$(sram)_$(VIEWS_MACROS_$(1)).lib)

VIEWS_FILES = $(addprefix $(VIEWS_OUT)/,hmc.gds hmc.lef hmc.v hmc_pwr.v \
  $(foreach corner,$(VIEWS_CORNERS),hmc_$(corner).lib hmc_$(corner).spef \
    $(foreach mode,$(VIEWS_MODES),hmc_$(mode)_$(corner).sdc)))

# $(1) log name, $(2) command
define views_session
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	@start=$$(date +%s); $(2) > $(VIEWS_WORK)/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status ($(VIEWS_WORK)/$(1).log)"; \
	  if [ $$status != 0 ]; then tail -20 $(VIEWS_WORK)/$(1).log; exit $$status; fi
endef

# VIEWS_ESTIMATE = 1 times on wires estimated from the placement, which
# serves only to try the scripts on a database that is not routed yet.
VIEWS_ESTIMATE ?= 0

# $(1) corner
views_corner = HMC_ROOT=$(FLOW_ROOT) VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$(1) VIEWS_LIBS="$(call views_libs,$(1))" \
  VIEWS_SPEF=$(if $(filter 1,$(VIEWS_ESTIMATE)),,$(VIEWS_OUT)/hmc_$(1).spef) VIEWS_WORK_DIR=$(VIEWS_WORK) \
  VIEWS_STAMP="$(VIEWS_STAMP)"

views: $(VIEWS_OUT)/MANIFEST
	$(MAKE) views-check

$(VIEWS_OUT)/MANIFEST: $(VIEWS_FILES) $(VIEWS_SCRIPTS)/manifest.py
	python3 $(VIEWS_SCRIPTS)/manifest.py $(VIEWS_OUT) "$(VIEWS_STAMP)" $(VIEWS_DB) $(VIEWS_GDS)

# GDS
# The flow's GDS is the one that sign-off judges, so it is copied unchanged.
$(VIEWS_OUT)/hmc.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_OUT)/hmc.lef $(VIEWS_OUT)/hmc.v $(VIEWS_OUT)/hmc_pwr.v &: $(VIEWS_DB) \
    $(VIEWS_SCRIPTS)/layout.tcl $(VIEWS_SCRIPTS)/abstract.py
	$(call views_session,layout,VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_OUT) VIEWS_WORK_DIR=$(VIEWS_WORK) \
	  VIEWS_STAMP="$(VIEWS_STAMP)" $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/layout.tcl)
	$(call views_session,abstract,$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/abstract.py $(VIEWS_DB) \
	  $(VIEWS_WORK)/abstract.lef $(VIEWS_OUT)/hmc.lef "$(VIEWS_STAMP)")

# PARASITICS
$(VIEWS_WORK)/nominal.spef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/extract.tcl
	$(call views_session,extract,VIEWS_DB=$(VIEWS_DB) VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef \
	  VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules VIEWS_NOMINAL_SPEF=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/extract.tcl)

ifeq ($(VIEWS_SIGNOFF_OUT),)
$(VIEWS_OUT)/hmc_%.spef: $(VIEWS_WORK)/nominal.spef
	@mkdir -p $(@D)
	{ echo "// $(VIEWS_STAMP)"; sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEWS_SCALE_$*) PF/' $<; } > $@.part
	grep -q '^\*C_UNIT $(VIEWS_SCALE_$*) PF$$' $@.part
	mv $@.part $@
else
define views_signoff_spef
$(VIEWS_OUT)/hmc_$(1).spef: $(VIEWS_SIGNOFF_OUT)/parasitics/$(VIEWS_CELLS_$(1)).spef
	@mkdir -p $$(@D)
	{ echo "// $$(VIEWS_STAMP)"; cat $$<; } > $$@.part
	mv $$@.part $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_signoff_spef,$(corner))))
endif

# CONSTRAINTS
# Each mode's SDC at each corner, then a fresh session that reads it alone
# and must find the project's slack at every port.
define views_sdc_rule
$(VIEWS_OUT)/hmc_$(1)_%.sdc: $(VIEWS_OUT)/hmc_%.spef $(addprefix $(FLOW_ROOT)/,$(VIEWS_SDC_$(1))) \
    $(VIEWS_SCRIPTS)/sdc.tcl $(VIEWS_SCRIPTS)/sdc_check.tcl $(VIEWS_SCRIPTS)/load.tcl
	$$(call views_session,sdc_$(1)_$$*,$$(call views_corner,$$*) VIEWS_MODE=$(1) \
	  VIEWS_MODE_SDC="$(VIEWS_SDC_$(1))" VIEWS_OUT_FILE=$$@.part VIEWS_PORTS_FILE=$(VIEWS_WORK)/ports_$(1)_$$*.txt \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl)
	$$(call views_session,sdc_check_$(1)_$$*,$$(call views_corner,$$*) VIEWS_OUT_FILE=$$@.part \
	  VIEWS_PORTS_FILE=$(VIEWS_WORK)/ports_$(1)_$$*.txt $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc_check.tcl)
	mv $$@.part $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))

# TIMING MODELS
# One session a corner: with several corners loaded, the fast model would get
# the slow clock-to-output.
$(VIEWS_OUT)/hmc_%.lib: $(VIEWS_OUT)/hmc_func_%.sdc $(VIEWS_OUT)/hmc_%.spef $(VIEWS_SCRIPTS)/model.tcl
	$(call views_session,model_$*,$(call views_corner,$*) VIEWS_FUNC_SDC=$< \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc VIEWS_LIB=$@.part $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/model.tcl)
	mv $@.part $@

# CHECKS
# A check exits 1 with a line FAIL RULE: when a view breaks a rule, and 2
# when it cannot run.
VIEWS_LEF_CHECK = $(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/lef_check.py $(VIEWS_DB)
VIEWS_PROVENANCE = python3 $(VIEWS_SCRIPTS)/provenance.py
# $(1) corner, $(2) model, $(3) its port times
views_model_check = VIEWS_LIB=$(2) VIEWS_NETLIST=$(VIEWS_OUT)/hmc.v VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$(1).sdc \
  VIEWS_BLOCK_TIMES=$(VIEWS_WORK)/block_times_$(1).txt VIEWS_TIMES=$(3) \
  VIEWS_WORK_DIR=$(VIEWS_WORK) sta -no_splash -exit $(VIEWS_SCRIPTS)/model_check.tcl

# The whole block timed at each port, one session a corner.
$(VIEWS_WORK)/block_times_%.txt: $(VIEWS_OUT)/hmc_%.lib $(VIEWS_SCRIPTS)/timing_check.tcl $(VIEWS_SCRIPTS)/port_times.tcl
	$(call views_session,block_times_$*,$(call views_corner,$*) VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc \
	  VIEWS_TIMES=$@.part $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/timing_check.tcl)
	mv $@.part $@

views-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/block_times_$(corner).txt)
	$(call check_logged,$(VIEWS_LEF_CHECK) $(VIEWS_OUT)/hmc.lef,$(VIEWS_WORK)/checks/lef.log)
	$(call check_logged,$(call views_model_check,slow,$(VIEWS_OUT)/hmc_slow.lib,$(VIEWS_WORK)/model_times_slow.txt),$(VIEWS_WORK)/checks/model_slow.log)
	$(call check_logged,$(call views_model_check,typ,$(VIEWS_OUT)/hmc_typ.lib,$(VIEWS_WORK)/model_times_typ.txt),$(VIEWS_WORK)/checks/model_typ.log)
	$(call check_logged,$(call views_model_check,fast,$(VIEWS_OUT)/hmc_fast.lib,$(VIEWS_WORK)/model_times_fast.txt),$(VIEWS_WORK)/checks/model_fast.log)
	$(call check_logged,$(VIEWS_PROVENANCE) $(VIEWS_OUT) $(VIEWS_RUN) $(FLOW_ROOT),$(VIEWS_WORK)/checks/provenance.log)

# SELF-TEST
# Each check on a broken copy. The abstract has clk moved to Metal3, the fast
# model is the slow one under the fast name (the slow clock-to-output that a
# session with several corners would give), and the copied views have lost
# the stamp of the shift SDC at the typical corner.
VIEWS_BROKEN = $(VIEWS_WORK)/broken
views-selftest: views-check
	@rm -rf $(VIEWS_BROKEN) && mkdir -p $(VIEWS_BROKEN)/views
	python3 $(VIEWS_SCRIPTS)/break_views.py lef $(VIEWS_OUT)/hmc.lef $(VIEWS_BROKEN)/hmc.lef
	$(call check_refused,views-selftest,$(VIEWS_LEF_CHECK) $(VIEWS_BROKEN)/hmc.lef,$(VIEWS_BROKEN)/lef.log,lef_pins)
	python3 $(VIEWS_SCRIPTS)/break_views.py lib $(VIEWS_OUT)/hmc_slow.lib $(VIEWS_BROKEN)/hmc_fast.lib
	$(call check_refused,views-selftest,$(call views_model_check,fast,$(VIEWS_BROKEN)/hmc_fast.lib,$(VIEWS_BROKEN)/model_times.txt),$(VIEWS_BROKEN)/model.log,lib_timing)
	cp -a $(VIEWS_OUT)/. $(VIEWS_BROKEN)/views
	python3 $(VIEWS_SCRIPTS)/break_views.py stamp $(VIEWS_OUT)/hmc_shift_typ.sdc $(VIEWS_BROKEN)/views/hmc_shift_typ.sdc
	$(call check_refused,views-selftest,$(VIEWS_PROVENANCE) $(VIEWS_BROKEN)/views $(VIEWS_RUN) $(FLOW_ROOT),$(VIEWS_BROKEN)/provenance.log,provenance_named)
	@echo "views-selftest: every broken copy refused for its own reason"

# FIGURES FOR THE INTEGRATION NOTES
# Mean insertion, chip skew and port slack at each corner, from the views'
# own SDC and SPEF; printed as FIGURE lines into views_figures.txt, which
# stays out of the views folder, since every view there must carry a stamp.
views-figures: $(VIEWS_OUT)/MANIFEST
	$(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(corner)) VIEWS_OUT=$(VIEWS_OUT) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/port_figures.tcl > $(VIEWS_WORK)/figures_$(corner).log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/figures_$(corner).log; exit 1; };)
	grep -h '^FIGURE' $(addprefix $(VIEWS_WORK)/figures_,$(addsuffix .log,$(VIEWS_CORNERS))) > $(VIEWS_WORK)/views_figures.txt
	test $$(grep -c ' none$$' $(VIEWS_WORK)/views_figures.txt) = 0 || grep ' none$$' $(VIEWS_WORK)/views_figures.txt
	cat $(VIEWS_WORK)/views_figures.txt
