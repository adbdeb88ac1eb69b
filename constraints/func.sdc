# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]

# The AXI4-Lite gate is found by its cell under its wrapper, since flat
# netlists carry the hierarchy only in the instance name. The tree builder
# clones the gate to split its load, so every copy carries the clock.
set axil_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_axil_gate*]
if {[llength $axil_gate] < 1} {
  error "found no sg13g2_slgcp_1 under u_axil_gate"
}

# clk_axil is the clk pulse that the gate passes in every second cycle, so its
# edges fall on clk edges 1, 2 and 5 and every crossing is a timed path.
create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axil_gate -filter "direction == output"]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival clk_axil]

# PIXEL STREAM
set pixel_inputs [get_ports -filter "direction == input" s_pix_*]
set pixel_outputs [get_ports -filter "direction == output" s_pix_*]
set_input_delay {*}$core_clock -max 3.3 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 3.3 $pixel_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_outputs

# VERDICT STREAM
set verdict_inputs [get_ports -filter "direction == input" m_ver_*]
set verdict_outputs [get_ports -filter "direction == output" m_ver_*]
set_input_delay {*}$core_clock -max 3.8 $verdict_inputs
set_input_delay {*}$core_clock -min 0.0 $verdict_inputs
set_output_delay {*}$core_clock -max 3.8 $verdict_outputs
set_output_delay {*}$core_clock -min 0.0 $verdict_outputs

# PHASE OBSERVATION
set_output_delay {*}$core_clock -max 3.8 [get_ports phase_summed]
set_output_delay {*}$core_clock -min 0.0 [get_ports phase_summed]

# AXI4-LITE AND INTERRUPT
set host_inputs [get_ports -filter "direction == input" s_axil_*]
set host_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$axil_clock -max 8.3 $host_inputs
set_input_delay {*}$axil_clock -min 0.0 $host_inputs
set_output_delay {*}$axil_clock -max 8.3 $host_outputs
set_output_delay {*}$axil_clock -min 0.0 $host_outputs

# AXI4-LITE PHASE
# The gate samples axil_phase near the clock root, about 2 ns ahead of the
# mean register arrival that the budget counts from. 3.3 ns outside leaves
# that insertion plus the wire from the pin to the gate.
set_input_delay {*}$core_clock -max 3.3 [get_ports axil_phase]
set_input_delay {*}$core_clock -min 0.0 [get_ports axil_phase]

# SCAN
# The chains hold still in this mode, but the ports keep a budget so that no
# endpoint is left without one.
set_input_delay {*}$core_clock -max 3.3 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_clock -max 3.3 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of
# their own synchronizer in this mode. The input delay only marks the ports as
# clocked, and the bound is the set_max_delay below.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock clk_axil 0.0 [get_ports axil_rst_n]

# Bound the wire from each reset pin to its synchronizer to half a core period.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]

# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# RESET ASSERTION
# The timer leaves clear arcs out unless told to. They are timed here, so that
# a register cleared by one synchronized reset is timed into every endpoint
# that the same reset does not hold, the other clock's registers above all.
set ::sta_preset_clear_arcs_enabled 1

# Registers whose reset pins hang on a synchronizer's second stage, through
# the bypass mux and the buffer tree.
proc held_registers {sync} {
  set registers {}
  set front [get_pins -of_objects $sync -filter "direction == output"]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load lib_pin_name] eq "RESET_B"} {
          lappend registers $cell
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                  || [string match sg13g2_mux2* [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return $registers
}

# Scan replacement swaps every flop and drops the old ones from these
# exceptions, so synthesis leaves them out (HMC_BEFORE_SCAN) and the flow
# reads this file again once the scan flops stand.
set reset_domains {core axil}
if {[info exists ::env(HMC_BEFORE_SCAN)]} {
  set reset_domains {}
}
foreach domain $reset_domains {
  set sync [get_cells -hierarchical -filter "ref_name =~ sg13g2_*dfrbp*" *u_${domain}_reset_sync*stage2*]
  if {[llength $sync] != 1} {
    error "found [llength $sync] second stages in u_${domain}_reset_sync"
  }
  set held [held_registers $sync]
  if {[llength $held] < 1} {
    error "found no register reset by u_${domain}_reset_sync"
  }

  # A register that the same reset clears ignores its D input until a clock
  # edge after the release, so its paths from cleared registers are false.
  # Recovery and removal at the reset pins stay timed.
  set_false_path -from $sync -through [get_pins -of_objects $held -filter "direction == output"] -to $held
}
