lassign $argv top sdc out_dir file_list
set blackboxes [lrange $argv 4 end]

set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Views as sign-off reads them: the flow platform's first, then the kit's SRAM folder.
proc kit_view {folder file} {
  set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2 $folder $file]
  if {[file exists $platform]} {
    return $platform
  }
  file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram $folder $file
}

set_thread_count 4

# LIBRARIES
# The slow corner comes first because it sets the units, and the macros' views last.
read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [kit_view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [kit_view lef sg13g2_tech.lef]
read_lef -library [kit_view lef sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef -library [kit_view lef $macro.lef]
}

# Scan flops are swapped in after the floorplan, and the kit's own clock gates stay where the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# SOURCES
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set options [list -top $top]
foreach box $blackboxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$files

# REGISTERS
# Registers keep their names, count and polarity so that the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# BUILD
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
