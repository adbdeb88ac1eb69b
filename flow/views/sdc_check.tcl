source [file join [file dirname [info script]] load.tcl]

# A fresh session knows neither the sign-off helper nor the project's files.
set sdc $::env(VIEWS_OUT_FILE)
set input [open $sdc]
set text [read $input]
close $input
foreach pattern {{^\s*source\M} {::env} {reference_pin} {mean_arrival} {clock_tree_built}} {
  if {[regexp -line -- $pattern $text line]} { error "$sdc still needs more: $line" }
}
cd [file dirname $sdc]
source $sdc
read_parasitics

# PORT SLACKS
set input [open $::env(VIEWS_PORTS_FILE)]
set differences 0
set ports 0
set lowest 0.0
set highest 0.0
foreach line [split [string trim [read $input]] \n] {
  lassign $line name setup hold
  incr ports
  set port [get_ports $name]
  foreach side {max min} recorded [list $setup $hold] {
    set now [get_property $port slack_$side]
    if {$now eq $recorded} continue
    if {[string is double -strict $now] && [string is double -strict $recorded]} {
      set lowest [expr {min($lowest, $now - $recorded)}]
      set highest [expr {max($highest, $now - $recorded)}]
    }
    # Outputs on the divided clock lose a few ps of clock reconvergence
    # credit once their reference register is gone, so a slack may be lower
    # by up to 10 ps and never higher.
    if {[string is double -strict $now] && [string is double -strict $recorded]
        && $now - $recorded <= 0.001 && $recorded - $now <= 0.010} continue
    incr differences
    puts "$name $side slack $now, with the project's SDC $recorded"
  }
}
close $input
puts [format "%s: %d ports, slacks from %.2f to %+.2f ps against the project's SDC" \
  [file tail $sdc] $ports [expr {$lowest * 1000}] [expr {$highest * 1000}]]
if {$differences} {
  puts "[file tail $sdc]: $differences port slacks differ from the project's SDC"
  exit 1
}
puts "[file tail $sdc]: $ports ports with the project's slacks"
