source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
cd $::env(HMC_ROOT)
foreach file $::env(VIEWS_MODE_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
# A load set after an arrival was asked for reaches the timer only once the
# parasitics are read again.
read_parasitics

# PORT BUDGETS AS NUMBERS
# Each reference pin's arrival at this corner is added to an input delay and
# taken off an output delay. For a plain number the timer adds a generated
# clock's insertion at its first source pin, in the data's sense at an input
# and in the capture sense (early for -max, late for -min) at an output, so
# that insertion is taken back out.
# With a reference pin an output is captured at the capture-sense insertion
# of the gate copy that clocks the pin, plus the data-sense delay from there
# to the pin. The copies' early to late spreads differ by a few ps, so the
# number is built from that copy and not from the first one.
proc insertion {clock side edge {pin ""}} {
  set clock [get_clocks $clock]
  set source [lindex [get_property $clock sources] 0]
  if {![get_property $clock is_generated] || [get_ports -quiet [get_full_name $source]] ne ""} { return 0.0 }
  if {$pin ne ""} { set source [clock_source $clock $pin] }
  return [get_property [get_pins $source] arrival_${side}_$edge]
}

# The source pin of a generated clock that starts its path to a pin
proc clock_source {clock pin} {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set start [get_full_name [[[$paths next] start_path] pin]]
    if {$start in $sources} { set found $start }
  }
  $paths finish
  if {$found eq ""} { error "no source pin of [get_full_name $clock] clocks $pin" }
  return $found
}

set written $::env(VIEWS_WORK_DIR)/written_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER).sdc
write_sdc -no_timestamp -digits 4 $written
set input [open $written]
set lines [split [read $input] \n]
close $input

set resolved {}
set references 0
set output_shift [dict create]
foreach line $lines {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
          $line -> command direction value middle pin tail]} {
    if {[regexp {reference_pin|mean_arrival|clock_arrival} $line]} { error "unresolved line: $line" }
    lappend resolved $line
    continue
  }
  incr references
  set edge [expr {[string match *-clock_fall* $middle] ? "fall" : "rise"}]
  set sides [expr {[string match *-max* $middle] ? "max" : [string match *-min* $middle] ? "min" : "max min"}]
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no $side arrival at the reference pin $pin"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $middle -> clock]} { error "no clock in: $line" }
    if {$direction eq "input"} {
      set number [expr {$value + $arrival - [insertion $clock $side $edge]}]
    } else {
      set other [expr {$side eq "max" ? "min" : "max"}]
      set capture [expr {[insertion $clock $other $edge $pin] - [insertion $clock $side $edge $pin]}]
      set number [expr {$value - ($arrival + $capture - [insertion $clock $other $edge])}]
    }
    # Rounded toward the pessimistic side: up for -max, down for -min
    set number [expr {$side eq "max" ? ceil($number * 1e4 - 1e-6) / 1e4 : floor($number * 1e4 + 1e-6) / 1e4}]
    set options [regsub -all { -(max|min)\M} $middle ""]
    lappend resolved [format "%s %.4f %s -%s %s" $command $number $options $side $tail]
    if {$direction eq "output" && $side eq "max" && [regexp {^\[get_ports \{([^\}]*)\}\]$} $tail -> port]} {
      dict set output_shift $port [expr {$value - $number}]
    }
  }
}
puts "$references budgets resolved against their reference pins"

# PATH DELAYS TO OUTPUTS
# A bound that ignores clock latency still counts an output budget from its
# reference pin's arrival, and the number above counts it from the clk port.
# Each output of such a bound therefore gets a bound of its own, lowered by
# the arrival that its budget lost.
set commands {}
set command ""
foreach line $resolved {
  if {$command ne ""} { set line " [string trim $line]" }
  if {[string index $line end] eq "\\"} {
    append command [string trimright [string range $line 0 end-1]]
    continue
  }
  lappend commands "$command$line"
  set command ""
}
set resolved {}
set bounds 0
foreach command $commands {
  if {![regexp {^set_max_delay -ignore_clock_latency\s+-from (\[list (?:\s*\[get_ports \{[^\}]*\}\])+\]|\[get_ports \{[^\}]*\}\])\s+-to \[list (.*)\]\s+(\S+)$} \
          $command -> from targets bound] || ![string is double -strict $bound]} {
    if {[regexp {^set_max_delay -ignore_clock_latency.*-to } $command]} { error "unparsed bound: $command" }
    lappend resolved $command
    continue
  }
  foreach port [regexp -all -inline {\[get_ports \{[^\}]*\}\]} $targets] {
    regexp {\{([^\}]*)\}} $port -> name
    set shift [expr {[dict exists $output_shift $name] ? [dict get $output_shift $name] : 0.0}]
    set lowered [expr {floor(($bound - $shift) * 1e4 + 1e-6) / 1e4}]
    lappend resolved [format "set_max_delay -ignore_clock_latency -from %s -to %s %.4f" $from $port $lowered]
    incr bounds
  }
}
puts "$bounds output bounds lowered by their budgets' reference arrivals"

set output [open $::env(VIEWS_OUT_FILE) w]
puts $output "# $::env(VIEWS_STAMP)"
puts $output "# $::env(VIEWS_MODE) mode at the $::env(VIEWS_CORNER) corner, port budgets counted from the clk port"
puts $output "set_operating_conditions -analysis_type on_chip_variation"
puts $output [join $resolved \n]
close $output

# PORT SLACKS
# The stand-alone SDC must give every port the same slack as the project's.
set output [open $::env(VIEWS_PORTS_FILE) w]
foreach port [get_ports *] {
  puts $output [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $output
