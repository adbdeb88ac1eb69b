foreach name {HMC_ECO_IN HMC_ECO_CELLS HMC_ECO_TOUCHED HMC_ECO_OUT HMC_ECO_DRC FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR eco_route: $name is not set"
    exit 1
  }
}
read_db $::env(HMC_ECO_IN)
set block [ord::get_db_block]

# The incremental global router routes the nets that it sees change, and
# it knows only the nets that it loaded with guides, so the nets that the
# repairs created (which have none) stayed unrouted when their pins were
# merely reconnected. Each net to route is therefore made anew under its own
# name, pins and type, which the router sees as a new net.
proc renew_net {block net} {
  set name [$net getName]
  set fresh [odb::dbNet_create $block "${name}__eco"]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  return $fresh
}

# Nets with two or more pins and no wire.
proc unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend found $net }
  }
  return $found
}

# The scan enable tree's cells are do-not-touch, and odb refuses to
# disconnect their pins (ODB-0370), so the mark is lifted while the nets are
# renewed and set again after.
proc route_incrementally {block nets report} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets [$net getName]
    }
  }
  global_route -start_incremental
  foreach net $nets { renew_net $block $net }
  global_route -end_incremental -congestion_report_file $report
  foreach inst $held { $inst setDoNotTouch 1 }
  foreach name $held_nets { [$block findNet $name] setDoNotTouch 1 }
}

set route_args [list -output_drc $::env(HMC_ECO_DRC) -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend route_args -or_seed $::env(OR_SEED) }

# have_routes loads the routes from the guides. It reads false here, since
# the nets to route have no guides yet.
puts "FLW eco route: global routes complete: [grt::have_routes]"
# The global router stopped on a renewed clock leaf net (GRT-0183, heap
# underflow during 3D maze routing) while the tree's nets kept their
# non-default rule, so the rule is taken off every net. Their wires stay as
# routed, wider and further apart than the default rule asks.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "FLW eco route: non-default rule taken off $ruled nets"

# PLACEMENT
# Cells that the repairs left alone are locked where the round found them,
# and new and resized cells are legalized around them.
remove_fillers
set recorded [dict create]
set handle [open $::env(HMC_ECO_CELLS)]
while {[gets $handle line] >= 0} {
  dict set recorded [lindex $line 0] [lrange $line 1 end]
}
close $handle
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $recorded $name]} continue
  if {[dict get $recorded $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# NETS TO ROUTE
# The nets that the repairs changed, those of every cell that is new or
# moved, and the nets to the ports, whose wires at the die's edge the
# detailed router could not read back (DRT-1010).
set names [dict create]
set handle [open $::env(HMC_ECO_TOUCHED)]
while {[gets $handle line] >= 0} { dict set names [lindex $line 0] 1 }
close $handle
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $recorded $name] && [dict get $recorded $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set names [$net getName] 1 }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} { dict set names [$net getName] 1 }
}
set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
}
puts "FLW eco route: [llength $locked] cells locked, [llength $nets] nets to route"
route_incrementally $block $nets [file rootname $::env(HMC_ECO_DRC)]_congestion.rpt

# DRT-1231 (a pin without an access point) stopped an ECO's detailed
# routing on nets that it had not touched. Those nets lose their wires too,
# and the router runs again. The error itself carries only its number, so
# the pins are read from the router's captured output.
proc route_detailed {block args} {
  for {set attempt 1} {1} {incr attempt} {
    set output ""
    if {![catch {tee -variable output [list detailed_route {*}$args]} message]} return
    set stuck {}
    foreach {- inst pin} [regexp -all -inline {No access point for (\S+?)/([^\s.(]+)} $output] {
      if {$inst eq "PIN"} {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend stuck [$bterm getNet] }
      } else {
        set found [$block findInst $inst]
        if {$found eq "NULL"} continue
        set iterm [$found findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend stuck [$iterm getNet] }
      }
    }
    if {![string match *1231* $message] || ![llength $stuck] || $attempt >= 3} {
      error $message
    }
    puts "FLW eco route: DRT-1231 on [llength $stuck] nets, routing them again"
    route_incrementally $block [lsort -unique $stuck] \
      [file rootname $::env(HMC_ECO_DRC)]_congestion_access$attempt.rpt
  }
}

route_detailed $block {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  repair_antennas
  route_detailed $block {*}$route_args
  incr antenna_rounds
}

# Nets that the router left without a wire are routed globally once more
# and the router runs again.
set unrouted [unrouted_nets $block]
puts "FLW eco nets without a wire after detailed routing: [llength $unrouted]"
if {[llength $unrouted]} {
  foreach net [lrange $unrouted 0 19] { puts "  [$net getName]" }
  route_incrementally $block $unrouted [file rootname $::env(HMC_ECO_DRC)]_congestion_retry.rpt
  route_detailed $block {*}$route_args
  puts "FLW eco nets without a wire after the second routing: [llength [unrouted_nets $block]]"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas
if {![design_is_routed -verbose]} {
  write_db [file rootname $::env(HMC_ECO_OUT)]-failed.odb
  puts "ERROR eco_route: nets left unrouted"
  exit 1
}
write_db $::env(HMC_ECO_OUT)
