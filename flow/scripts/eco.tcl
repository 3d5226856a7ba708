# Timing ECO on the routed database

source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/scripts/platform.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/5_route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the extracted wires
read_spef $build/5_route.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set report [open $reports/eco.txt w]
puts $report "before: setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Note every cell and the pins of every net
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# Slack of one endpoint pin at each corner
proc endpoint_slack {pin kind} {
  sta::time_sta_ui [$pin slack $kind]
}

# Put back a buffer at each port that lost its own
# Timing repair can fold a port buffer into the logic behind it.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 0} {
    continue
  }
  if {[$port getIoType] eq "INPUT"} {
    set own [expr {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]}]
  } else {
    set own 0
    foreach term $terms {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set own 1
      }
    }
  }
  if {!$own} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco_port_buffer -buffer_name eco_port -net_name eco_port
    puts $report "port: buffer put back at [$port getName]"
    incr port_buffers
  }
}
puts "eco: $port_buffers port buffers put back"

# Balance the capture branch on the extracted wires
# The routed branch runs faster than its estimate after the tree. A delay
# buffer at its root moves every capture flop later by about 23 ps at SS
# and 15 ps of FF hold, and swapping one chain buffer to SLVT moves them
# back by about 5 ps, which gives the fine step. A move is kept while it
# raises the lesser of the setup slack and twice the hold slack.
if {[info exists capture_pattern] && [$block findInst capture_root] ne "NULL"} {
  set capture_pins {}
  foreach inst [$block getInsts] {
    if {[string match $capture_pattern [$inst getName]]} {
      lappend capture_pins [get_pins [$inst getName]/D]
    }
  }
  proc capture_balance {pins} {
    set setup 1e30
    set hold 1e30
    foreach pin $pins {
      set setup [expr {min($setup, [endpoint_slack $pin max])}]
      set hold [expr {min($hold, [endpoint_slack $pin min])}]
    }
    list $setup $hold [expr {min($setup, 2.0 * $hold)}]
  }

  # Add or take out one delay buffer in front of the branch root
  set root_box [[$block findInst capture_root] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]
  proc add_delay {} {
    set buffer [insert_buffer -buffer_cell $::capture_delay_buffer -load_pins [get_pins capture_root/A] \
      -location $::location -buffer_name capture_eco_delay -net_name capture_eco_delay]
    $::block findInst [get_name $buffer]
  }
  proc remove_delay {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set root_input [[$::block findInst capture_root] findITerm A]
    $root_input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $root_input connect $input_net
  }

  # Step by whole buffers, then by SLVT swaps along the chain
  set balance [capture_balance $capture_pins]
  puts $report [format "capture flops: setup %.1f ps, hold %.1f ps" {*}[lrange $balance 0 1]]
  set added 0
  while {$added < $capture_delays_most} {
    set buffer [add_delay]
    set next [capture_balance $capture_pins]
    if {[lindex $next 2] <= [lindex $balance 2]} {
      remove_delay $buffer
      break
    }
    set balance $next
    incr added
  }
  # Swap chain buffers to SLVT one at a time while that helps, and if the
  # first swap does not, add one more buffer and swap back from there
  proc swap_chain {pins start} {
    set swaps {}
    set best $start
    foreach inst [$::block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match capture_*delay* [$inst getName]] || [string match HB* $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set trial [capture_balance $pins]
      if {[lindex $trial 2] <= [lindex $best 2]} {
        $inst swapMaster [[ord::get_db] findMaster $name]
        break
      }
      lappend swaps $inst
      set best $trial
    }
    list $swaps $best
  }
  lassign [swap_chain $capture_pins $balance] swaps balance
  if {[llength $swaps] == 0} {
    set buffer [add_delay]
    set before $balance
    set balance [capture_balance $capture_pins]
    lassign [swap_chain $capture_pins $balance] swaps next
    if {[lindex $next 2] > [lindex $before 2]} {
      incr added
      set balance $next
    } else {
      foreach inst $swaps {
        regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} name
        $inst swapMaster [[ord::get_db] findMaster $name]
      }
      set swaps {}
      remove_delay $buffer
      set balance $before
    }
  }
  set balance [capture_balance $capture_pins]
  puts $report [format "capture flops: %d delay buffers added, %d swapped to SLVT, setup %.1f ps, hold %.1f ps" \
    $added [llength $swaps] {*}[lrange $balance 0 1]]
  puts "eco: capture branch $added delay buffers later, [llength $swaps] swapped to SLVT"
}

