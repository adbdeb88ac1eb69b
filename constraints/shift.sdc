# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift opens every clock gate through its test enable and bypasses the reset
# synchronizers, so clk reaches every register, those behind the AXI4-Lite
# gate included.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk]

# SCAN CHAINS
set_input_delay {*}$test_clock -max 20.0 [get_ports scan_in*]
set_input_delay {*}$test_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 20.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set functional_inputs [get_ports -filter "direction == input" {s_pix_* m_ver_* s_axil_* axil_phase}]
set functional_outputs [get_ports -filter "direction == output" {s_pix_* m_ver_* s_axil_* irq phase_summed}]
set_input_delay {*}$test_clock -max 20.0 $functional_inputs
set_input_delay {*}$test_clock -min 0.0 $functional_inputs
set_output_delay {*}$test_clock -max 20.0 $functional_outputs
set_output_delay {*}$test_clock -min 0.0 $functional_outputs

# RESETS
# Clear arcs are timed, so the bound below also covers each register that a
# reset pin clears, up to the next register or port.
set ::sta_preset_clear_arcs_enabled 1

# The tester holds both resets steady while it shifts. With the synchronizers
# bypassed the pins drive the register resets directly. The input delay only
# marks the ports as clocked, and the bound is the set_max_delay below.
set_input_delay -clock clk 0.0 [get_ports {rst_n axil_rst_n}]

# Bound the reset trees to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]

# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
