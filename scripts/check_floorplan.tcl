# Floorplan and scan check

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/placed.def"}]

# Targets of the specification by level
set targets {
  engine {
    aspect {1.5 1.7}
    utilization 0.62
    layers {M1 M6}
    chains 8
    orientations {R0 MX MY}
    pins {in_* west halo_* west out_* east cfg_* south clk south rst_n south scan_* south}
  }
  top {
    layers {M2 M7}
    chains 9
    channel 12.0
    orientations {R0 MX MY}
    pins {rgn* west vtx_* north out* east csr_* south clk south rst_n south scan_* south}
    clock_offset 0.05
  }
}
set target [dict get $targets $level]

# Synchronizer stages, which stay off the chains
set synchronizers {*_sync.stage1* *_sync.sync_out* *_sync.rst_out_n*}

set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts "floorplan: PASS $item: $detail"
  } else {
    puts "floorplan: FAIL $item: $detail"
    incr ::failures
  }
}

# Read the views and the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [concat [list $lef_dir/asap7_tech_1x_201209.lef \
                          $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                          $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                          $lef_dir/fakeram7_128x64.lef \
                          $lef_dir/fakeregfile_32x46.lef] $extra_lefs] {
  read_lef $lef
}
if {![file exists $def_file]} {
  puts "floorplan: FAIL no layout $def_file"
  exit 1
}
puts "floorplan: checking $def_file against the $level targets"
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set row_height 0.270

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline and utilization
set die_shape [exec grep -m1 "^DIEAREA" $def_file]
set corners [regexp -all {\(} $die_shape]
verdict [expr {$corners == 2}] "rectangular die" \
  [format "%.2f x %.2f um, %d points" $die_width $die_height $corners]
if {[llength $core_size] == 2} {
  lassign $core_size want_width want_height
  set want_width [expr {$want_width + 2 * $core_margin}]
  set want_height [expr {$want_height + 2 * $core_margin}]
  verdict [expr {abs($die_width - $want_width) < 0.001 && abs($die_height - $want_height) < 0.001}] "outline" \
    [format "%.3f x %.3f um, %.3f x %.3f um at freeze" $die_width $die_height $want_width $want_height]
} else {
  verdict 0 "outline" "no core_size in the settings since RTL freeze"
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] least most
  set aspect [expr {$die_width / $die_height}]
  verdict [expr {$aspect >= $least && $aspect <= $most}] "aspect" \
    [format "%.3f (settings %.2f, target %.1f to %.1f)" $aspect $::aspect $least $most]
}
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  verdict [expr {abs($utilization - $wanted) < 0.005}] "starting utilization" \
    [format "%.0f%% in the settings, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $wanted}]]
}
puts [format "floorplan: placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
  [expr {100 * $placed}] $cell_area $macro_area $core_width $core_height]

# Macro orientation
set allowed [dict get $target orientations]
set turned {}
foreach inst $macros {
  if {[lsearch -exact $allowed [$inst getOrient]] < 0} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {[llength $turned] == 0}] "macro orientation" \
  [expr {[llength $turned] ? [join [lrange $turned 0 3] ", "] : "[llength $macros] macros R0 or mirrored"}]

# Keep-outs
# A macro is kept clear by its own halo, a placement blockage, or rows
# that stop short of it by the halo of the settings.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [$row getBBox]
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set open {}
foreach inst $macros {
  if {[$inst getHalo] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set covered 0
  foreach other $blockages {
    if {[$other xMin] <= $x0 && [$other yMin] <= $y0 && [$other xMax] >= $x1 && [$other yMax] >= $y1} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  foreach row $row_boxes {
    if {[$row xMin] < $x1 && [$row xMax] > $x0 && [$row yMin] < $y1 && [$row yMax] > $y0} {
      lappend open [$inst getName]
      break
    }
  }
}
verdict [expr {$macro_halo > 0 && [llength $open] == 0}] "keep-outs" \
  [expr {[llength $open] ? "rows reach into $macro_halo um of [join [lrange $open 0 3] {, }]" : \
         "$macro_halo um clear around [llength $macros] macros"}]

# Engine macros: banks flush with their edge, stores at the west end
if {$level eq "engine"} {
  set tolerance [expr {round($row_height * $dbu)}]
  set lanes {}
  set misplaced {}
  set stores 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64"} {
      incr stores
      set west_end [expr {[$core xMin] + 0.25 * ([$core xMax] - [$core xMin])}]
      if {[$box xMax] > $west_end} {
        lappend misplaced "$name east of the west quarter"
      }
      continue
    }
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
      lappend misplaced "$name in no lane"
      continue
    }
    dict incr lanes $lane
    if {$lane < 4} {
      set gap [expr {[$core yMax] - [$box yMax]}]
      set edge north
    } else {
      set gap [expr {[$box yMin] - [$core yMin]}]
      set edge south
    }
    if {$gap < 0 || $gap > $tolerance} {
      lappend misplaced [format "%s %.3f um off the %s edge" $name [expr {$gap / $dbu}] $edge]
    }
  }
  set counts [lsort -unique [dict values $lanes]]
  verdict [expr {[dict size $lanes] == 8 && $counts eq "3" && $stores == 2 && [llength $misplaced] == 0}] \
    "macro placement" \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : \
           "2 stores at the west end, 3 banks in each of [dict size $lanes] lanes flush with their edge"}]
}

