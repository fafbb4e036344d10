# SESSION
# The clock path, cell by cell with load and slew, to the earliest and the latest register of one clock
# and to one named register, on the flat design that scripts/flat_timing.tcl loads. Written to compare
# a clock's insertion between two layouts of the same tree (make trace-clock-eco). Settings:
# TRACE_CLOCK (clock name), TRACE_PIN (a register's clock pin, the same in both layouts), TRACE_OUT
# (folder for arrivals.txt, every register's mid insertion by name, and paths.rpt).
source scripts/flat_timing.tcl
set clock $::env(TRACE_CLOCK)
set trace_out $::env(TRACE_OUT)
file mkdir $trace_out
if {![llength [get_clocks -quiet $clock]]} {
  error "clock_path: no clock $clock in the constraints"
}
set rows {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_path: [get_full_name $pin] has no arrival of $clock"
  }
  lappend rows [list [format %.4f [expr {($early + $late) / 2}]] [get_full_name $pin]]
}
if {![llength $rows]} {
  error "clock_path: clock $clock reaches no register"
}
set rows [lsort -real -index 0 $rows]
set file [open $trace_out/arrivals.txt w]
foreach row [lsort -index 1 $rows] {
  puts $file $row
}
close $file
puts "clock_path: $clock [llength $rows] registers, earliest [lindex $rows 0], latest [lindex $rows end]"
set names [lsort -unique [list [lindex $rows 0 1] [lindex $rows end 1] $::env(TRACE_PIN)]]
file delete $trace_out/paths.rpt
foreach name $names {
  set data [get_pins -quiet [regsub {/CLK$} $name /D]]
  if {![llength $data]} {
    error "clock_path: no register data pin for $name"
  }
  set file [open $trace_out/paths.rpt a]
  puts $file "clock path to $name"
  close $file
  report_checks -to $data -path_delay min -format full_clock_expanded -fields {fanout cap slew} \
    -digits 4 >> $trace_out/paths.rpt
}
