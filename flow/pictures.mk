.PHONY: congestion-map congestion-map-selftest routed-picture ir-maps ir-maps-selftest clock-picture

# CONGESTION MAP
CONGESTION_DB ?= $(FLOW_RESULTS)/6_final.odb
CONGESTION_PNG ?= $(FLOW_WORK)/pictures/congestion.png
CONGESTION_MAP = openroad -python -no_splash -exit -threads 1 $(FLOW_ROOT)/flow/congestion_map.py

congestion-map:
	@mkdir -p $(dir $(CONGESTION_PNG))
	@rm -f $(CONGESTION_PNG)
	@$(CONGESTION_MAP) $(CONGESTION_DB) $(CONGESTION_PNG) > $(CONGESTION_PNG:.png=.log) 2>&1; status=$$?; \
	cat $(CONGESTION_PNG:.png=.log); exit $$status

# The placed database has no wires yet. The map must stop with exit 2 and
# say so, and must leave no picture behind.
CONGESTION_BAD_DB ?= $(FLOW_RESULTS)/3_place.odb
CONGESTION_BAD_PNG = $(dir $(CONGESTION_PNG))congestion_selftest.png

congestion-map-selftest:
	@mkdir -p $(dir $(CONGESTION_PNG))
	@rm -f $(CONGESTION_BAD_PNG)
	@log=$(CONGESTION_BAD_PNG:.png=.log); \
	$(CONGESTION_MAP) $(CONGESTION_BAD_DB) $(CONGESTION_BAD_PNG) > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status = 2 ] && grep -q '^FAIL congestion map: .* has no routed signal or clock wires' $$log \
	    && [ ! -e $(CONGESTION_BAD_PNG) ]; then \
	  echo "congestion-map-selftest: $(notdir $(CONGESTION_BAD_DB)) refused for want of wires"; \
	else \
	  echo "congestion-map-selftest: $(notdir $(CONGESTION_BAD_DB)) not refused for want of wires (exit $$status)"; \
	  exit 1; \
	fi

# ROUTED PICTURE
ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
ROUTED_PNG ?= $(FLOW_WORK)/pictures/routed.png
ROUTED_LAYERS ?= Metal3 Metal4 Metal5

routed-picture:
	@mkdir -p $(dir $(ROUTED_PNG))
	@rm -f $(ROUTED_PNG)
	DEF=$(ROUTED_DEF) OUT=$(ROUTED_PNG) ROUTING="$(ROUTED_LAYERS)" klayout -zz -r $(FLOW_ROOT)/flow/layout_picture.py
	@test -s $(ROUTED_PNG) || { echo "routed-picture: no $(ROUTED_PNG)"; exit 1; }

# IR DROP MAPS
# Drawn from the voltage files of a sign-off run that judged ir, with the
# taps of its configuration marked. The pictures are named after the run's
# folder, ready to be copied to runs/.
SIGNOFF_OUT ?= build/signoff/full
IR_MAP_CONFIG ?= $(FLOW_ROOT)/$(or $(SIGNOFF_CONFIG),signoff/hmc.toml)
IR_MAP_DIR ?= $(FLOW_WORK)/pictures
IR_MAP_TAG ?= $(notdir $(abspath $(SIGNOFF_OUT)))
IR_MAP_SUPPLY ?= 1.2
IR_MAP = python3 $(FLOW_ROOT)/flow/ir_map.py $(IR_MAP_CONFIG) $(IR_MAP_SUPPLY)

ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@status=0; for net in VDD VSS; do \
	  picture=$(IR_MAP_DIR)/ir_$$(echo $$net | tr A-Z a-z)_$(IR_MAP_TAG).png; rm -f $$picture; \
	  $(IR_MAP) $(abspath $(SIGNOFF_OUT))/ir/$$net.voltage.csv $$picture || status=1; \
	done; exit $$status

# A voltage file cut off in the middle of a row must stop the map with exit 2
# and leave no picture behind.
IR_MAP_BAD = $(IR_MAP_DIR)/ir_map_selftest

ir-maps-selftest:
	@mkdir -p $(IR_MAP_BAD)
	@rm -f $(IR_MAP_BAD).png
	@head -n 100 $(abspath $(SIGNOFF_OUT))/ir/VDD.voltage.csv > $(IR_MAP_BAD)/VDD.voltage.csv
	@echo "$$(tail -n 1 $(IR_MAP_BAD)/VDD.voltage.csv | cut -d, -f1-2)" >> $(IR_MAP_BAD)/VDD.voltage.csv
	@$(IR_MAP) $(IR_MAP_BAD)/VDD.voltage.csv $(IR_MAP_BAD).png > $(IR_MAP_BAD).log 2>&1; status=$$?; cat $(IR_MAP_BAD).log; \
	if [ $$status = 2 ] && grep -q '^FAIL drop map: .*not understood' $(IR_MAP_BAD).log && [ ! -e $(IR_MAP_BAD).png ]; then \
	  echo "ir-maps-selftest: a cut voltage file refused"; \
	else \
	  echo "ir-maps-selftest: a cut voltage file not refused (exit $$status)"; exit 1; \
	fi

# CLOCK TREE PICTURE
# The tree stage's nets as stars from driver to loads over the macros.
CLOCK_PICTURE_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_PNG ?= $(FLOW_WORK)/pictures/clock_tree.png

clock-picture:
	@mkdir -p $(dir $(CLOCK_PNG))
	@rm -f $(CLOCK_PNG)
	openroad -python -no_splash -exit -threads 1 $(FLOW_ROOT)/flow/clock_picture.py $(CLOCK_PICTURE_DB) $(CLOCK_PNG)
	@test -s $(CLOCK_PNG) || { echo "clock-picture: no $(CLOCK_PNG)"; exit 1; }
