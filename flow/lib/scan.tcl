proc scan_twin {master} {
  switch -- $master {
    sg13g2_dfrbp_1 { return sg13g2_sdfrbp_1 }
    sg13g2_dfrbp_2 { return sg13g2_sdfrbp_2 }
    sg13g2_dfrbpq_1 { return sg13g2_sdfrbpq_1 }
    sg13g2_dfrbpq_2 { return sg13g2_sdfrbpq_2 }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Every flop with a scan twin is replaced by that twin, with its connections and region group and with
# its scan enable on the given port.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# A flop whose output feeds one flop's data pin and nothing else, as a synchronizer's first stage does.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set load [lindex $loads 0]
  set master [[[$load getInst] getMaster] getName]
  expr {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"}
}

# Flops in bands of the given height, west to east and back, so that each chain runs through one area.
proc serpentine {flops band} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($band * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $step}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Stitches one chain through the flops in the given order, from a scan input to a scan output port.
proc stitch_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # A chain must not end on a synchronizer's first stage, so the latest other flop is moved to the end.
  if {[feeds_one_flop [lindex $flops end]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      if {![feeds_one_flop [lindex $flops $i]]} break
    }
    if {$i < 0} {
      error "scan: every flop of the chain to $out_port is a synchronizer stage"
    }
    set moved [lindex $flops $i]
    set flops [lreplace $flops $i $i]
    lappend flops $moved
  }

  set previous [port_net $in_port]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties the scan outputs low, all on one net. Each output gets a net of its own, driven
  # from the chain by a buffer, and the tie goes once no port is left on it.
  set name [string map {[ _ ] {}} $out_port]
  set bterm [$block findBTerm $out_port]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
  }
  set out_net [odb::dbNet_create $block "${name}_chain"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "${name}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    } elseif {[$block findBTerm [$tied getName]] ne "NULL"} {
      # A tie net that still feeds logic keeps the name of a port that it no longer drives, which a
      # netlist reader then joins to that port as a second driver.
      $tied rename "[string map {[ _ ] {}} [$tied getName]]_tie"
    }
  }
  return [llength $flops]
}

# Splits the flops of one clock domain into chains of even length, one per pair of ports.
proc stitch_domain {flops in_ports out_ports max_length band} {
  set chains [llength $in_ports]
  set total [llength $flops]
  if {$total > $chains * $max_length} {
    error "scan: $total flops need more than $chains chains of $max_length"
  }
  set ordered [serpentine $flops $band]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set next [expr {($k + 1) * $total / $chains}]
    lappend lengths [stitch_chain [lrange $ordered $first [expr {$next - 1}]] [lindex $in_ports $k] [lindex $out_ports $k]]
  }
  return $lengths
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc write_chains {file chains} {
  set out [open $file w]
  puts $out "chain\tclock\tscan_in\tscan_out\tflops"
  foreach chain $chains {
    puts $out [join $chain "\t"]
  }
  close $out
}

# Scan port names of one domain; negative chain numbers count back from the number of ports.
proc chain_ports {prefix first last} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string first "$prefix\[" [$bterm getName]] == 0} {
      incr count
    }
  }
  if {$first < 0} {
    incr first $count
  }
  if {$last < 0} {
    incr last $count
  }
  set ports {}
  for {set k $first} {$k <= $last} {incr k} {
    lappend ports "$prefix\[$k\]"
  }
  return $ports
}
