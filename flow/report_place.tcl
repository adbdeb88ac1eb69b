# PLACED TIMING
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end > $timing
foreach clock {clk clk_axil} {
  report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $timing
}
report_tns -max >> $timing
report_wns -max >> $timing
puts "FLW worst setup slack at the slow corner: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"

# No endpoint may be left untimed.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [regexp -all -line {^  \S} [utl::teeStringEnd]]
puts "FLW unconstrained endpoints: $unconstrained"
if {$unconstrained} {
  utl::error FLW 962 "$unconstrained endpoints are unconstrained"
}

# AREA
report_design_area

# GRID CONNECTIVITY
# Every placed cell must now reach the rails.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINTS
source $::env(HMC_FLOW)/check_constraints.tcl
