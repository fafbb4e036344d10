# ENGINE RESET BUDGET IN SHIFT MODE
# Read on top of shift.sdc by the top's shift-mode repair on the routed wires. Sign-off reads shift.sdc
# alone, and flat timing judges the whole path against its 7.4 ns bound.
#
# In shift mode rst_sync and the reset pipelines pass rst_n straight to every register, those inside
# the engines too, and shift.sdc bounds the path at 7.4 ns from the pin, ignoring clock latency. The
# engine's timing view is written from its functional constraints, where rst_n comes from the top's
# reset pipeline on clk, so its setup arc at rst_n (0.92 ns at the slow corner, for the slews that the
# top gives the pin) is the engine's reset tree and recovery less the engine's own clock insertion
# delay. Against the 7.4 ns bound the top therefore reaches the engine pin up to 6.48 ns late, while
# the engine's part of the path takes 2.09 ns at the slow corner (reset tree 1.85 ns, recovery
# 0.244 ns, in the flat timing of runs/24_clean_signoff.rst) and leaves the top 5.31 ns.
#
# The top's part is bounded here at 5.08 ns: 6.0 ns less the view's setup arc, which the timer takes
# off this bound as well. The 0.23 ns left over covers the difference between the top's extraction and
# the engine's own.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports rst_n] -to [get_pins u_engine*/rst_n]
