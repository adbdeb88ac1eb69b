# Hooks are sourced inside a procedure, so the shared settings are global.
global block dbu core core_x core_y core_top core_right site_width row_height region_x region_width

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# FLOORPLAN REGIONS
# West edge and width of each region, in um from the core's west edge
set plan_total 0.0
foreach {region width} $::env(HMC_REGION_WIDTHS) { set plan_total [expr {$plan_total + $width}] }
set region_x [dict create]
set region_width [dict create]
set x 0.0
foreach {region width} $::env(HMC_REGION_WIDTHS) {
  set scaled [expr {$width * ($core_right - $core_x) / $plan_total}]
  dict set region_x $region $x
  dict set region_width $region $scaled
  set x [expr {$x + $scaled}]
}
set band_height [expr {($core_top - $core_y) / 3.0}]

set halo 10.0

# MACRO QUERIES
# Each SRAM is found by its master and by the wrapper it sits in.
proc macros_of {master {pattern .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc one_macro {master pattern} {
  set found [macros_of $master $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master matching '$pattern', found [llength $found]"
  }
  return [lindex $found 0]
}

proc lane_of {inst} {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 904 "[$inst getName] belongs to no lane"
  }
  return $lane
}

# Snap down to the row grid, so a macro placed flush with an edge stays inside.
proc place_on_grid {inst x y orient} {
  global core_x core_y site_width row_height dbu
  set x [expr {$core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 902 [format "%-40s %-32s %9.2f %8.2f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

proc centred_x {region master} {
  global core_x region_x region_width dbu
  set width [expr {[$master getWidth] / double($dbu)}]
  return [expr {$core_x + [dict get $region_x $region] + ([dict get $region_width $region] - $width) / 2.0}]
}

# COLUMNS A AND B
# Each 2P macro sits at the top of its lane's band, unrotated, with its pins
# on the south edge facing the channel that holds its own lane's logic.
set two_port RM_IHPSG13_2P_512x32_c2_bm_bist
set accumulators [macros_of $two_port {acc}]
set phases [macros_of $two_port {phase}]
set lanes [llength $accumulators]
if {$lanes != 3 || [llength $phases] != 3} {
  utl::error FLW 903 "this floorplan holds three lanes, the netlist has $lanes accumulator and [llength $phases] phase banks"
}

foreach inst [concat $accumulators $phases] {
  set lane [lane_of $inst]
  set column [expr {$inst in $accumulators ? "column_a" : "column_b"}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_y + ($lane + 1) * $band_height - $height}]
  place_on_grid $inst [centred_x $column [$inst getMaster]] $y R0
}

# COLUMN C
set moment_bank RM_IHPSG13_1P_256x64_c2_bm_bist
set pad_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set moments [macros_of $moment_bank]
set pads [macros_of $pad_bank {pad_bank}]
if {[llength $moments] != 2 || [llength $pads] != 2} {
  utl::error FLW 905 "expected two moment and two pad banks, found [llength $moments] and [llength $pads]"
}

# Column C stacks M0, M1, P0 and P1 from the south, P1 flush with the core's
# top. Every macro has its pins on its south edge, so each of the four gaps
# below a macro is a channel of the same height.
set stack_height 0.0
foreach inst [concat $moments $pads] {
  set stack_height [expr {$stack_height + [[$inst getMaster] getHeight] / double($dbu)}]
}
set stack_channel [expr {($core_top - $core_y - $stack_height) / 4.0}]
set y [expr {$core_y + $stack_channel}]
foreach inst [concat $moments $pads] {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$inst eq [lindex $pads end]} {
    set y [expr {$core_top - $height}]
  }
  place_on_grid $inst [centred_x column_c [$inst getMaster]] $y R0
  set y [expr {[[$inst getBBox] yMax] / double($dbu) + $stack_channel}]
}

# EAST
# The reference bank is the 512 x 64 macro outside the pad banks. Its top is
# level with P1's and its pins face the solver.
set references {}
foreach inst [macros_of $pad_bank] {
  if {$inst ni $pads} { lappend references $inst }
}
if {[llength $references] != 1} {
  utl::error FLW 906 "expected one reference bank, found [llength $references]"
}
set reference [lindex $references 0]
set pad_top [expr {[[[lindex $pads end] getBBox] yMax] / double($dbu)}]
set reference_height [expr {[[$reference getMaster] getHeight] / double($dbu)}]
place_on_grid $reference [centred_x east [$reference getMaster]] [expr {$pad_top - $reference_height}] R0

# HALOS AND BLOCKAGES
# A strip between a macro and the core edge that is too thin for useful logic
# is blocked, so that no stray cell lands far from its fan-in.
set halo_dbu [expr {round($halo * $dbu)}]
set strip_limit [expr {round(40.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  set north_gap [expr {[$core yMax] - [$box yMax]}]
  set south_gap [expr {[$box yMin] - [$core yMin]}]
  if {$north_gap > 0 && $north_gap <= $strip_limit} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [$box yMax] \
      [expr {[$box xMax] + $halo_dbu}] [$core yMax]
  }
  if {$south_gap > 0 && $south_gap <= $strip_limit} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [$core yMin] \
      [expr {[$box xMax] + $halo_dbu}] [$box yMin]
  }
}

# Soft blockages keep logic thin at the mouths of the channels between
# stacked macros, where every wire of the channel's logic has to pass.
set mouth [expr {round(30.0 * $dbu)}]
foreach column {column_a column_b column_c} {
  set west [expr {round(($core_x + [dict get $region_x $column]) * $dbu)}]
  set east [expr {$west + round([dict get $region_width $column] * $dbu)}]
  set stack {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      lappend stack [list [$box yMin] [$box yMax]]
    }
  }
  set stack [lsort -integer -index 0 $stack]
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set bottom [expr {[lindex $stack [expr {$i - 1}] 1] + $halo_dbu}]
    set top [expr {[lindex $stack $i 0] - $halo_dbu}]
    foreach {x1 x2} [list [expr {$west - $mouth}] [expr {$west + $mouth}] \
                          [expr {$east - $mouth}] [expr {$east + $mouth}]] {
      set blockage [odb::dbBlockage_create $block $x1 $bottom $x2 $top]
      $blockage setSoft
    }
  }
}

# COLUMN C CHANNELS
# The SRAMs block Metal1 to Metal4, and only Metal5, which runs east-west,
# crosses them, so a net between two channels of a stack has to pass round
# a macro's end. On run rel the placer filled the channels of column C with
# solver logic (235 to 381 solver flops a channel): 2-pin nets of 220 um
# there routed 2,600 um, and global routing read 3 ns worse than placement.
# Each channel of column C is blocked except a band of HMC_CHANNEL_OPEN um
# below the macro above it, whose pins face that band. An empty setting
# leaves the channels open.
if {[info exists ::env(HMC_CHANNEL_OPEN)] && $::env(HMC_CHANNEL_OPEN) ne ""} {
  set open_dbu [expr {round($::env(HMC_CHANNEL_OPEN) * $dbu)}]
  set west [expr {round(($core_x + [dict get $region_x column_c]) * $dbu)}]
  set east [expr {$west + round([dict get $region_width column_c] * $dbu)}]
  set stack {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      lappend stack [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set stack [lsort -integer -index 0 $stack]
  set floor [$core yMin]
  set blocked 0
  foreach macro $stack {
    lassign $macro bottom top x1 x2
    set y1 [expr {$floor == [$core yMin] ? $floor : $floor + $halo_dbu}]
    set y2 [expr {$bottom - $halo_dbu - $open_dbu}]
    if {$y2 > $y1} {
      odb::dbBlockage_create $block [expr {$x1 - $halo_dbu}] $y1 [expr {$x2 + $halo_dbu}] $y2
      incr blocked
    }
    set floor $top
  }
  utl::info FLW 907 [format "column C: %d channels blocked, %.0f um left open below each macro" \
    $blocked $::env(HMC_CHANNEL_OPEN)]
}
