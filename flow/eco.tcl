# POST-ROUTE ECO
# Every step runs in an openroad session of its own. Extraction reorders the
# wires it reads, after which the detailed router no longer reads them back,
# and a timing session with two corners loaded gives clk_axil the slow
# corner's latency at the fast one.

# ORFS sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::eco_work $::env(RESULTS_DIR)/eco
set work $::eco_work
file delete -force $work
file mkdir $work
set rounds [expr {[info exists ::env(HMC_ECO_ROUNDS)] ? $::env(HMC_ECO_ROUNDS) : 3}]
set minutes [expr {[info exists ::env(HMC_ECO_MINUTES)] ? $::env(HMC_ECO_MINUTES) : 0}]
# Clock buffers near far loads only on request: on run ecoq the round that
# added them lost 2.4 ns of setup, and since run rel every clock pin is
# within the slew limit.
set clock_buffers [expr {[info exists ::env(HMC_ECO_CLOCK)] ? $::env(HMC_ECO_CLOCK) : 0}]
set started [clock seconds]

# SESSIONS
proc eco_command {script threads settings} {
  set command [list env]
  dict for {name value} $settings { lappend command $name=$value }
  return [concat $command [list openroad -no_splash -exit -threads $threads $::env(HMC_FLOW)/$script]]
}

proc eco_failed {log} {
  set tail ""
  catch { set tail [exec tail -n 30 $log] }
  utl::error FLW 952 "ECO session failed, see $log:\n$tail"
}

proc eco_session {log script settings} {
  puts "FLW eco: $script > [file tail $log]"
  if {[catch {exec {*}[eco_command $script $::env(NUM_CORES) $settings] >& $log}]} {
    eco_failed $log
  }
}

# Sessions that run side by side, one thread each.
proc eco_parallel {jobs} {
  set shell {}
  set index 0
  foreach {log script settings} $jobs {
    append shell "[eco_command $script 1 $settings] > $log 2>&1 & pid$index=\$!\n"
    incr index
  }
  append shell "status=0\n"
  for {set job 0} {$job < $index} {incr job} {
    append shell "wait \$pid$job || status=1\n"
  }
  append shell "exit \$status\n"
  if {[catch {exec sh -c $shell}]} {
    foreach {log script settings} $jobs {
      if {[catch {exec grep -q "^FLW eco timing" $log}]} { eco_failed $log }
    }
  }
}

# MEASUREMENT
# Setup and hold are the worst over the sessions (slow functional, fast
# functional, fast shift and typical), slew and capacitance are counted at
# the slow corner, and clock pins over 150 ps at the typical one, as
# sign-off counts them.
set ::eco_sessions {slow func fast func fast shift typ func}
proc eco_measure {round} {
  set work $::eco_work
  set sessions $::eco_sessions
  set db $work/round_$round.odb
  set spef $work/round_$round.spef
  eco_session $work/round_${round}_extract.log eco_extract.tcl [dict create HMC_ECO_DB $db HMC_ECO_SPEF $spef]
  set jobs {}
  foreach {corner mode} $sessions {
    set name round_${round}_${corner}_$mode
    lappend jobs $work/$name.log eco_time.tcl [dict create HMC_ECO_DB $db HMC_ECO_CORNER $corner \
      HMC_ECO_MODE $mode HMC_ECO_SPEF $spef.$corner HMC_ECO_FIGURES $work/$name.figures \
      HMC_ECO_REPORT $::env(REPORTS_DIR)/eco_$name.rpt]
  }
  eco_parallel $jobs
  file delete $spef.typ

  set timed [dict create]
  foreach {corner mode} $sessions {
    set handle [open $work/round_${round}_${corner}_$mode.figures]
    dict set timed $corner,$mode [read -nonewline $handle]
    close $handle
  }
  set setup {}
  set hold {}
  dict for {key values} $timed {
    lappend setup [dict get $values setup]
    lappend hold [dict get $values hold]
  }
  set slow [dict get $timed slow,func]
  set figures [dict create setup [tcl::mathfunc::min {*}$setup] hold [tcl::mathfunc::min {*}$hold] \
    setup_ends [dict get $slow setup_ends] setup_tns [dict get $slow setup_tns] \
    hold_ends [dict get $timed fast,func hold_ends] slew [dict get $slow slew] cap [dict get $slow cap] \
    clock_pins [dict get $timed typ,func clock_pins]]
  dict with figures {
    puts "FLW eco round $round: worst setup $setup ns ($setup_ends endpoints, TNS $setup_tns ns),\
      worst hold $hold ns ($hold_ends endpoints at fast), $slew slew and $cap capacitance\
      violations, $clock_pins clock pins over 150 ps at typical"
  }
  return $figures
}

# A round is kept when no figure is worse, beyond a picosecond or two of
# noise, and one is better.
proc eco_better {new old} {
  set noise 0.002
  set worse [expr {[dict get $new setup] < [dict get $old setup] - $noise
    || [dict get $new hold] < [dict get $old hold] - $noise
    || [dict get $new slew] > [dict get $old slew] || [dict get $new cap] > [dict get $old cap]}]
  set gain [expr {[dict get $new setup] > [dict get $old setup] + $noise
    || [dict get $new hold] > [dict get $old hold] + $noise
    || [dict get $new slew] < [dict get $old slew] || [dict get $new cap] < [dict get $old cap]}]
  return [expr {!$worse && $gain}]
}

