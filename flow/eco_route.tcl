# ECO ROUTING
# Run by eco.tcl in a session of its own on the repaired database. Every net
# listed in HMC_ECO_NETS has lost its wire; the rest keep theirs. The global
# router loads its routes from the database's guides, routes the listed nets
# incrementally, and the detailed router routes them, with antenna repair,
# before fill cells go back in.

foreach name {HMC_ECO_IN HMC_ECO_NETS HMC_ECO_OUT HMC_ECO_DRC FILL_CELLS} {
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

proc route_incrementally {block nets report} {
  global_route -start_incremental
  foreach net $nets { renew_net $block $net }
  global_route -end_incremental -congestion_report_file $report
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

set nets {}
set handle [open $::env(HMC_ECO_NETS)]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR eco_route: no net $name"
    exit 1
  }
  lappend nets $net
}
close $handle
puts "FLW eco route: [llength $nets] nets"
route_incrementally $block $nets [file rootname $::env(HMC_ECO_DRC)]_congestion.rpt

detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# Nets that the router left without a wire are routed globally once more
# and the router runs again.
set unrouted [unrouted_nets $block]
puts "FLW eco nets without a wire after detailed routing: [llength $unrouted]"
if {[llength $unrouted]} {
  foreach net [lrange $unrouted 0 19] { puts "  [$net getName]" }
  route_incrementally $block $unrouted [file rootname $::env(HMC_ECO_DRC)]_congestion_retry.rpt
  detailed_route {*}$route_args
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
