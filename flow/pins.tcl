set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins go on Metal2 tracks, which run north-south.
set track_pitch 0.42
set pin_size {0.42 1.0}

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  return [lsort -dictionary $names]
}

# Place names from x_start in steps of pitch along one edge, on the track grid.
proc place_row {names edge x_start pitch} {
  upvar 1 die_height die_height track_pitch track_pitch pin_size pin_size
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set x $x_start
  foreach name $names {
    set x_track [expr {round($x / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $x_track $y] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# PIXEL STREAM
# West end of the north edge, centred over the pixel input region.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set plan_total 0.0
foreach {region width} $::env(HMC_REGION_WIDTHS) { set plan_total [expr {$plan_total + $width}] }
set input_width [expr {[dict get $::env(HMC_REGION_WIDTHS) input] * $core_width / $plan_total}]

set pixel_pins [concat [port_names s_pix_tvalid] [port_names s_pix_tready] \
  [port_names s_pix_tlast] [port_names s_pix_tuser*] [port_names s_pix_tdata*]]
set pixel_start [expr {$core_x + ($input_width - 2.52 * ([llength $pixel_pins] - 1)) / 2.0}]
if {$pixel_start < 20.0} {
  utl::error FLW 911 "[llength $pixel_pins] pixel pins do not fit over the [format %.0f $input_width] um input region"
}
place_row $pixel_pins north $pixel_start 2.52

# VERDICTS, AXI4-LITE, INTERRUPT AND OBSERVATION
# East end of the south edge, under the solver and the host side.
set east_pins [concat [port_names m_ver_t*] [port_names s_axil_*] [port_names irq] \
  [port_names phase_summed]]
place_row $east_pins south [expr {$die_width - 40.0 - 2.52 * ([llength $east_pins] - 1)}] 2.52

# CLOCK, RESETS AND TEST
# Middle of the south edge, so that the clock trunk runs out both ways.
set centre_pins [concat [port_names scan_in*] clk rst_n axil_phase axil_rst_n \
  scan_en test_mode [port_names scan_out*]]
place_row $centre_pins south [expr {$die_width / 2.0 - 5.04 * ([llength $centre_pins] - 1) / 2.0}] 5.04

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 910 "pins without a place: $unplaced"
}
