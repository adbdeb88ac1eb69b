# RESET PINS TO OUTPUTS
# With the clear arcs timed, each reset pin reaches the outputs through the
# registers it clears. The bound of shift.sdc would leave these paths nothing
# beside the outputs' 20 ns budget, so they get the whole shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}] -to [all_outputs]
