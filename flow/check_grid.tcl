# GRID CONNECTIVITY
# Standard cells are not placed yet, so the grid check skips them here. The
# placement step repeats it with every cell.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# SRAM SUPPLY PINS
# Each Metal4 supply pin of every macro needs a via from the Metal5 straps.
set block [ord::get_db_block]
set pin_vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend pin_vias $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set checked 0
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName] is [$inst getOrient], which this check does not cover"
    continue
  }
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$pin is on no net"
      continue
    }
    set vias [expr {[dict exists $pin_vias [$net getName]] ? [dict get $pin_vias [$net getName]] : {}}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} continue
        set x1 [expr {$origin_x + [$shape xMin]}]
        set y1 [expr {$origin_y + [$shape yMin]}]
        set x2 [expr {$origin_x + [$shape xMax]}]
        set y2 [expr {$origin_y + [$shape yMax]}]
        set joined 0
        foreach via $vias {
          lassign $via vx1 vy1 vx2 vy2
          if {$vx1 < $x2 && $x1 < $vx2 && $vy1 < $y2 && $y1 < $vy2} { set joined 1; break }
        }
        incr checked
        if {!$joined} {
          lappend problems [format "%s shape at %.2f %.2f has no via to the grid" $pin \
            [expr {$x1 / double([$block getDbUnitsPerMicron])}] [expr {$y1 / double([$block getDbUnitsPerMicron])}]]
        }
      }
    }
  }
}

if {[llength $problems]} {
  foreach problem $problems { puts "FLW supply pin: $problem" }
  utl::error FLW 950 "[llength $problems] macro supply problems, first: [lindex $problems 0]"
}
utl::info FLW 951 "$checked macro supply pin shapes joined to the grid"

# SUPPLY TAPS
# Each rail is fed at five points, on its TopMetal1 strap nearest each tenth
# of the die width (x = (2i + 1) W / 10) at mid-height.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMin] <= $middle && [$box yMax] >= $middle} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 952 "$net has no TopMetal1 strap across mid-height"
  }
  set taps {}
  for {set i 0} {$i < 5} {incr i} {
    set target [expr {[$die xMin] + (2 * $i + 1) * [$die dx] / 10.0}]
    set nearest [lindex $straps 0]
    foreach x $straps {
      if {abs($x - $target) < abs($nearest - $target)} { set nearest $x }
    }
    lappend taps [format "(%.2f, %.2f)" [expr {$nearest / double($dbu)}] [expr {$middle / double($dbu)}]]
  }
  utl::info FLW 953 "$net taps on TopMetal1: [join $taps {, }]"
}
