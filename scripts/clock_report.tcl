# SESSION
if {![info exists instances]} {
  error "no flat design is loaded: source scripts/flat_timing.tcl first"
}
set report [open $out/clocks.rpt w]

# Insertion delay of a register clock pin, midway between its early and late rising arrival. Every
# clock of the constraints rises at time zero.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    return {}
  }
  expr {($early + $late) / 2}
}

proc statistics {pins} {
  set delays {}
  foreach pin $pins {
    set delay [insertion $pin]
    if {$delay ne ""} {
      lappend delays $delay
    }
  }
  if {![llength $delays]} {
    return [list 0 - - - -]
  }
  set delays [lsort -real $delays]
  set low [lindex $delays 0]
  set high [lindex $delays end]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  list [llength $delays] [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]]
}

proc row {args} {
  set line [format "%-10s %-24s %-9s %6s %8s %8s %8s %8s" {*}$args]
  puts $::report $line
  puts $line
}

# Register clock pins of one part: "" for the level's own, or a block instance's path.
proc part_pins {pins part} {
  set kept {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set owner ""
    foreach {path block} $::instances {
      if {[string first $path/ $name] == 0} {
        set owner $path
        break
      }
    }
    if {$owner eq $part} {
      lappend kept $pin
    }
  }
  return $kept
}

# INSERTION DELAY
set parts [concat [list ""] [dict keys $instances]]
set memory_pins [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1" *] -filter "is_register_clock == 1"]
puts $report "Insertion delay (ns), $level $mode $corner"
row clock part kind count min max mean spread
set reached {}
foreach clock [get_clocks -filter "is_virtual == 0" *] {
  set name [get_full_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    error "clock $name reaches no register"
  }
  set memories {}
  set registers {}
  foreach pin $pins {
    if {$pin in $memory_pins} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  if {[dict size $instances]} {
    row $name flat registers {*}[statistics $registers]
  }
  foreach part $parts {
    set label [expr {$part eq "" ? $level : $part}]
    set found [statistics [part_pins $registers $part]]
    if {[lindex $found 0] > 0} {
      dict set reached $label 1
      row $name $label registers {*}$found
    }
    set found [statistics [part_pins $memories $part]]
    if {[lindex $found 0] > 0} {
      row $name $label SRAMs {*}$found
    }
  }
}

foreach part $parts {
  set label [expr {$part eq "" ? $level : $part}]
  if {![dict exists $reached $label]} {
    error "no clock reaches a register of $label"
  }
}

# PORT PATHS
# Each bus at a block's edge, or at the level's own ports when it has no block: the registers that
# launch onto it and those that capture from it.
proc bus_groups {pins} {
  set groups {}
  foreach pin $pins {
    dict lappend groups [regsub {\[\d+\]$} [get_full_name $pin] {}] $pin
  }
  return $groups
}

proc clock_pins {cells} {
  if {![llength $cells]} {
    return {}
  }
  get_pins -of_objects $cells -filter "is_register_clock == 1"
}

proc launch_pins {pins} {
  clock_pins [get_fanin -to $pins -flat -startpoints_only -only_cells]
}

proc capture_pins {pins} {
  clock_pins [get_fanout -from $pins -flat -endpoints_only -only_cells]
}

# Pins of the clock network carry no data. A block's clock pin is known by the register clock pins
# in its fanout, since the timer gives hierarchical pins no clocks of their own.
proc clock_network {pin} {
  foreach end [get_fanout -from $pin -flat -endpoints_only] {
    if {[get_property $end is_register_clock]} {
      return 1
    }
  }
  return 0
}

if {[dict size $instances]} {
  set edge_pins {}
  foreach path [dict keys $instances] {
    foreach pin [get_pins $path/*] {
      if {![clock_network $pin]} {
        lappend edge_pins $pin
      }
    }
  }
} else {
  set edge_pins [concat [all_inputs -no_clocks] [all_outputs]]
}
puts $report "\nPort paths (ns), launch and capture insertion delay, skew = capture mean - launch mean"
set header [format "%-28s %-6s %6s %8s %8s %6s %8s %8s %8s" bus side launch min max capture min max skew]
puts $report $header
puts $header
dict for {bus pins} [bus_groups $edge_pins] {
  lassign [statistics [launch_pins $pins]] launch_count launch_min launch_max launch_mean
  lassign [statistics [capture_pins $pins]] capture_count capture_min capture_max capture_mean
  set skew -
  if {$launch_count && $capture_count} {
    set skew [format %.3f [expr {$capture_mean - $launch_mean}]]
  }
  set line [format "%-28s %-6s %6s %8s %8s %6s %8s %8s %8s" $bus [get_property [lindex $pins 0] direction] \
    $launch_count $launch_min $launch_max $capture_count $capture_min $capture_max $skew]
  puts $report $line
  puts $line
}
close $report
