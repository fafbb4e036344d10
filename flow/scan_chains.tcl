source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

# The functional constraints name each flop's clock domain.
read_libraries slow_1p08V_125C
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set block [ord::get_db_block]

# BLOCK CHAINS
# A hardened block's chains come from its own description: scan input pin to scan output pin, clock
# and flops.
set block_chains {}
foreach {name lef} $block_views {
  set source [open [file join [file dirname $lef] ${name}_scan_chains.txt]]
  foreach line [split [read $source] \n] {
    if {[regexp {^chain \S+ scan_in (\S+) scan_out (\S+) clock (\S+) length (\d+)$} $line -> in out clock length]} {
      set key [list $name $in]
      dict set block_chains $key [dict create out $out clock $clock length $length flops {}]
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      dict with block_chains $key { lappend flops $line }
    }
  }
  close $source
}

# TRACING
# Repair and hold buffers, inverters and delay cells pass the chain on. The description has no field
# for shifted data that arrives inverted, so an odd number of inverters between two stops is an error.
proc passes_on {master} {
  regexp {^sg13g2_(buf|dlygate|dlyb|inv)} $master
}

# Every scan load reached from a net through passing cells, with the number of inverters on the way:
# {flop ITERM N}, {block ITERM N} or {port BTERM N}.
proc scan_loads {net {inverters 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm $inverters]
      }
    } elseif {$pin eq "SCD" && [string match sg13g2_sdf* [$master getName]]} {
      lappend found [list flop $iterm $inverters]
    } elseif {[passes_on [$master getName]]} {
      set count [expr {$inverters + [string match sg13g2_inv* [$master getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $count]
        }
      }
    }
  }
  return $found
}

proc pin_clock {name} {
  set clocks [lmap clock [get_property [get_pins $name] clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    error "scan_chains: $name has clocks {$clocks}, where one is needed"
  }
  return $clocks
}

proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan_chains: chain from [$bterm getName] ends on an unconnected pin"
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_chains: [llength $loads] scan loads on net [$net getName] of the chain from [$bterm getName]"
    }
    lassign [lindex $loads 0] kind object inverters
    if {$inverters % 2} {
      error "scan_chains: the chain from [$bterm getName] inverts on net [$net getName]"
    }
    if {$kind eq "port"} {
      break
    }
    set inst [$object getInst]
    # The database escapes the brackets of flattened names, which the netlist and the timer do not.
    set name [regsub -all {\\([][])} [$inst getName] {\1}]
    if {$kind eq "flop"} {
      lappend flops $name
      lappend clocks [pin_clock $name/CLK]
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set key [list [[$inst getMaster] getName] [[$object getMTerm] getName]]
    if {![dict exists $::block_chains $key]} {
      error "scan_chains: no chain of [lindex $key 0] starts at its pin [lindex $key 1]"
    }
    set chain [dict get $::block_chains $key]
    foreach flop [dict get $chain flops] {
      lappend flops $name/$flop
    }
    lappend clocks [pin_clock $name/[dict get $chain clock]]
    set net [[$inst findITerm [dict get $chain out]] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "scan_chains: chain from [$bterm getName] runs on clocks {$clocks}"
  }
  list [$bterm getName] [$object getName] $clocks $flops
}

# DESCRIPTION
# Scan inputs in port order, the bus bits from 0 up.
proc port_key {name} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
  list $base [expr {$bit eq "" ? 0 : $bit}]
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
    lappend inputs [list {*}[port_key [$bterm getName]] $bterm]
  }
}
set inputs [lsort -integer -index 1 $inputs]
set inputs [lsort -index 0 $inputs]
if {![llength $inputs]} {
  error "scan_chains: $level has no scan input"
}

set lines [list "# $level scan chains from $build/final.odb: a header line per chain, then its flops from scan input to scan output"]
set number 0
foreach item $inputs {
  lassign [trace_chain [lindex $item 2]] in out clock flops
  lappend lines "" "chain $number scan_in $in scan_out $out clock $clock length [llength $flops]"
  lappend lines {*}$flops
  incr number
}
set file [open $build/${level}_scan_chains.txt w]
puts $file [join $lines \n]
close $file
puts "scan_chains: $number chains written to $build/${level}_scan_chains.txt"
