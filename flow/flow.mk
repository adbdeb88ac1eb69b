FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_VARIANT ?= base
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hmc/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_HOME ?= /opt/orfs/flow

# Tools run on eight threads unless FLOW_THREADS says otherwise.
FLOW_THREADS ?= 8

FLOW_RTL = $(if $(VERILOG_FILES),$(abspath $(VERILOG_FILES)),$(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(FLOW_RTL)" $(if $(LANES),LANES=$(LANES))

# STAGE STAMPS
# A stage reruns when the content of its inputs or its settings changes, and
# never for a newer date alone. Its stamp holds the hash of both and is
# written only when the stage succeeds. Each stage lists the stamp of the one
# before it among its inputs.
# $(1) stage, $(2) result, $(3) input files, $(4) settings, $(5) command
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@sums=$$(sha256sum $(3)) || exit 1; sums=$$(echo "$$sums" | cut -d" " -f1); \
	new=$$(printf '%s\n%s\n' "$$sums" "$(4)" | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ "$$new" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(2)) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(5) && echo $$new > $(FLOW_STAMPS)/$(1); \
	fi
endef

FLOW_SETTINGS = $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/flow/layer_rc.tcl

.PHONY: synth floorplan place cts grt route eco final check-floorplan check-floorplan-bad early placed-netlist

SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_ROOT)/design.json $(FLOW_SETTINGS) $(FLOW_ROOT)/flow/synth_keep_registers.tcl
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_SETTINGS) \
  $(addprefix $(FLOW_ROOT)/flow/,macros.tcl check_macros.tcl pins.tcl scan_replace.tcl pdn.tcl check_grid.tcl)
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_SETTINGS) $(FLOW_ROOT)/constraints/shift.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl scan_enable.tcl macro_ties.tcl report_place.tcl check_constraints.tcl \
  check_mode.tcl repair_place.tcl)

synth:
	$(call flow_stage,synth,$(FLOW_RESULTS)/1_synth.odb,$(SYNTH_INPUTS),LANES=$(LANES),HMC_BEFORE_SCAN=1 $(ORFS) clean_synth synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOORPLAN_INPUTS),,$(ORFS) do-floorplan)

# Timing repair follows the scan stitching, and its database replaces
# 3_place.odb, so that the checks, early sign-off and the tree all read it.
place: floorplan
	$(call flow_stage,place,$(FLOW_RESULTS)/3_place.odb,$(PLACE_INPUTS),,$(ORFS) do-place && \
	  $(ORFS) do-3_6_place_repair_timing && \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb)

# The tree stage reads the constraints again once the tree is built.
CTS_INPUTS = $(FLOW_STAMPS)/place $(FLOW_SETTINGS) $(FLOW_ROOT)/constraints/shift.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,clock_tree.tcl clock_tree_post.tcl cts.tcl report_stage.tcl \
    scan_enable.tcl scan_enable_rebuild.tcl)
GRT_INPUTS = $(FLOW_STAMPS)/cts $(FLOW_SETTINGS) \
  $(addprefix $(FLOW_ROOT)/flow/,global_route.tcl grt_report.tcl report_stage.tcl)
ROUTE_INPUTS = $(FLOW_STAMPS)/grt $(FLOW_SETTINGS)
ECO_INPUTS = $(FLOW_STAMPS)/route $(FLOW_SETTINGS) $(FLOW_ROOT)/constraints/shift.sdc \
  $(FLOW_ROOT)/constraints/shift_reset_outputs.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_corner.tcl eco_extract.tcl eco_time.tcl eco_repair.tcl \
    eco_clock.tcl eco_electrical.tcl eco_route.tcl unique_names.tcl)
FINAL_INPUTS = $(FLOW_STAMPS)/route $(FLOW_SETTINGS) $(FLOW_ROOT)/flow/unique_names.tcl

cts: place
	$(call flow_stage,cts,$(FLOW_RESULTS)/4_cts.odb,$(CTS_INPUTS),,$(ORFS) do-cts)

grt: cts
	$(call flow_stage,grt,$(FLOW_RESULTS)/5_1_grt.odb,$(GRT_INPUTS),,$(ORFS) do-grt)

