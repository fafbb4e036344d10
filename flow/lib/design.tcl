# Views of the kit as sign-off reads them: the flow platform's technology, cells and macros first,
# then the kit's SRAM folder. The platform's technology LEF differs from the kit's in vias and pitches.
proc kit_view {folder file} {
  set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2 $folder $file]
  if {[file exists $platform]} {
    return $platform
  }
  file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram $folder $file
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
    read_liberty [kit_view lib ${macro}_$macro_corner.lib]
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
      read_liberty -corner $corner [kit_view lib ${macro}_$macro_corner.lib]
    }
    foreach {name lef} $::block_views {
      read_liberty -corner $corner [file rootname $lef]_$corner.lib
    }
  }
}

proc read_constraints {mode} {
  read_sdc constraints/$::level/$mode.sdc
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