# Engines in two columns of three, in sector order
if {$level eq "top"} {
  set engines {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "puppi_engine" && [regexp {engine([0-9]+)} [$inst getName] -> sector]} {
      dict set engines $sector [$inst getBBox]
    }
  }
  set problems {}
  if {[lsort -integer [dict keys $engines]] ne {0 1 2 3 4 5}} {
    lappend problems "engines found: [lsort -integer [dict keys $engines]]"
  } else {
    # Sectors 0 to 2 run down the west column and 3 to 5 up the east column
    set slots {0 {0 0} 1 {0 1} 2 {0 2} 3 {1 2} 4 {1 1} 5 {1 0}}
    set column_x {}
    set row_y {}
    dict for {sector slot} $slots {
      lassign $slot column row
      set box [dict get $engines $sector]
      if {![dict exists $column_x $column]} {
        dict set column_x $column [list [$box xMin] [$box xMax]]
      } elseif {[lindex [dict get $column_x $column] 0] != [$box xMin]} {
        lappend problems "u_engine$sector out of its column"
      }
      if {![dict exists $row_y $row]} {
        dict set row_y $row [list [$box yMin] [$box yMax]]
      } elseif {[lindex [dict get $row_y $row] 0] != [$box yMin]} {
        lappend problems "u_engine$sector out of its row"
      }
    }
    set gaps [list [expr {([lindex [dict get $column_x 1] 0] - [lindex [dict get $column_x 0] 1]) / $dbu}]]
    foreach {upper lower} {0 1 1 2} {
      lappend gaps [expr {([lindex [dict get $row_y $upper] 0] - [lindex [dict get $row_y $lower] 1]) / $dbu}]
    }
    set limit [dict get $target channel]
    foreach gap $gaps {
      if {$gap < 0} {
        lappend problems [format "engines overlap by %.2f um" [expr {-$gap}]]
      } elseif {$gap > $limit + 0.001} {
        lappend problems [format "channel of %.2f um, limit %.1f um" $gap $limit]
      }
    }
    puts [format "floorplan: channels %.3f um between the columns, %.3f and %.3f um between the rows" {*}$gaps]
  }
  verdict [expr {[llength $problems] == 0}] "engine array" \
    [expr {[llength $problems] ? [join $problems ", "] : "2 x 3 in sector order, channels at most [dict get $target channel] um"}]
}

# Pin sides
proc pin_side {box die} {
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}
set rules [dict get $target pins]
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set sides [pin_side [$bterm getBBox] $die]
  incr checked
  if {$expected eq ""} {
    lappend wrong "$name has no side"
  } elseif {[lsearch -exact $sides $expected] < 0} {
    lappend wrong "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], wanted $expected"
  }
}
verdict [expr {[llength $wrong] == 0}] "pin sides" \
  [expr {[llength $wrong] ? "[llength $wrong] pins, [join [lrange $wrong 0 3] {, }]" : "$checked pins on their interface's edge"}]
if {[dict exists $target clock_offset]} {
  set box [[$block findBTerm clk] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  set limit [expr {[dict get $target clock_offset] * $die_width}]
  verdict [expr {$offset <= $limit}] "clock pin" [format "%.2f um from the middle of the south edge, limit %.2f um" $offset $limit]
}

# Routing layers in the settings
proc layer_number {name} {
  regexp {M([0-9]+)} $name -> number
  return $number
}
lassign [dict get $target layers] lowest highest
set high [layer_number $highest]
set low [layer_number $lowest]
set used {}
foreach range [list $signal_layers $clock_layers] {
  lappend used {*}[lmap layer [split $range -] {layer_number $layer}]
}
lappend used [layer_number $pin_layer_h] [layer_number $pin_layer_v]
set used [lsort -integer -unique $used]
verdict [expr {[lindex $used 0] >= $low && [lindex $used end] <= $high}] "layer settings" \
  "signals $signal_layers, clocks $clock_layers, pins $pin_layer_h and $pin_layer_v, target $lowest to $highest"

# Signal wires in the layout, if routed
set wires {}
set inside 0
set input [open $def_file]
while {[gets $input line] >= 0} {
  if {[string match "NETS *" $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  # Count segments only: a lone point with a via is the via's lower layer
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M[0-9]+)\s+\([^)]*\)\s+\(} $line] {
    dict incr wires [layer_number $layer]
  }
}
close $input
if {[dict size $wires] == 0} {
  puts "floorplan: no signal wires in the layout yet"
} else {
  set layers [lsort -integer [dict keys $wires]]
  verdict [expr {[lindex $layers 0] >= $low && [lindex $layers end] <= $high}] "routed layers" \
    "signal wires on M[lindex $layers 0] to M[lindex $layers end], target $lowest to $highest"
}

