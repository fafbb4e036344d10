# MAIN CLOCK
create_clock -name clk -period 7.407 [get_ports clk]
source constraints/margins.tcl

# MODE
# Scan is off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The macros' BIST ports are idle while bist_mode is low at the top.
set_case_analysis 0 [get_ports bist_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The top takes 60% of the period for its channel wire, so the engine keeps 40% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.444 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4.444 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
