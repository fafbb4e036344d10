source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

# One corner a session, so that each pin's arrival and required times are that corner's alone.
set corner $::env(CORNER)
set mode $::env(MODE)
read_libraries $corner
read_db $build/final.odb
read_spef $build/parasitics/views_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

set out [open $::env(BUDGET_OUT) w]
proc row {args} {
  puts $::out [join $args \t]
}

proc total_capacitance {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return -
  }
  with_output_to_variable text { report_net -digits 5 $net }
  if {![regexp {Total capacitance: [0-9.e-]+-([0-9.e-]+)} $text -> value]} {
    error "budgets: cannot read the capacitance of [get_full_name $net]"
  }
  return $value
}

# ENGINE ALONE
# Its mean register clock arrival behind the port budgets, and its own slack on every port.
if {$level eq "savu_engine"} {
  foreach clock [all_clocks] {
    row latency [get_name $clock] [format %.4f [mean_clock_arrival [get_name $clock]]]
  }
  foreach port [get_ports *] {
    if {[get_property $port is_clock]} continue
    row port [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]
  }
} else {
  # ENGINE PINS IN THE TOP
  # Rising-edge arrival at each engine's clock pin, and for every other pin its data arrival, required
  # times, the cell that drives its net and the net's capacitance.
  foreach inst [get_cells -filter "ref_name == savu_engine" *] {
    set name [get_full_name $inst]
    foreach pin [get_pins -of_objects $inst] {
      set port [get_property $pin name]
      set clocks [get_property $pin clocks]
      if {[get_property $pin is_clock] || ([llength $clocks] && $port eq "clk")} {
        foreach clock $clocks {
          row clock $name $port [get_name $clock] [get_property $clock period] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        }
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      set driver_cell -
      if {[llength $driver] == 1 && [get_full_name $driver] ne [get_full_name $pin]} {
        set driver_cell [get_property [get_property $driver instance] ref_name]
      }
      row pin $name $port [get_property $pin direction] \
        [get_property $pin arrival_max] [get_property $pin arrival_min] \
        [get_property $pin required_max] [get_property $pin required_min] \
        $driver_cell [total_capacitance $pin]
    }
  }
}
close $out
