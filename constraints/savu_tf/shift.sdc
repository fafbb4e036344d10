# SCAN CLOCK
# Both clock muxes pass scan_clk to every flop in shift mode.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
source constraints/margins.tcl

# MODE
# The clock muxes select scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]
# The BIST controller stays idle while the chains shift.
set_case_analysis 0 [get_ports bist_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk scan_clk}]
set_load 0.020 [all_outputs]

# ASYNCHRONOUS RESETS
# In shift mode rst_sync passes both resets straight from their pins, so their paths are bounded and
# not timed against a clock.
set resets [get_ports {rst_n reg_rst_n}]
# Bound on the reset paths.
set_max_delay -ignore_clock_latency 7.4 -from $resets
# No hold check on an asynchronous assertion.
set_false_path -hold -from $resets

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set inputs [get_ports * -filter "direction == input && name != scan_clk && name != rst_n && name != reg_rst_n"]
set_input_delay {*}$scan -max 16.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 16.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]
