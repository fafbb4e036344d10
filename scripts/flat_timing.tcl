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
# The level's own sign-off run folder under the sign-off folder, named after the level unless given: the
# ECO of release 1.2 keeps the top savu_tf, whose run is savu_tf_eco. The blocks' runs keep their names.
set level_run [setting FLAT_LEVEL_RUN $level]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
# The mode's constraints, or a file given in their place to show a check failing.
set constraints [setting FLAT_SDC constraints/$level/$mode.sdc]
set out [setting FLAT_RESULTS build/flat]/$level/$mode/$corner
file mkdir $out

proc required {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  return $path
}

proc run_folder {name} {
  expr {$name eq $::level ? $::level_run : $name}
}

proc netlist {name} {
  required $::signoff_folder/[run_folder $name]/layout/final.v
}

proc parasitics {name} {
  required $::signoff_folder/[run_folder $name]/parasitics/$::corner.spef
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
read_sdc [required $constraints]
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

# BOUNDARY PATHS
# The worst path across each block instance's edge, into it and out of it. A path through a load pin
# on the far side of a port's net has crossed the edge: for a block input the loads inside the
# instance, for an output those outside it. Each load's slack comes from the timing update above, so
# that only one path a direction and check is traced, instead of a search through every port.
proc far_side_loads {instance} {
  set into {}
  set out_of {}
  foreach port_pin [get_pins $instance/*] {
    set direction [get_property $port_pin direction]
    if {$direction ni {input output}} {
      error "boundary: [get_full_name $port_pin] is $direction"
    }
    set net [get_nets -quiet -of_objects $port_pin]
    if {$net eq ""} {
      continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      # Pins of a clock tree carry the clock, not data, and no data path passes them.
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"
          || [llength [get_property $pin clocks]]} {
        continue
      }
      set inside [string match $instance/* [get_full_name $pin]]
      if {$direction eq "input" && $inside} {
        lappend into $pin
      } elseif {$direction eq "output" && !$inside} {
        lappend out_of $pin
      }
    }
    $pins finish
  }
  list $into $out_of
}

# Loads in order of slack; the first that a path passes through is taken.
proc loads_by_slack {pins property} {
  set loads {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack ne "-INF"} {
      lappend loads [list $pin $slack]
    }
  }
  lsort -real -index 1 $loads
}

set boundary_rows {}
set boundary_report $out/boundary.rpt
close [open $boundary_report w]
foreach {instance block} $instances {
  lassign [far_side_loads $instance] into out_of
  if {![llength $into] || ![llength $out_of]} {
    error "boundary: $instance has [llength $into] loads behind its inputs and [llength $out_of] behind its outputs"
  }
  foreach {side pins} [list into $into out_of $out_of] {
    foreach {check property delay} {setup slack_max max hold slack_min min} {
      set path {}
      foreach load [loads_by_slack $pins $property] {
        lassign $load pin slack
        set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
        if {$path ne ""} {
          break
        }
      }
      if {$path eq ""} {
        error "boundary: no $check path $side $instance"
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [format %.3f [get_property $path slack]]
      lappend boundary_rows [list $instance $side $check $slack [get_full_name $pin] $start $end]
      set file [open $boundary_report a]
      puts $file "== $instance $side $check through [get_full_name $pin]"
      close $file
      report_checks -through $pin -path_delay $delay -format full_clock_expanded -fields {cap slew fanout} \
        -digits 3 >> $boundary_report
    }
  }
}
set file [open $out/boundary.tsv w]
foreach row $boundary_rows {
  puts $file [join [concat [list $level $mode $corner] $row] \t]
}
close $file

# SIGN-OFF FIGURES
# A report older than the level's netlist belongs to an earlier layout and is left out.
proc signoff_figure {kind} {
  set path $::signoff_folder/$::level_run/report.json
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

# A miss across the hierarchy fails the session, as it would fail either level's sign-off.
if {[worst_slack -max] < 0.0 || [worst_slack -min] < 0.0} {
  error "flat timing misses in $mode at $corner: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns (see $report)"
}
