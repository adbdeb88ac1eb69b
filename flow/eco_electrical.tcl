# ELECTRICAL REPAIR
# Sourced by eco_repair.tcl in the setup session, with one corner loaded.
# repair_design buffers nets by their placement, and on p7 its buffers routed
# far longer than estimated. Here each pin over its slew or capacitance limit
# is mended at its driver: the driver takes the next drive strength of its
# family, which keeps the net and its extracted wire. Where the driver is a
# macro or has no larger size, or where the wire alone makes the slew, one
# buffer goes beside the pin: at a macro output it takes over the whole net,
# at an input it drives that pin and the antenna diodes beside it. Slew is
# repaired to 90% of the limit, since rerouting a resized cell's nets moves
# the figures by a few percent.

set ::eco_slew_target 0.9
set ::eco_buffer_near 20.0

# Pins over a limit, from the check report: {pin kind limit} each. A line
# that does not parse, or a count that differs from the checker's, stops the
# session.
proc eco_electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Pin *" $line] || [string match "---*" $line]} continue
    if {$line eq "max slew"} { set kind slew; continue }
    if {$line eq "max capacitance"} { set kind cap; continue }
    if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line \
        -> pin limit value slack]} {
      lappend found [list $pin $kind $limit]
      continue
    }
    puts "ERROR eco_electrical: unparsed line in the check report: $line"
    exit 1
  }
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $found] != $counted} {
    puts "ERROR eco_electrical: parsed [llength $found] violations, the checker counts $counted"
    exit 1
  }
  return $found
}

proc eco_pin_slew {pin} {
  set pin [get_pins $pin]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The slew that the wire adds at a load, taking the load's slew as the root
# sum of squares of the driver's and the wire's own.
proc eco_wire_slew {pin driver} {
  set at_pin [eco_pin_slew $pin]
  set at_driver [eco_pin_slew [get_full_name $driver]]
  return [expr {sqrt(max(0.0, $at_pin * $at_pin - $at_driver * $at_driver))}]
}

proc eco_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "ERROR eco_electrical: [get_full_name $net] has [llength $drivers] drivers"
    exit 1
  }
  return [list $net [lindex $drivers 0]]
}

