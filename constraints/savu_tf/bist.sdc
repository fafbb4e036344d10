# MAIN CLOCK
create_clock -name clk -period 7.407 [get_ports clk]

# REGISTER CLOCK
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
source constraints/margins.tcl

# MODE
# The clock muxes pass the domain clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The BIST controller runs the march test.
set_case_analysis 1 [get_ports bist_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk scan_clk}]
set_load 0.020 [all_outputs]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through rst_sync, so their paths are bounded
# and not timed against a clock.
set resets [get_ports {rst_n reg_rst_n}]
# Bound on the reset paths.
set_max_delay -ignore_clock_latency 7.4 -from $resets
# No hold check on an asynchronous assertion.
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# The register image and the status cross between clk and reg_clk through synchronizers and
# qualified captures, so these paths are bounded to one main period and have no hold check.
# Bound from the main domain to the register domain.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound from the register domain to the main domain.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check from the main domain to the register domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check from the register domain to the main domain.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# HIT LINKS
set hit_inputs [get_ports {hit*_data[*] hit*_valid}]
set_input_delay {*}$main -max 3.3 $hit_inputs
set_input_delay {*}$main -min 0.0 $hit_inputs
set_output_delay {*}$main -max 3.3 [get_ports hit*_ready]
set_output_delay {*}$main -min 0.0 [get_ports hit*_ready]

# TRACK LINK
set_input_delay {*}$main -max 2.6 [get_ports trk_ready]
set_input_delay {*}$main -min 0.0 [get_ports trk_ready]
set_output_delay {*}$main -max 2.6 [get_ports {trk_data[*] trk_valid}]
set_output_delay {*}$main -min 0.0 [get_ports {trk_data[*] trk_valid}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 20.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 20.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# TEST AND SCAN PINS
# The last scan chain holds the register domain's flops, so its pins count against reg_clk.
set last [expr {[llength [get_ports scan_in_top*]] - 1}]
set scan_inputs {}
set scan_outputs {}
for {set k 0} {$k < $last} {incr k} {
  lappend scan_inputs "scan_in_top\[$k\]"
  lappend scan_outputs "scan_out_top\[$k\]"
}
set test_inputs [get_ports [concat {scan_clk test_mode scan_en bist_mode scan_in_eng*} $scan_inputs]]
set test_outputs [get_ports [concat {bist_done bist_fail scan_out_eng*} $scan_outputs]]
set_input_delay {*}$main -max 2.963 $test_inputs
set_input_delay {*}$main -min 0.0 $test_inputs
set_output_delay {*}$main -max 2.963 $test_outputs
set_output_delay {*}$main -min 0.0 $test_outputs
set_input_delay {*}$register -max 20.0 [get_ports "scan_in_top\[$last\]"]
set_input_delay {*}$register -min 0.0 [get_ports "scan_in_top\[$last\]"]
set_output_delay {*}$register -max 20.0 [get_ports "scan_out_top\[$last\]"]
set_output_delay {*}$register -min 0.0 [get_ports "scan_out_top\[$last\]"]
