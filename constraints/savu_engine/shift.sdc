# SCAN CLOCK
# In shift mode the top feeds scan_clk through its clock mux into the engine's clk port.
create_clock -name scan_clk -period 40.0 [get_ports clk]
source constraints/margins.tcl

# MODE
# Scan chains are selected.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
