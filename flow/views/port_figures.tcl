# PORT AND CLOCK FIGURES OF ONE CORNER
# Run as make views runs its corner sessions; prints one line a figure.
source $::env(HMC_ROOT)/flow/views/load.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc mean_insertion {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { error "no register clocked by $clock" }
  return [format %.3f [expr {$total / $count}]]
}

# FUNC
read_sdc $views/hmc_func_$corner.sdc
puts "FIGURE clk_insertion_${corner}_ns [mean_insertion clk]"
puts "FIGURE axil_insertion_${corner}_ns [mean_insertion clk_axil]"
set groups [dict create \
  pixel [list [get_ports s_pix_*] [get_ports s_pix_*]] \
  verdict [list [get_ports m_ver_*] [get_ports m_ver_*]] \
  axil [list [get_ports {s_axil_* irq}] [get_ports {s_axil_* irq}]] \
  phase [list [get_ports axil_phase] {}] \
  observation [list {} [get_ports phase_summed]] \
  scan_func [list [get_ports {scan_in* scan_en}] [get_ports scan_out*]]]
set input_setup {}
set input_hold {}
set output_setup {}
set output_hold {}
dict for {name ports} $groups {
  lassign $ports inputs outputs
  set setup {}
  set hold {}
  set inputs [lsearch -all -inline -not [lmap port $inputs {expr {[get_property $port direction] eq "input" ? $port : ""}}] {}]
  set outputs [lsearch -all -inline -not [lmap port $outputs {expr {[get_property $port direction] eq "output" ? $port : ""}}] {}]
  if {[llength $inputs]} {
    lappend setup [worst max -from $inputs]
    lappend hold [worst min -from $inputs]
    lappend input_setup [lindex $setup end]
    lappend input_hold [lindex $hold end]
  }
  if {[llength $outputs]} {
    lappend setup [worst max -to $outputs]
    lappend hold [worst min -to $outputs]
    lappend output_setup [lindex $setup end]
    lappend output_hold [lindex $hold end]
  }
  set setup [lsearch -all -inline -not $setup none]
  set hold [lsearch -all -inline -not $hold none]
  puts "FIGURE port_setup_${name}_${corner}_ns [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "none"}]"
  puts "FIGURE port_hold_${name}_${corner}_ns [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "none"}]"
}
set clean {list_values {lsearch -all -inline -not $list_values none}}
set early [tcl::mathfunc::min {*}[apply $clean [concat $input_hold $output_setup]]]
set late [tcl::mathfunc::min {*}[apply $clean [concat $input_setup $output_hold]]]
puts "FIGURE chip_skew_early_${corner}_ns [format %.3f $early]"
puts "FIGURE chip_skew_late_${corner}_ns [format %.3f $late]"
puts "FIGURE reset_max_delay_slack_${corner}_ns [worst max -from [get_ports {rst_n axil_rst_n}]]"

# SHIFT
# The reset pins have bounds of their own, which also reach the outputs
# through the registers they clear, so they are reported apart.
read_sdc $views/hmc_shift_$corner.sdc
set data [lsearch -all -inline -not [lmap port [all_inputs] {expr {[get_name $port] in {clk rst_n axil_rst_n} ? "" : $port}}] {}]
set registers [all_registers -clock_pins]
set setup [lsearch -all -inline -not [list [worst max -from $data] [worst max -from $registers -to [all_outputs]]] none]
set hold [lsearch -all -inline -not [list [worst min -from $data] [worst min -from $registers -to [all_outputs]]] none]
puts "FIGURE port_setup_shift_${corner}_ns [tcl::mathfunc::min {*}$setup]"
puts "FIGURE port_hold_shift_${corner}_ns [tcl::mathfunc::min {*}$hold]"
puts "FIGURE reset_max_delay_slack_shift_${corner}_ns [worst max -from [get_ports {rst_n axil_rst_n}]]"
puts "FIGURE reset_outputs_slack_shift_${corner}_ns [worst max -from [get_ports {rst_n axil_rst_n}] -to [all_outputs]]"
