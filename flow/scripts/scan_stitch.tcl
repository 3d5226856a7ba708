# Scan chain stitch by location

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set upstream [$input getNet]
    if {$upstream eq "NULL"} {
      return ""
    }
    return [clock_port $upstream]
  }
  return ""
}

# Return the net on a pin, making one if the pin is open
# Remove the cells that only fed a net left without loads
# Synthesis drives a tied scan output through a tie cell and a buffer, and
# a buffer left on the port's old net would write a second driver of the
# port into the netlist.
proc remove_undriven_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_undriven_load $input
  }
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Tell whether a net is driven from a tie cell, through buffers
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {[regexp {^(BUF|HB)} $master]} {
      return [tie_driven [[$inst findITerm A] getNet]]
    }
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# Cut each clock's flops into strips, one a chain
# A chain runs north up the west half of its strip and back south down
# the east half, so that both of its ports sit on the south edge. Where
# the netlist already threads a chain through blocks (the engines at the
# top), this segment goes after them, so that stitching rewires only the
# net into the scan output and every block keeps its RTL scan input.
set chain_lengths {}
dict for {port chains} $scan_domains {
  set members [lsort -integer -index 0 [dict get $flops $port]]
  set count [llength $chains]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set strip [lrange $members $first $last]
    set middle [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
    set chain [lindex $chains $index]

    # Start from the net into the scan output, or from the scan input
    # where a tie cell drives the output
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set threaded [expr {$out_net ne "NULL" && [tie_driven $out_net] == 0}]
    if {$threaded} {
      set previous $out_net
    } else {
      set previous [$in_port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $previous
      }
    }

    foreach entry [concat $up $down] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [pin_net [$inst findITerm QN]]
    }

    # Hand the segment on to the scan output
    $out_port disconnect
    $out_port connect $previous
    if {!$threaded} {
      remove_undriven_load $out_net
    }
    lappend chain_lengths $chain [llength $strip]
  }
}
puts "scan: chain lengths $chain_lengths"
