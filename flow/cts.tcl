# TREE BALANCE
source $::env(HMC_FLOW)/clock_tree_post.tcl

# SCAN ENABLE
# The gate copies of the tree need their own enable buffers.
source $::env(HMC_FLOW)/scan_enable_rebuild.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which the tree has just
# set, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(HMC_FUNC_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# Shift hold is repaired at placement only. Once the tree is built, the port
# budgets refer to its pins, and reading shift.sdc over them after deleting
# clk_axil crashed the timer (signal 11 in enqueueRefPinInputDelays). The
# scan data pins stay timed in func, whose hold repair above covers them.

detailed_placement
check_placement -verbose
global_connect

source $::env(HMC_FLOW)/report_stage.tcl
report_stage 4_cts placement
