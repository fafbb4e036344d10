# Views of the kit as sign-off reads them: the flow platform's technology, cells and macros first,
# then the kit's SRAM folder. The platform's technology LEF differs from the kit's in vias and pitches.
proc kit_view {folder file} {
  set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2 $folder $file]
  if {[file exists $platform]} {
    return $platform
  }
  file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram $folder $file
}

# The platform's copy of one SRAM view gives the read data's capacitance limit in farads, where the
# library's unit is the picofarad, so repairs would see no limit at all. A copy in the build folder
# takes the kit's own 0.064 pF.
proc macro_liberty {path} {
  set source [open $path]
  set text [read $source]
  close $source
  if {![regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2 0.064} text]} {
    return $path
  }
  file mkdir $::build/kit
  set copy_path [file join $::build kit [file tail $path]]
  set copy [open $copy_path w]
  puts -nonewline $copy $text
  close $copy
  return $copy_path
}

proc read_layout_views {} {
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef [kit_view lef sg13g2_stdcell.lef]
  foreach macro $::kit_macros {
    read_lef [kit_view lef $macro.lef]
  }
  foreach {name lef} $::block_views {
    read_lef $lef
  }
}

proc read_libraries {corner} {
  read_layout_views
  read_liberty [kit_view lib sg13g2_stdcell_$corner.lib]
  # The kit names the fast SRAM corner after -55 C, the cells after -40 C.
  set macro_corner [string map {m40C m55C} $corner]
  foreach macro $::kit_macros {
    read_liberty [macro_liberty [kit_view lib ${macro}_$macro_corner.lib]]
  }
  foreach {name lef} $::block_views {
    read_liberty [file rootname $lef]_$corner.lib
  }
}

# Several corners in one session, for hold repair at the fast corner beside setup at the slow one.
proc read_corner_libraries {corners} {
  read_layout_views
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [kit_view lib sg13g2_stdcell_$corner.lib]
    set macro_corner [string map {m40C m55C} $corner]
    foreach macro $::kit_macros {
      read_liberty -corner $corner [macro_liberty [kit_view lib ${macro}_$macro_corner.lib]]
    }
    foreach {name lef} $::block_views {
      read_liberty -corner $corner [file rootname $lef]_$corner.lib
    }
  }
}

# The technology LEF's layer values put the routed wires' capacitance at about 60% of what extraction
# finds, so estimates take the platform's values, which were fitted to extraction.
proc read_constraints {mode} {
  read_sdc constraints/$::level/$mode.sdc
  source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

proc open_stage {stage} {
  read_libraries slow_1p08V_125C
  read_db $::build/$stage.odb
  read_constraints func
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# Setup, hold and the worst paths of the loaded design, as one report per stage.
proc report_stage {stage} {
  file mkdir $::build/reports
  set report $::build/reports/$stage.rpt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "$stage: wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]] hold [format %.3f [worst_slack -min]]"
}

# Routing layers, and the share of each layer's tracks that the global router holds back.
proc route_layers {} {
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Stages after the clock tree time setup and hold together. The port delays count from the tree's
# mean arrival once clock_tree_built is set, and the constraints then propagate the clocks.
proc open_clocked_stage {stage corners} {
  read_corner_libraries $corners
  read_db $::build/$stage.odb
  set ::clock_tree_built 1
  read_constraints func
}

proc report_corners {stage corners} {
  foreach corner $corners {
    puts "$stage $corner: setup [format %.3f [worst_slack -max -corner $corner]] hold [format %.3f [worst_slack -min -corner $corner]]"
  }
}

# Capacitance of each corner against the kit's nominal extraction rules. The rules hold the nominal
# case alone, and sign-off reads the spread of the kit's other rule sets as these factors.
set ::corner_capacitance {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# Parasitics of the routed wires by the kit's nominal rules, handed to the timer as one SPEF file for
# each loaded corner, with its capacitance unit scaled to that corner.
proc extract_routed {stem corners} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms ihp-sg13g2 IHP_rcx_patterns.rules]
  write_spef $stem.spef
  set source [open $stem.spef]
  set text [read $source]
  close $source
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    set copy [open ${stem}_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $copy
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${stem}_$corner.spef
    } else {
      read_spef ${stem}_$corner.spef
    }
  }
}