# Swap the cells of the setup misses to SLVT
# An SLVT cell has the footprint and pins of its LVT twin, so the swap
# needs no new wires. Paths that meet setup but keep less than the
# level's setup margin get their logic cells swapped too, never their
# buffers, which hold repair put there for the early corner.
set swap_margin [expr {[info exists eco_swap_margin] ? $eco_swap_margin : 0}]
set swapped 0
for {set round 0} {$round < $eco_swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $swap_margin -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set before_swaps $swapped
  foreach path $paths {
    set missed [expr {[get_property $path slack] < 0}]
    foreach point [get_property $path points] {
      set inst [$block findInst [get_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {!$missed && [regexp {^(BUF|HB)} $master]} {
        continue
      }
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""
          || [get_property [lindex [get_lib_cells */$twin] 0] dont_use]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr swapped
    }
  }
  if {$swapped == $before_swaps} {
    break
  }
}
puts $report "setup: $swapped cells swapped to SLVT, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
puts "eco: $swapped cells swapped to SLVT"

# Take hold buffers off the setup misses where hold has room
# Hold repair after the tree pads input paths for the fast corner on
# estimated wires. Where a setup miss passes a hold buffer whose every
# endpoint keeps its margin without it, the buffer comes out.
set unpadded 0
for {set round 0} {$round < $eco_unpad_rounds} {incr round} {
  # Collect the hold buffers on the misses, then take them out one by one
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_name [get_cells -of_objects [get_property $point pin]]]
      if {[string match hold* $name] && $name ni $candidates} {
        lappend candidates $name
        break
      }
    }
  }
  set removed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    set room 1e30
    foreach end [get_fanout -from [get_pins $name/Y] -endpoints_only] {
      set room [expr {min($room, [endpoint_slack $end min])}]
    }
    if {$room < $eco_unpad_room} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
    odb::dbInst_destroy $inst
    foreach term $loads {
      $term disconnect
      $term connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  incr unpadded $removed
  if {$removed == 0} {
    break
  }
}
puts $report "setup: $unpadded hold buffers taken out, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
puts "eco: $unpadded hold buffers taken out"

# Pad the hold misses that have setup to spare
# One buffer in front of the endpoint adds about 10 ps at FF and 22 ps at
# SS, so it goes in only where setup keeps its margin after it.
set padded 0
set skipped {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  for {set count 0} {$count < $eco_pad_most} {incr count} {
    if {[endpoint_slack $pin min] >= $eco_hold_margin} {
      break
    }
    if {[endpoint_slack $pin max] < $eco_pad_setup} {
      lappend skipped $name
      break
    }
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_pad_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold -net_name eco_hold
    incr padded
  }
}
puts $report "hold: $padded buffers inserted, [llength [lsort -unique $skipped]] misses left for want of setup slack"
foreach name [lsort -unique $skipped] {
  puts $report "  no setup slack to pad: $name"
}
puts "eco: $padded hold buffers inserted"

# Legalize the new cells alone
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the nets whose pins changed
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/route_drc_eco.rpt -verbose 1

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Rename the inner nets that carry a port's name
# Repair can leave a port's old net inside the block under the port's
# name, and a netlist written from the DEF would join the two.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set name "[string map {[ _ ] _} [$net getName]]inner"
    $net rename $name
    puts $report "net: renamed the inner net [$port getName] to $name"
  }
}

# Save the layout
write_db $build/6_final.odb
write_def $build/final.def
puts $report "after: $touched nets routed again, timed by the final report"
close $report
puts "eco: wrote $build/6_final.odb and $build/final.def"