route: grt
	$(call flow_stage,route,$(FLOW_RESULTS)/5_route.odb,$(ROUTE_INPUTS),,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The ECO repairs the routed layout against its extracted parasitics in
# rounds, and keeps a round only where sign-off's way of timing it improves.
# It runs inside the stock fill step, whose copy of 5_route.odb it replaces
# with the best round as 6_1_fill.odb. KEEP_VARS keeps the repair settings,
# which the stock step clears. ECO_ROUNDS bounds the rounds, and ECO_MINUTES
# (0 for none) stops before a round that would not fit. ECO_SIZE_ONLY keeps
# a round to resizing, see eco_repair.tcl. ECO_SETUP_MARGIN (ns) is the
# setup repair's aim inside the period, and ECO_ELECTRICAL = 1 mends slew
# and capacitance pins at their drivers first (eco_electrical.tcl).
FLOW_ECO ?= 1
ECO_ROUNDS ?= 1
ECO_MINUTES ?= 0
ECO_SIZE_ONLY ?= 1
ECO_SETUP_MARGIN ?= 0.03
ECO_ELECTRICAL ?= 1

eco: route
	$(call flow_stage,eco,$(FLOW_RESULTS)/6_1_fill.odb,$(ECO_INPUTS),ROUNDS=$(ECO_ROUNDS) SIZE_ONLY=$(ECO_SIZE_ONLY) SETUP_MARGIN=$(ECO_SETUP_MARGIN) ELECTRICAL=$(ECO_ELECTRICAL),\
	  HMC_ECO_ROUNDS=$(ECO_ROUNDS) HMC_ECO_MINUTES=$(ECO_MINUTES) HMC_ECO_SIZE_ONLY=$(ECO_SIZE_ONLY) \
	  HMC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) HMC_ECO_ELECTRICAL=$(ECO_ELECTRICAL) \
	  $(ORFS) do-6_1_fill KEEP_VARS=1 POST_DENSITY_FILL_TCL=$(FLOW_ROOT)/flow/eco.tcl)

ifeq ($(FLOW_ECO),1)
final: eco
	$(call flow_stage,final,$(FLOW_RESULTS)/6_final.gds,$(FINAL_INPUTS) $(FLOW_STAMPS)/eco,ECO,\
	  $(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed \
	    PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/unique_names.tcl && $(ORFS) do-gds)
else
final: route
	$(call flow_stage,final,$(FLOW_RESULTS)/6_final.gds,$(FINAL_INPUTS),,\
	  $(ORFS) do-finish PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/unique_names.tcl && $(ORFS) do-gds)
endif

# FLOORPLAN CHECK
FLOW_PYTHON = openroad -python -no_splash -exit -threads $(FLOW_THREADS)
FLOW_CHECK = $(FLOW_PYTHON) $(FLOW_ROOT)/flow/check_floorplan.py
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	$(FLOW_CHECK) $(FLOW_PLACED) $(FLOW_ROOT)/flow/config.mk

# A bad input passes only when the check exits 1 and names the rule it breaks.
# Exit 2 is a crash or an unreadable input, which proves nothing.
# $(1) fixture, $(2) database, $(3) settings, $(4) rule
define flow_refused
	@log=$(FLOW_WORK)/check_floorplan_$(1).log; \
	$(FLOW_CHECK) $(2) $(3) > $$log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "check-floorplan-bad: $(1) passed the check"; exit 1; \
	elif [ $$status = 1 ] && grep -q '^FAIL $(4):' $$log; then \
	  echo "check-floorplan-bad: $(1) refused by $(4)"; \
	else \
	  cat $$log; echo "check-floorplan-bad: $(1) failed for another reason (exit $$status)"; exit 1; \
	fi
endef

# The first fixture asks for signals above Metal5. The second turns the
# reference bank half a turn in a copy of the placed database, and the third
# cuts the die of another copy to a 5:1 outline.
check-floorplan-bad:
	$(call flow_refused,wrong_layer,$(FLOW_PLACED),$(FLOW_ROOT)/tests/floorplan/wrong_layer.mk,routing_layers)
	$(FLOW_PYTHON) $(FLOW_ROOT)/tests/floorplan/rotated_macro.py $(FLOW_PLACED) $(FLOW_WORK)/rotated_macro.odb
	$(call flow_refused,rotated_macro,$(FLOW_WORK)/rotated_macro.odb,$(FLOW_ROOT)/flow/config.mk,macro_placement)
	$(FLOW_PYTHON) $(FLOW_ROOT)/tests/floorplan/stretched_die.py $(FLOW_PLACED) $(FLOW_WORK)/stretched_die.odb
	$(call flow_refused,stretched_die,$(FLOW_WORK)/stretched_die.odb,$(FLOW_ROOT)/flow/config.mk,outline)

# PLACED NETLIST
# The scan chains exist from placement on, so the shift simulation can run
# on this netlist before the layout is finished.
placed-netlist:
	echo 'read_db $(FLOW_PLACED); write_verilog $(FLOW_RESULTS)/3_place.v' | openroad -no_splash -exit

# EARLY SIGN-OFF
early:
	cd $(FLOW_ROOT) && signoff run signoff/hmc.toml --early $(FLOW_PLACED) -j $(FLOW_THREADS) --out $(FLOW_WORK)/early

# LAYOUT CHECKS
include $(FLOW_ROOT)/flow/checks.mk
include $(FLOW_ROOT)/flow/pictures.mk
include $(FLOW_ROOT)/flow/views.mk
