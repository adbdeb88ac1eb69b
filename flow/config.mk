export HMC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export HMC_FLOW = $(HMC_ROOT)/flow

export DESIGN_NAME = hmc
export DESIGN_NICKNAME = hmc
export PLATFORM = ihp-sg13g2

# DESIGN FILES
HMC_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HMC_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(HMC_ROOT)/,$(HMC_RTL))
export SDC_FILE = $(HMC_ROOT)/constraints/func.sdc

# The flow reads SDC_FILE only up to the tree; later hooks read these.
export HMC_FUNC_SDC = $(HMC_ROOT)/constraints/func.sdc
export HMC_SHIFT_SDC = $(HMC_ROOT)/constraints/shift.sdc

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export HMC_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(HMC_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(HMC_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(HMC_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(HMC_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
# ABC's area script gave faster logic on this kit than the speed script. It has
# no delay target, so ABC_CLOCK_PERIOD_IN_PS changes nothing (4,500 and 8,333 ps
# gave one netlist).
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Booth maps the small multipliers left outside the solver's own, in fewer cells.
export SYNTH_ARGS ?= -booth
# Equal flip-flops are kept apart, or the lanes and the solver share them and
# the comparison with the RTL loses its register pairs.
export SYNTH_CANONICALIZE_TCL = $(HMC_FLOW)/synth_keep_registers.tcl
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# FLOORPLAN
# 4:1 die sized for 1.85 mm2 of cells beside 1.541 mm2 of macros at 52%.
export DIE_AREA = 0 0 5220 1305
export CORE_AREA = 20 20 5200 1285
# West to east, in proportion to the core's width (widths of the first plan, in um)
export HMC_REGION_WIDTHS = input 300 column_a 726 cordic 450 column_b 726 merge 450 column_c 825 east 825
export MACRO_PLACEMENT_TCL = $(HMC_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HMC_FLOW)/check_macros.tcl
export MACRO_PLACE_HALO = 10 10
# Column C's channels hold only a band below each macro for its own logic
# (macros.tcl). Empty leaves them open.
export HMC_CHANNEL_OPEN ?= 40
export IO_CONSTRAINTS = $(HMC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(HMC_FLOW)/scan_replace.tcl
export PDN_TCL = $(HMC_FLOW)/pdn.tcl
export MAKE_TRACKS = $(HMC_FLOW)/tracks.tcl
export POST_PDN_TCL = $(HMC_FLOW)/check_grid.tcl

# PLACEMENT
# The cells take about a third of the area left beside the macros and their
# blockages, so the density must stay above that.
export PLACE_DENSITY ?= 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HMC_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HMC_FLOW)/macro_ties.tcl
export POST_DETAIL_PLACE_TCL = $(HMC_FLOW)/report_place.tcl
export HMC_SCAN_CHAINS = 8
# The place stage clears the tree stage's HOLD_SLACK_MARGIN, and its shift
# hold repair reads the margin under this name.
export HMC_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# TIMING AND ELECTRICAL REPAIR
# With the RTL frozen and placement within 0.01 ns, every stage repairs all
# failing endpoints. On p3 a tenth left 377 endpoints failing after routing.
export TNS_END_PERCENT = 100
# Sign-off extracts routed nets with more capacitance than the estimates that
# the repairs work to, and p3 routed with 334 pins over the slew limit and 154
# over capacitance. The repairs aim 20% inside both limits.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HMC_FLOW)/repair_place.tcl

# The kit's layer values give Metal5 0.09 fF/um where the extraction of p4 gave
# 0.21, and the nets that detour around the SRAMs run on Metal5, so they looked
# fast at global route. layer_rc.tcl holds values fitted to that extraction and
# scaled to each corner as sign-off scales it.
export LAYER_PARASITICS_FILE = $(HMC_FLOW)/layer_rc.tcl

# The stock metrics hang where axil_phase gates the clock ahead of the
# reference pin, so each stage writes its own report.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Our own trunk feeds taps across the core, and the tree builder runs only
# below them with the settings that clock_tree.tcl writes into CTS_ARGS.
export PRE_CTS_TCL = $(HMC_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HMC_FLOW)/cts.tcl
# Run rel missed hold by 0.056 ns at the fast corner after routing with
# 0.05 here, on scan data pins whose clocks parted once the tree was routed.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(HMC_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HMC_FLOW)/grt_report.tcl

# FINISHING
# Decap cells next to some cells break the Metal1 rules, so filling uses the
# plain filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