set summary $::env(REPORTS_DIR)/eco_rounds.rpt
proc eco_record {round figures seconds verdict} {
  set handle [open $::env(REPORTS_DIR)/eco_rounds.rpt a]
  puts $handle [format "%-6s %9s %6s %9s %9s %6s %5s %4s %6s %7s  %s" $round [dict get $figures setup] \
    [dict get $figures setup_ends] [dict get $figures setup_tns] [dict get $figures hold] \
    [dict get $figures hold_ends] [dict get $figures slew] [dict get $figures cap] \
    [dict get $figures clock_pins] [expr {$seconds / 60}] $verdict]
  close $handle
}
set handle [open $summary w]
puts $handle [format "%-6s %9s %6s %9s %9s %6s %5s %4s %6s %7s  %s" round setup ends tns hold ends slew cap clock minutes kept]
close $handle

# ROUND 0
file copy -force $::env(RESULTS_DIR)/5_route.odb $work/round_0.odb
set best 0
set best_figures [eco_measure 0]
eco_record 0 $best_figures [expr {[clock seconds] - $started}] routed
set last [expr {[clock seconds] - $started}]

# ROUNDS
for {set round 1} {$round <= $rounds} {incr round} {
  set elapsed [expr {[clock seconds] - $started}]
  if {$minutes > 0 && $elapsed + $last > 60 * $minutes} {
    puts "FLW eco: no time for round $round within $minutes minutes"
    break
  }
  set begun [clock seconds]
  set base $work/round_$best
  set touched $work/round_${round}_touched.txt
  set cells $work/round_${round}_cells.txt
  close [open $touched w]
  set common [dict create HMC_ECO_TOUCHED $touched HMC_ECO_CELLS $cells]

  # Repairs: slew, capacitance and setup at the slow corner, then hold at
  # the fast corner in each mode.
  eco_session $work/round_${round}_setup.log eco_repair.tcl [dict merge $common [dict create \
    HMC_ECO_DB $base.odb HMC_ECO_SPEF $base.spef.slow HMC_ECO_CORNER slow HMC_ECO_MODE func \
    HMC_ECO_STEP setup HMC_ECO_CLOCK $clock_buffers HMC_ECO_OUT $work/round_${round}_setup.odb]]
  eco_session $work/round_${round}_hold.log eco_repair.tcl [dict merge $common [dict create \
    HMC_ECO_DB $work/round_${round}_setup.odb HMC_ECO_SPEF $base.spef.fast HMC_ECO_CORNER fast \
    HMC_ECO_MODE func HMC_ECO_STEP hold HMC_ECO_OUT $work/round_${round}_hold.odb]]
  eco_session $work/round_${round}_shift.log eco_repair.tcl [dict merge $common [dict create \
    HMC_ECO_DB $work/round_${round}_hold.odb HMC_ECO_SPEF $base.spef.fast HMC_ECO_CORNER fast \
    HMC_ECO_MODE shift HMC_ECO_STEP hold HMC_ECO_OUT $work/round_${round}_repaired.odb]]
  set repaired [clock seconds]

  eco_session $work/round_${round}_route.log eco_route.tcl [dict merge $common [dict create \
    HMC_ECO_IN $work/round_${round}_repaired.odb HMC_ECO_OUT $work/round_$round.odb \
    HMC_ECO_DRC $::env(REPORTS_DIR)/eco_round_${round}_drc.rpt]]
  set routed [clock seconds]
  foreach step {setup hold repaired} { file delete $work/round_${round}_$step.odb }

  set figures [eco_measure $round]
  set last [expr {[clock seconds] - $begun}]
  puts "FLW eco round $round took [expr {$last / 60}] min: repairs [expr {($repaired - $begun) / 60}],\
    routing [expr {($routed - $repaired) / 60}], extraction and timing [expr {([clock seconds] - $routed) / 60}]"
  if {[eco_better $figures $best_figures]} {
    eco_record $round $figures $last yes
    foreach corner {slow fast} { file delete $base.spef.$corner }
    set best $round
    set best_figures $figures
    set clock_buffers 0
    continue
  }
  eco_record $round $figures $last no
  foreach corner {slow fast} { file delete $work/round_$round.spef.$corner }
  puts "FLW eco round $round: no gain, round $best stays"

  # The clock buffers move clock arrivals. A round that loses with them
  # is tried once more without. They go into the first kept round only.
  set added 0
  regexp {(\d+) buffers added near their far loads} [exec cat $work/round_${round}_setup.log] -> added
  if {!$clock_buffers || !$added} break
  set clock_buffers 0
}

# The best round is filled and its supplies connected by its routing
# session; round 0 is the routed database itself.
puts "FLW eco: round $best kept, [dict get $best_figures setup] ns setup, [dict get $best_figures hold] ns hold"
file copy -force $work/round_$best.odb $::env(RESULTS_DIR)/6_1_fill.odb
