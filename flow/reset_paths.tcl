proc refuse {message} {
  puts "FAIL reset_paths: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
  return $::env($name)
}

set database [setting HMC_CHECK_DB]
set libraries [setting HMC_LIBS]
set constraints [setting HMC_FUNC_SDC]
set spef [setting HMC_SPEF]
set corner [setting HMC_CORNER]
foreach file [list $database $constraints $spef {*}$libraries] {
  if {![file readable $file]} { refuse "cannot read $file" }
}

# SESSION
# One corner, sign-off's parasitics read before and after the constraints,
# whose port budgets count from the propagated clock.
foreach library $libraries { read_liberty $library }
read_db $database
proc read_extraction {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_extraction $spef
set ::clock_tree_built 1
source $constraints
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_extraction $spef
if {![sta::preset_clr_arcs_enabled]} { refuse "the constraints leave the clear arcs off" }

# PATHS THROUGH CLEARED REGISTERS
# Paths into registers of the same reset are false in the constraints, so
# what is left ends in the other clock's registers, the SRAMs, the clock
# gates and the ports.
foreach domain {core axil} {
  set sync [get_cells -hierarchical -filter "ref_name =~ sg13g2_*dfrbp*" *u_${domain}_reset_sync*stage2*]
  set cleared [get_pins -of_objects [held_registers $sync] -filter "direction == output"]
  foreach capture {clk clk_axil} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -from $sync -through $cleared -to [get_clocks $capture] \
        -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        puts "RESET PATHS $corner $domain to $capture $check: none"
        continue
      }
      set worst [lindex $ends 0]
      puts [format "RESET PATHS %s %s to %s %s: worst slack %.3f ns at %s" $corner $domain $capture $check \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
  }
}
