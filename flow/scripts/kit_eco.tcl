# Kit update ECO

source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/eco_settings.tcl
source flow/scripts/platform.tcl
set build $::env(BUILD_DIR)
set frozen $::env(FROZEN_DIR)
set kit $::env(KIT_DIR)
set reports $build/reports
file mkdir $reports

# Bar the banned cells
source $kit/banned_cells.tcl
set banned_lib_cells [get_lib_cells -quiet $banned_cells]
if {[llength $banned_lib_cells] > 0} {
  set_dont_use $banned_lib_cells
}
puts "kit_eco: [llength $banned_cells] banned cells, [llength $banned_lib_cells] of them in the loaded libraries"

read_db $frozen/6_final.odb
set ::clock_tree_built 1
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time the frozen wires on the updated rules
foreach corner $corners {
  read_spef -corner [dict get $corner_names $corner] $build/frozen.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Summarize timing and limits by corner
proc timing_line {} {
  set text "setup SS [format %.1f [worst_slack -max -corner slow]] ps"
  append text ", hold FF [format %.1f [worst_slack -min -corner fast]] ps"
  append text ", hold SS [format %.1f [worst_slack -min -corner slow]] ps"
  with_output_to_variable tns { report_tns -digits 1 }
  append text ", [string trim $tns] ps"
  append text ", [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
  append text ", [sta::max_fanout_violation_count] fanout violations"
  return $text
}
set report [open $reports/kit_eco.txt w]
puts $report "frozen: [timing_line]"
puts "kit_eco: frozen layout on the updated rules: [timing_line]"

# Note every standard cell and the pins of every net
proc is_physical {master} {
  expr {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]}
}
set start {}
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# Replace the banned cells by their LVT twins
# The LVT twin has the footprint and pins of the SLVT cell, so the swap
# keeps the cell in place and needs no new wires.
proc is_banned {name} {
  foreach pattern $::banned_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set replaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_banned $master]} {
    continue
  }
  set twin [regsub [lindex $eco_slow_twin 0] $master [lindex $eco_slow_twin 1]]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin eq $master || $twin_master eq "NULL" || [is_banned $twin] || [get_lib_cells -quiet */$twin] eq ""} {
    puts "kit_eco: ERROR no allowed twin for [$inst getName] ($master)"
    exit 1
  }
  $inst swapMaster $twin_master
  lappend replaced [$inst getName]
  puts $report "banned: [$inst getName] $master -> $twin"
}
puts $report "banned: [llength $replaced] cells replaced, [timing_line]"
puts "kit_eco: [llength $replaced] banned cells replaced by their twins"

# Repair slew, capacitance and fanout
remove_fillers
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  puts $report "limits: [timing_line]"
}

# Read the worst slack of one endpoint pin over the corners
proc endpoint_slack {pin kind} {
  sta::time_sta_ui [$pin slack $kind]
}

# Swap a cell to its twin in the other Vt, where that twin is allowed
proc swap_vt {inst from to} {
  set master [[$inst getMaster] getName]
  set twin [regsub $from $master $to]
  if {$twin eq $master || [is_banned $twin] || [get_lib_cells -quiet */$twin] eq ""} {
    return 0
  }
  foreach cell [get_lib_cells */$twin] {
    if {[get_property $cell dont_use]} {
      return 0
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  return 1
}

# Balance the capture branch on the new wires
# The regionizer capture flops hang on a branch of their own behind a
# chain of delay buffers. Swapping one chain buffer between LVT and SLVT
# moves all of them by about 3 ps, so the branch is stepped one swap at a
# time while that raises the lesser of their setup slack and twice their
# hold slack.
set branch_swaps 0
if {[info exists capture_pattern] && [$block findInst capture_root] ne "NULL"} {
  set capture_pins {}
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match $capture_pattern [$inst getName]]} {
      lappend capture_pins [get_pins [$inst getName]/D]
    } elseif {[string match capture_*delay* [$inst getName]]} {
      lappend chain $inst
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
  set balance [capture_balance $capture_pins]
  puts $report [format "capture flops: setup %.1f ps, hold %.1f ps" {*}[lrange $balance 0 1]]

  # Step later by SLVT to LVT swaps, else earlier by the reverse
  foreach {from to} [list {*}$eco_slow_twin {*}$eco_fast_twin] {
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {![swap_vt $inst $from $to]} {
        continue
      }
      set trial [capture_balance $capture_pins]
      if {[lindex $trial 2] <= [lindex $balance 2]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      set balance $trial
      incr branch_swaps
      puts $report "capture branch: [$inst getName] $master -> [[$inst getMaster] getName]"
    }
    if {$branch_swaps > 0} {
      break
    }
  }
  puts $report [format "capture flops: %d chain buffers swapped, setup %.1f ps, hold %.1f ps, %s" \
    $branch_swaps {*}[lrange $balance 0 1] [timing_line]]
  puts "kit_eco: capture branch stepped by $branch_swaps swaps"
}

# Swap cells of the setup misses to SLVT, one at a time
# An SLVT twin has the footprint and pins of the LVT cell, so the swap
# needs no new wires. The cells of a failing path are taken by their own
# delay, largest first, until its endpoint meets the margin, and a swap
# that would take hold below its floor is undone.
set hold_floor [expr {min([worst_slack -min], $eco_hold_margin)}]
set swapped 0
for {set round 0} {$round < $eco_swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 10000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set before_round $swapped
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[endpoint_slack $endpoint max] >= $eco_setup_margin} {
      continue
    }
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [sta::time_sta_ui [get_property $point arrival]]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL"} {
          lappend stages [list $inst [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {[endpoint_slack $endpoint max] >= $eco_setup_margin} {
        break
      }
      set inst [lindex $stage 0]
      set master [[$inst getMaster] getName]
      if {![swap_vt $inst {*}$eco_fast_twin]} {
        continue
      }
      if {[worst_slack -min] < $hold_floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      incr swapped
    }
  }
  if {$swapped == $before_round} {
    break
  }
}
puts $report "setup, swaps: $swapped cells swapped to SLVT, [timing_line]"
puts "kit_eco: $swapped cells swapped to SLVT"

# Size and then buffer where swaps fell short
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap -skip_remap -skip_last_gasp -skip_cell_moves -max_passes $eco_setup_passes
  puts $report "setup, sizing: [timing_line]"
}
if {[worst_slack -max] < 0 && $eco_setup_buffering} {
  repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap -skip_remap -skip_last_gasp \
    -skip_cell_moves -max_passes $eco_setup_passes
  puts $report "setup, buffering: [timing_line]"
}

