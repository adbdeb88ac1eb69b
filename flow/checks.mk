.PHONY: check-clock check-clock-selftest antenna-strict antenna-strict-selftest \
  current-density current-density-selftest reset-paths

CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_OPENROAD = openroad -no_splash -exit -threads $(FLOW_THREADS)
CHECK_SDC = $(FLOW_ROOT)/constraints/func.sdc

# The slow libraries exactly as config.mk lists them
CHECK_SLOW_LIBS = $(shell printf 'show:\n\t@echo $$(SLOW_LIB_FILES)\n' | \
  MAKEFLAGS= MAKELEVEL= $(MAKE) -s --no-print-directory -f $(FLOW_ROOT)/flow/config.mk -f - PLATFORM_DIR=$(CHECK_PLATFORM) show)

# $(1) command, $(2) log
define check_logged
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

CHECK_FAST_LIBS = $(shell printf 'show:\n\t@echo $$(FAST_LIB_FILES)\n' | \
  MAKEFLAGS= MAKELEVEL= $(MAKE) -s --no-print-directory -f $(FLOW_ROOT)/flow/config.mk -f - PLATFORM_DIR=$(CHECK_PLATFORM) show)

# A check exits 1 when the layout breaks a rule, with a line FAIL RULE: for
# it, and 2 when it cannot run, which proves nothing. A selftest passes only
# on exit 1 from the rule it expects.
# $(1) name, $(2) command, $(3) log, $(4) rule
define check_refused
	@mkdir -p $(dir $(3))
	@$(2) > $(3) 2>&1; status=$$?; cat $(3); \
	if [ $$status = 0 ]; then \
	  echo "$(1): the bad input passed"; exit 1; \
	elif [ $$status = 1 ] && grep -q '^FAIL $(4):' $(3); then \
	  echo "$(1): bad input refused by $(4)"; \
	else \
	  echo "$(1): failed for another reason (exit $$status)"; exit 1; \
	fi
endef

# CLOCK TREE
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_CLOCK = HMC_CHECK_DB=$(1) HMC_SLOW_LIBS="$(CHECK_SLOW_LIBS)" HMC_FUNC_SDC=$(CHECK_SDC) \
  HMC_SET_RC=$(CHECK_PLATFORM)/setRC.tcl HMC_RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules \
  $(CHECK_OPENROAD) $(FLOW_ROOT)/flow/check_clock.tcl

check-clock:
	$(call check_logged,$(call CHECK_CLOCK,$(CLOCK_DB)),$(FLOW_WORK)/checks/check_clock.log)

# The placed database has no tree, so clk reaches its sinks over one
# unbuffered net and the insertion delay is far beyond the limit.
check-clock-selftest:
	$(call check_refused,check-clock-selftest,$(call CHECK_CLOCK,$(FLOW_RESULTS)/3_place.odb),$(FLOW_WORK)/checks/check_clock_selftest.log,clock_insertion)

# STRICT ANTENNA RULES
# The kit's deck with a diode counted only where it protects the gate. It
# runs on one thread for about 35 minutes on the full die.
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds

antenna-strict:
	$(call check_logged,python3 $(FLOW_ROOT)/flow/antenna_strict.py run $(ANTENNA_GDS) hmc $(FLOW_WORK)/checks/antenna_strict,$(FLOW_WORK)/checks/antenna_strict.log)

# The fixture is the report of run rel's GDS, unedited: three nets at a
# cumulative ratio of 200.0 to 201.7.
antenna-strict-selftest:
	$(call check_refused,antenna-strict-selftest,python3 $(FLOW_ROOT)/flow/antenna_strict.py judge $(FLOW_ROOT)/tests/antenna/rel_strict.lyrdb,$(FLOW_WORK)/checks/antenna_strict_selftest.log,antenna_strict)

# CURRENT DENSITY
# The grid's DC current density against the tech LEF's limits, from the
# segment currents of a sign-off run's IR step and the layout that run read.
# It takes about half a minute.
CURRENT_SIGNOFF_OUT ?= build/signoff/full
CURRENT_DB ?= $(FLOW_RESULTS)/6_final.odb
CURRENT_LEF ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
CURRENT_DENSITY = $(FLOW_ROOT)/flow/current_density.py $(CURRENT_LEF)
CURRENT_FILES = $(foreach net,VDD VSS,$(net)=$(abspath $(CURRENT_SIGNOFF_OUT))/ir/$(net).current.csv)

current-density:
	$(call check_logged,openroad -python -no_splash -exit -threads 1 $(CURRENT_DENSITY) $(CURRENT_DB) $(CURRENT_FILES),$(FLOW_WORK)/checks/current_density.log)

# The fixture is a window of run p7eco's VDD currents with one Metal1 rail
# segment raised to 0.6 mA, and the shapes under it, both cut by
# tests/current/excerpt.py.
current-density-selftest:
	$(call check_refused,current-density-selftest,python3 $(CURRENT_DENSITY) $(FLOW_ROOT)/tests/current/p7eco_vdd.shapes VDD=$(FLOW_ROOT)/tests/current/p7eco_vdd.current.csv,$(FLOW_WORK)/checks/current_density_selftest.log,current_density)

# RESET PATHS
# The worst slack of the paths from each reset synchronizer through the
# registers it clears, by capturing clock, at the slow and fast corners with
# sign-off's parasitics. Sign-off's slack check judges them with every other
# path; this names their own figures.
RESET_SIGNOFF_OUT ?= build/signoff/full
RESET_PATHS = HMC_CHECK_DB=$(FLOW_RESULTS)/6_final.odb HMC_FUNC_SDC=$(CHECK_SDC) \
  HMC_SPEF=$(RESET_SIGNOFF_OUT)/parasitics/$(2).spef HMC_CORNER=$(1) HMC_LIBS="$(3)" \
  $(CHECK_OPENROAD) $(FLOW_ROOT)/flow/reset_paths.tcl

reset-paths:
	$(call check_logged,$(call RESET_PATHS,slow,slow_1p08V_125C,$(CHECK_SLOW_LIBS)),$(FLOW_WORK)/checks/reset_paths_slow.log)
	$(call check_logged,$(call RESET_PATHS,fast,fast_1p32V_m40C,$(CHECK_FAST_LIBS)),$(FLOW_WORK)/checks/reset_paths_fast.log)
