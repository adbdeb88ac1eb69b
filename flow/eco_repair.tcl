source $::env(HMC_FLOW)/eco_corner.tcl
foreach name {HMC_ECO_STEP HMC_ECO_OUT HMC_ECO_TOUCHED HMC_ECO_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR eco_repair: $name is not set"
    exit 1
  }
}

proc eco_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts "FLW eco $label: worst setup [format %.3f $setup] ns, worst hold [format %.3f $hold] ns,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# The pins of every signal net, with the cell, its master and its place.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The first session of a round records every cell as the round found it,
# so that the routing session moves only new and changed cells.
if {![file exists $::env(HMC_ECO_CELLS)]} {
  set handle [open $::env(HMC_ECO_CELLS) w]
  foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $handle
}

set before [net_signatures $block]
eco_report "$corner $mode as read"

# The resizer builds its buffer trees from the global routes, which
# have_routes loads from the database's guides; without them it crashes
# (grt::GlobalRouter::getPinGridPositions). Nets made by an earlier session
# of the round have no guides, so have_routes reads false in the hold
# sessions, whose buffers need no trees. The nets the resizer changes are
# estimated from their placement, and every other net keeps its extraction.
set routes [grt::have_routes]
if {!$routes && $::env(HMC_ECO_STEP) eq "setup"} {
  puts "ERROR eco_repair: the routed database has no global routes to load"
  exit 1
}
est::set_parasitics_src placement

# Pin swapping crashed in the global router's net callback, and buffer
# removal would join routed nets into one estimated from its placement.
set setup_moves [list -skip_pin_swap -sequence sizeup,buffer,clone,split -repair_tns 100]

# On p7 the new nets of a round came out of routing far slower than their
# placement estimate: repair_design's fanout buffers (buf_1 into 279 fF,
# 1.6 ns) took setup from -0.268 to -0.567 ns. HMC_ECO_SIZE_ONLY = 1 skips
# repair_design and lets setup repair only resize, so every net keeps its
# extracted wire.
set size_only [expr {[info exists ::env(HMC_ECO_SIZE_ONLY)] && $::env(HMC_ECO_SIZE_ONLY)}]
if {$size_only} {
  set setup_moves [list -skip_pin_swap -sequence sizeup -repair_tns 100]
}
# On p7eco the resizing round estimated +0.004 ns and extracted -0.020 ns,
# since the resized cells' nets are routed anew, so setup repair aims
# HMC_ECO_SETUP_MARGIN inside the period.
if {[info exists ::env(HMC_ECO_SETUP_MARGIN)] && $::env(HMC_ECO_SETUP_MARGIN) ne ""} {
  lappend setup_moves -setup_margin $::env(HMC_ECO_SETUP_MARGIN)
}

switch $::env(HMC_ECO_STEP) {
  setup {
    if {[info exists ::env(HMC_ECO_CLOCK)] && $::env(HMC_ECO_CLOCK)} {
      source $::env(HMC_FLOW)/eco_clock.tcl
      eco_report "$corner $mode after clock and port buffers"
    }

    # The slew and capacitance margins are half the flow's, since only the
    # nets changed here are estimated.
    if {!$size_only} {
      repair_design -slew_margin 10 -cap_margin 10 -verbose
      eco_report "$corner $mode after repair_design"
    }
    repair_timing -setup {*}$setup_moves -verbose
    eco_report "$corner $mode after setup repair"

    # Slew and capacitance pins are mended at their drivers last
    # (eco_electrical.tcl). A repair_timing after a cell swap of our own
    # stopped with EST-0104 (inconsistent parasitics state).
    if {![info exists ::env(HMC_ECO_ELECTRICAL)] || $::env(HMC_ECO_ELECTRICAL)} {
      source $::env(HMC_FLOW)/eco_electrical.tcl
      eco_report "$corner $mode after electrical repair at the drivers"
    }
  }
  hold {
    # Delay cells are left out. On p10 a dlygate4sd3 that mended 0.09 ns of
    # hold at the fast corner took 1.1 ns at the slow one, on an SRAM input
    # whose setup through a reset clear arc this session cannot see.
    set_dont_use [get_lib_cells */sg13g2_dlygate*]

    # The margin is smaller than the flow's, since only the nets changed
    # here are estimated.
    repair_timing -hold -hold_margin 0.02 -verbose
    eco_report "$corner $mode after hold repair"
  }
  default {
    puts "ERROR eco_repair: no step $::env(HMC_ECO_STEP)"
    exit 1
  }
}

# CHANGED NETS
# A net whose cells were only resized keeps its pins, and the later
# sessions of the round keep its extraction; a rewired net is estimated.
proc pin_names {pins} {
  set names {}
  foreach pin $pins { lappend names [lrange $pin 0 1] }
  return $names
}
set after [net_signatures $block]
set rewired 0
set resized 0
set handle [open $::env(HMC_ECO_TOUCHED) a]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  if {[dict exists $before $name] && [pin_names [dict get $before $name]] eq [pin_names $pins]} {
    puts $handle [list $name resized]
    incr resized
  } else {
    puts $handle [list $name rewired]
    incr rewired
  }
}
close $handle
puts "FLW eco $corner $mode $::env(HMC_ECO_STEP): $rewired nets rewired, $resized with resized cells only"
write_db $::env(HMC_ECO_OUT)