# Pad the hold misses that have setup to spare
# Hold repair would also pad every endpoint that meets hold narrowly, so
# only the misses get a buffer in front of their endpoint, and only while
# setup keeps its margin.
set padded 0
set unpadded {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    lappend unpadded $name
    continue
  }
  for {set count 0} {$count < $eco_pad_most} {incr count} {
    if {[endpoint_slack $pin min] >= $eco_hold_margin} {
      break
    }
    if {[endpoint_slack $pin max] < $eco_pad_setup} {
      lappend unpadded $name
      break
    }
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    insert_buffer -buffer_cell $eco_pad_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name kit_eco_hold -net_name kit_eco_hold
    incr padded
  }
}
puts $report "hold: $padded buffers inserted, [timing_line]"
foreach name [lsort -unique $unpadded] {
  puts $report "hold: no setup slack or no cell to pad at $name"
}
puts "kit_eco: $padded hold buffers inserted"

# Legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] &&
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

# Count the changed cells
# A cell swapped to its twin keeps its pins, so only cells that changed
# their pin shapes or their place need new wires.
set added 0
set resized 0
set moved 0
set altered 0
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  if {![dict exists $start $name]} {
    incr added
    lappend rewired $inst
    continue
  }
  lassign [dict get $start $name] old_master location orient
  set is_moved [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
  set is_resized [expr {$old_master ne $master && $name ni $replaced}]
  if {$is_resized} {
    incr resized
    puts $report "resized: $name $old_master -> $master"
  }
  if {$is_moved} {
    incr moved
    puts $report "moved: $name"
  }
  if {$is_resized || $is_moved} {
    incr altered
  }
  lassign $eco_slow_twin from to
  if {$is_moved || [regsub $from $old_master $to] ne [regsub $from $master $to]} {
    lappend rewired $inst
  }
}
set removed 0
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts $report "removed: $name"
  }
}
set changed [expr {$added + $removed + $altered}]
set share [expr {100.0 * $changed / [dict size $start]}]
puts $report [format "changed: %d added, %d removed, %d resized, %d moved, %d in all of %d standard cells (%.2f%%)" \
  $added $removed $resized $moved $changed [dict size $start] $share]
puts $report "changed: [llength $replaced] banned cells replaced besides"
puts [format "kit_eco: %d of %d standard cells changed (%.2f%%) besides %d banned cells replaced" \
  $changed [dict size $start] $share [llength $replaced]]

# Route the nets whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $rewired {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Count the nets left without wires
# The router also finishes nets whose wires timing repair cut back in
# moves that it took back, and this count leaves those out.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts $report "routing: [dict size $touched] nets with changed pins, $unwired nets without wires routed again"
puts "kit_eco: $unwired nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_kit_eco.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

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
puts $report "after: timed by the final report on the extracted layout"
close $report
puts "kit_eco: wrote $build/6_final.odb and $build/final.def"
