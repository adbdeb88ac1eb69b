# CORNER AND MODE
# Each session of the ECO loads one corner and one mode, as sign-off does.
# With two corners loaded, clk_axil (generated at its gate) takes the slow
# corner's latency at the fast corner too.
foreach name {HMC_ECO_DB HMC_ECO_CORNER HMC_ECO_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR eco: $name is not set"
    exit 1
  }
}
set corner $::env(HMC_ECO_CORNER)
set mode $::env(HMC_ECO_MODE)

# The kit's typical views sit beside the slow ones under the same names.
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typ { set libraries [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)] }
  default {
    puts "ERROR eco: no corner $corner"
    exit 1
  }
}
define_corners $corner
foreach library $libraries { read_liberty -corner $corner $library }
read_db $::env(HMC_ECO_DB)
set block [ord::get_db_block]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Wire estimates for the nets that the repairs change, from the fitted layer
# values of this corner only (the file names both).
if {$corner ne "typ"} {
  set handle [open $::env(LAYER_PARASITICS_FILE)]
  foreach line [split [read $handle] \n] {
    if {[regexp "^set_(layer|wire)_rc .*-corner $corner " $line]} { eval $line }
  }
  close $handle
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A repair session estimates every net first, which readies the estimator
# for single nets (estimate_parasitic_net crashed without it); the
# extraction then replaces the estimates of the nets it holds.
if {[info exists ::env(HMC_ECO_TOUCHED)]} {
  estimate_parasitics -placement
}

# The extraction is read before the constraints, whose port budgets count
# from the propagated clock arrival, and again after them, as sign-off reads it.
proc read_extraction {} {
  if {![info exists ::env(HMC_ECO_SPEF)]} return
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HMC_ECO_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(HMC_ECO_SPEF)
  sta::set_path_divider /
}
read_extraction

# Functional mode holds scan_en and test_mode at 0, as sign-off times it, so
# the flow's free scan enable is dropped here.
unset -nocomplain ::env(HMC_SCAN_FREE)
set ::clock_tree_built 1
switch $mode {
  func { source $::env(HMC_FUNC_SDC) }
  shift {
    source $::env(HMC_SHIFT_SDC)
    source $::env(HMC_ROOT)/constraints/shift_reset_outputs.sdc
  }
  default {
    puts "ERROR eco: no mode $mode"
    exit 1
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_extraction

# Nets that an earlier session of this round rewired are estimated from
# their placement until they are routed again.
set estimated 0
if {[info exists ::env(HMC_ECO_TOUCHED)] && [file exists $::env(HMC_ECO_TOUCHED)]} {
  set handle [open $::env(HMC_ECO_TOUCHED)]
  while {[gets $handle line] >= 0} {
    lassign $line name kind
    if {$kind ne "rewired"} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net [sta::find_net $name]
    incr estimated
  }
  close $handle
}
puts "FLW eco session: $corner corner, $mode mode, $estimated nets estimated from placement"
