.PHONY: check-clock check-clock-selftest antenna-strict antenna-strict-selftest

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