# Scan chains
# Follow buffers and inverters from a net to the scan inputs it feeds
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$master eq "puppi_engine" && [string match scan_in* $pin]} {
      lappend found [list block $inst $pin]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_sinks $next]
      }
    }
  }
  return $found
}

# Trace a clock or scan enable net back through buffers and gates to its port
proc source_port {net} {
  if {[info exists ::port_of($net)]} {
    return $::port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set input [[$inst findITerm A] getNet]
      } else {
        break
      }
      if {$input ne "NULL"} {
        set port [source_port $input]
      }
    }
  }
  set ::port_of($net) $port
  return $port
}

# Every flop but the synchronizers is a scan flop on scan_en
set scan_flops 0
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      lappend loose $name
    }
  } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    set listed 0
    foreach pattern $synchronizers {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend plain $name
    }
  }
}
verdict [expr {[llength $plain] == 0}] "scan flops" \
  [expr {[llength $plain] ? "[llength $plain] flops without scan, [join [lrange $plain 0 3] {, }]" : \
         "$scan_flops scan flops, every other flop a synchronizer stage"}]
verdict [expr {[llength $loose] == 0}] "scan enable" \
  [expr {[llength $loose] ? "[llength $loose] scan flops off scan_en, [join [lrange $loose 0 3] {, }]" : \
         "every scan flop on scan_en"}]

# Walk every chain from scan_in to scan_out
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set planned 0
dict for {clock members} $scan_domains {
  incr planned [llength $members]
}
verdict [expr {$chains == [dict get $target chains] && $planned == $chains}] "chain count" \
  "$chains chains, $planned in the settings, target [dict get $target chains]"
set on_chain 0
dict for {clock members} $scan_domains {
  foreach chain $members {
    set problem ""
    set length 0
    set blocks 0
    set clocks {}
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set visited [dict create]
    set last ""
    while {$problem eq ""} {
      if {$net eq "NULL"} {
        set problem "open"
        break
      }
      set found [scan_sinks $net]
      if {[llength $found] != 1} {
        set problem "[llength $found] scan sinks on net [$net getName]"
        break
      }
      lassign [lindex $found 0] kind item pin
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          set problem "leaves on $item"
        }
        break
      }
      if {$kind eq "block"} {
        if {$pin ne "scan_in\[$chain\]"} {
          set problem "enters [$item getName] on $pin"
          break
        }
        if {$length > 0} {
          set problem "enters [$item getName] after $length of the level's own flops"
          break
        }
        incr blocks
        set last [$item getName]
        dict set clocks [source_port [[$item findITerm clk] getNet]] 1
        set net [[$item findITerm "scan_out\[$chain\]"] getNet]
        continue
      }
      if {[dict exists $visited $item]} {
        set problem "loops at [$item getName]"
        break
      }
      dict set visited $item 1
      set last [$item getName]
      incr length
      dict set clocks [source_port [[$item findITerm CLK] getNet]] 1
      set net [[$item findITerm QN] getNet]
    }
    incr on_chain $length
    set clocks [dict keys $clocks]
    if {$problem eq "" && $last eq ""} {
      set problem "no flop between the ports"
    }
    foreach pattern $synchronizers {
      if {$problem eq "" && [string match $pattern $last]} {
        set problem "ends on the synchronizer stage $last"
      }
    }
    if {$problem eq "" && $clocks ne [list $clock]} {
      set problem "clocked by [join $clocks {, }], planned on $clock"
    }
    set inner [expr {$blocks ? ", $blocks engines" : ""}]
    verdict [expr {$problem eq ""}] "chain $chain" \
      [expr {$problem eq "" ? "$length flops$inner on $clock, ends on $last" : $problem}]
  }
}
verdict [expr {$on_chain == $scan_flops}] "chain coverage" "$on_chain of $scan_flops scan flops on a chain"

if {$failures > 0} {
  puts "floorplan: FAIL $failures checks of $level"
  exit 1
}
puts "floorplan: PASS every check of $level"
