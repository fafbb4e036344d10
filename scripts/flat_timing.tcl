# SESSION
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set level [setting FLAT_LEVEL savu_tf]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow_1p08V_125C]
set blocks [setting FLAT_BLOCKS {}]
set signoff_folder [setting FLAT_SIGNOFF build/signoff]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
set out [setting FLAT_RESULTS build/flat]/$level/$mode/$corner
file mkdir $out

proc required {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  return $path
}

proc netlist {name} {
  required $::signoff_folder/$name/layout/final.v
}

proc parasitics {name} {
  required $::signoff_folder/$name/parasitics/$::corner.spef
}

# LIBRARIES
# The flow's own procedures pick the kit views, and write a patched SRAM view under ::build.
set build $out
source flow/lib/design.tcl
set netlists [lmap name [concat $blocks $level] { netlist $name }]
set macros {}
foreach path $netlists {
  set file [open $path]
  lappend macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $file]]
  close $file
}
read_liberty [kit_view lib sg13g2_stdcell_$corner.lib]
foreach macro [lsort -unique $macros] {
  read_liberty [macro_liberty [kit_view lib ${macro}_[string map {m40C m55C} $corner].lib]]
}

# NETLISTS
foreach path $netlists {
  read_verilog $path
}
link_design $level

# A module that was not read links as an empty black box, without an error.
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no netlist or Liberty view"
  }
}

set instances {}
foreach block $blocks {
  set found [get_cells -hierarchical -filter "ref_name == $block" *]
  if {![llength $found]} {
    error "no instance of $block in $level"
  }
  foreach cell $found {
    lappend instances [get_full_name $cell] $block
  }
}

# PARASITICS
proc read_parasitics {} {
  read_spef [parasitics $::level]
  foreach {path block} $::instances {
    read_spef -path $path [parasitics $block]
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the propagated tree, so the SDC needs the parasitics first. A load
# set by the SDC reaches the timer only when the parasitics are read again. Flat, the mean arrival
# behind the budgets takes in the blocks' registers too, so the top's ports are timed against a
# reference that differs from its own sign-off's by the levels' difference in insertion delay.
set clock_tree_built 1
read_sdc [required constraints/$level/$mode.sdc]
set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# Registers that no clock reaches drop out of the slack without an error.
with_output_to_variable unclocked { check_setup -no_clock }
if {[string trim $unclocked] ne ""} {
  error [string trim $unclocked]
}

# ANNOTATION
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $text -> drivers partial]} {
  error "cannot read $out/annotation.rpt"
}

# A driver without loads, such as an unused input port, has no wire to annotate.
set unannotated 0
foreach name [split [string trim $drivers] \n] {
  set name [string trim $name]
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  if {[llength $driver] && [llength [get_fanout -from $driver -flat -pin_levels 1]] == 1} {
    puts "unloaded driver $name"
    continue
  }
  incr unannotated
}

# TIMING
set report $out/timing.rpt
report_tns -max -digits 3 > $report
report_tns -min -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 3 >> $report

# SIGN-OFF FIGURES
# A report older than the level's netlist belongs to an earlier layout and is left out.
proc signoff_figure {kind} {
  set path $::signoff_folder/$::level/report.json
  if {![file isfile $path] || [file mtime $path] < [file mtime [netlist $::level]]} {
    return -
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "\"${kind}_slack_${::mode}_${::corner}_ns\": (\[-0-9.e\]+)" $text -> value]} {
    return -
  }
  format %.3f $value
}

# SUMMARY
set figures [list $level $mode $corner \
  [format %.3f [worst_slack -max]] [format %.3f [total_negative_slack -max]] \
  [format %.3f [worst_slack -min]] [format %.3f [total_negative_slack -min]] \
  $unannotated $partial [signoff_figure setup] [signoff_figure hold]]
set file [open $out/summary.tsv w]
puts $file [join $figures \t]
close $file
puts "flat [join $figures { }]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$unannotated + $partial > $unannotated_limit} {
  error "$unannotated unannotated and $partial partially unannotated drivers, limit $unannotated_limit (see $out/annotation.rpt)"
}