# The next larger drive of the driver's family that may be used, or "".
proc eco_larger_cell {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} { return "" }
  if {![regexp {^(.+)_(\d+)$} [$master getName] -> family size]} { return "" }
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> other] || $other <= $size} continue
    if {[lsearch -exact $dont_use $name] >= 0} continue
    if {$best eq "" || $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc eco_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# insert_buffer stopped on the extracted nets (EST-0104, inconsistent
# parasitics state), and the timer's connect_pin left the pins unconnected
# without a message, so the buffer is made in the database. The estimator
# sees its two nets change and estimates them from their placement.
set ::eco_buffers 0
proc eco_buffer {pin kind net driver} {
  incr ::eco_buffers

  # Names count on from the buffers of earlier rounds.
  set block [ord::get_db_block]
  set index $::eco_buffers
  while {[$block findInst eco_electrical_$index] ne "NULL" || [$block findNet eco_electrical_${index}_net] ne "NULL"} {
    incr index
  }
  set name eco_electrical_$index
  set net_name [get_full_name $net]
  if {$kind eq "cap"} {
    # The driver is overloaded: a strong buffer beside it takes every load.
    set cell sg13g2_buf_4
    lassign [eco_pin_xy [get_full_name $driver]] x y
    set loads {}
    foreach other [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [get_full_name $other]
    }
  } else {
    # The load is slow: a buffer beside it drives it and the antenna
    # diodes within reach, which protect that pin.
    set cell sg13g2_buf_2
    lassign [eco_pin_xy $pin] x y
    set loads [list $pin]
    foreach other [get_pins -of_objects $net -filter "direction == input"] {
      set other [get_full_name $other]
      if {$other eq $pin || ![string match sram_antenna_* $other]} continue
      lassign [eco_pin_xy $other] ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $::eco_buffer_near} { lappend loads $other }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set fresh [odb::dbNet_create $block ${name}_net]
  $fresh setSigType SIGNAL
  set old [$block findNet [[sta::sta_to_db_net $net] getName]]
  foreach load $loads {
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    $iterm disconnect
    $iterm connect $fresh
  }
  [$inst findITerm A] connect $old
  [$inst findITerm X] connect $fresh
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc eco_electrical {} {
  set tracked [dict create]
  set resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    foreach item [eco_electrical_violators] {
      lassign $item pin kind limit
      dict set tracked $pin [list $kind $limit]
    }
    set work {}
    dict for {pin state} $tracked {
      lassign $state kind limit
      if {$kind eq "slew" && [eco_pin_slew $pin] <= $::eco_slew_target * $limit} continue
      if {$kind eq "cap" && [lsearch -exact -index 0 [eco_electrical_violators] $pin] < 0} continue
      lappend work $pin
    }
    if {![llength $work]} break
    set mended 0
    set drivers {}
    foreach pin $work {
      lassign [dict get $tracked $pin] kind limit
      lassign [eco_driver $pin] net driver
      set inst [get_cells -of_objects $driver]

      # On p10 two SRAM inputs under a macro, behind 0.35 pF of wire that
      # runs round it, read 0.60 ns against 0.595 with about 0.28 ns at the
      # driver. A buf_16 there gave 0.07 ns at the driver, but the rerouted
      # net extracted 0.83 ns at the pin, against 0.50 estimated from the
      # placement, which ignores the way round the macro. A pin whose wire
      # makes more of its slew than the driver gets its own buffer instead.
      set driver_slew [eco_pin_slew [get_full_name $driver]]
      set wire_bound [expr {$kind eq "slew" && [eco_wire_slew $pin $driver] > $driver_slew}]
      if {$wire_bound && ![dict exists $::eco_buffered $pin]} {
        # The net is routed anew once its pins change. On p10c the other SRAM
        # input of such a net went from 0.53 to 0.72 ns, so every macro input
        # on it whose slew is mostly wire is buffered as well.
        set isolate [list $pin]
        foreach other [get_pins -of_objects $net -filter "direction == input"] {
          set other [get_full_name $other]
          if {$other eq $pin || [dict exists $::eco_buffered $other]} continue
          set master [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $other]]] getMaster]
          if {[$master isBlock] && [eco_wire_slew $other $driver] > $driver_slew} {
            lappend isolate $other
          }
        }
        foreach load $isolate {
          puts [format "FLW eco electrical: %s (%s): wire slew %.3f, driver %.3f, buffer beside it (%s %s)" \
            $load $kind [eco_wire_slew $load $driver] $driver_slew [get_full_name $inst] [get_property $inst ref_name]]
        }
        foreach load $isolate {
          eco_buffer $load $kind $net $driver
          dict set ::eco_buffered $load 1
          incr mended
        }
        continue
      }

      # Pins on one net are mended once a pass, at their common driver.
      if {[get_full_name $driver] in $drivers} continue
      lappend drivers [get_full_name $driver]
      set larger [eco_larger_cell $inst]
      if {$larger ne "" && !$wire_bound} {
        puts "FLW eco electrical: $pin ($kind): [get_full_name $inst] [get_property $inst ref_name] -> $larger"
        replace_cell [get_full_name $inst] $larger
        incr resized
        incr mended
      } elseif {![dict exists $::eco_buffered $pin]} {
        puts "FLW eco electrical: $pin ($kind): buffer beside it ([get_full_name $inst] [get_property $inst ref_name])"
        eco_buffer $pin $kind $net $driver
        dict set ::eco_buffered $pin 1
        incr mended
      } else {
        puts "FLW eco electrical: $pin ($kind): nothing left to try"
      }
    }
    if {!$mended} break
  }
  set left {}
  dict for {pin state} $tracked {
    lassign $state kind limit
    if {$kind eq "slew"} {
      lappend left [format "%s slew %.3f of %.3f" $pin [eco_pin_slew $pin] $limit]
    }
  }
  puts "FLW eco electrical: $resized drivers resized, $::eco_buffers buffers, [llength [eco_electrical_violators]] violations left"
  foreach line $left { puts "FLW eco electrical:   $line" }
}

# WIRE-BOUND STAGES
# A stage of a failing path whose driver already has its largest size and
# spends more than eco_wire_delay ns on its net gets a strong buffer beside
# the driver, which takes every load. Resizing cannot speed such a stage up:
# on p9 a nor4_2 took 1.21 ns into 0.104 pF of wire, and two rounds of
# resizing left the path at -0.28 ns.
set ::eco_wire_delay 0.6
proc eco_wire_stages {} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack]
  set done {}
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        set delay [expr {$arrival - $previous}]
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $pin]
        if {$delay > $::eco_wire_delay && $name ni $done && [get_pins -quiet [get_full_name $inst]/CLK] eq ""
            && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock] && [eco_larger_cell $inst] eq ""} {
          lappend done $name
          set net [get_nets -of_objects $pin]
          puts [format "FLW eco wire stage: %s %s %.3f ns into %d loads, buffer beside it" \
            $name [get_property $inst ref_name] $delay [llength [get_pins -of_objects $net -filter "direction == input"]]]
          eco_buffer $name cap $net $pin
        }
      }
      set previous $arrival
    }
  }
  puts "FLW eco wire stages: [llength $done] buffered"
}

set ::eco_buffered [dict create]
eco_electrical
if {![info exists ::env(HMC_ECO_WIRE_STAGES)] || $::env(HMC_ECO_WIRE_STAGES)} {
  eco_wire_stages
}
