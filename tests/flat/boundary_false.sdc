# A bad input for the flat timing run's boundary paths: the functional constraints with every path
# through u_engine0's pins made false, so that no timed path crosses its edge. The run must stop.
source constraints/savu_tf/func.sdc
set_false_path -through [get_pins u_engine0/*]
