# SESSION
set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
file mkdir $out

proc required {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  return $path
}

# LIBRARIES
# The flow's own procedures pick the kit views, and write a patched SRAM view under ::build.
set build $out
source flow/lib/design.tcl
# The level's final netlist, in its own build folder unless given (the ECO of release 1.2 keeps savu_tf in
# build/savu_tf_eco).
set netlist [required [expr {[info exists ::env(READBACK_NETLIST)] ? $::env(READBACK_NETLIST) : "build/$level/$level.v"}]]
set file [open $netlist]
set text [read $file]
close $file
read_liberty [kit_view lib sg13g2_stdcell_$corner.lib]
foreach macro [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
  read_liberty [macro_liberty [kit_view lib ${macro}_[string map {m40C m55C} $corner].lib]]
}
foreach block [lsort -unique [regexp -all -inline -line {^\s*savu_\w+(?=\s)} $text]] {
  read_liberty [required build/[string trim $block]/[string trim $block]_$corner.lib]
}

# NETLIST, CONSTRAINTS AND PARASITICS
# The SDC comes first, so that its loads reach the timer with the parasitics.
read_verilog $netlist
link_design $level
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
  }
}
read_sdc [required $::env(READBACK_SDC)]
set sta_recovery_removal_checks_enabled 1
read_spef [required $::env(READBACK_SPEF)]

# ANNOTATION
# A driver without loads, such as an unused input port, has no wire to annotate.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $text -> drivers partial]} {
  error "cannot read $out/annotation.rpt"
}
set unannotated 0
foreach name [split [string trim $drivers] \n] {
  set name [string trim $name]
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  if {[llength $driver] && [llength [get_fanout -from $driver -flat -pin_levels 1]] == 1} {
    continue
  }
  incr unannotated
}

# TIMING
set report $out/timing.rpt
report_worst_slack -max -digits 4 > $report
report_worst_slack -min -digits 4 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 4 >> $report
report_checks -path_delay min -digits 4 >> $report
puts "readback $level $mode $corner [format %.6f [worst_slack -max]] [format %.6f [worst_slack -min]] $unannotated $partial"
