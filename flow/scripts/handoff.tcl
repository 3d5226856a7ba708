# Hand-off views

source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/scripts/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/6_final.odb

# Write the abstract
# Every layer that the block uses is closed over its whole area, so the
# top routes only above M6 there.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef

  # Collect the supply straps by net and layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict lappend straps [$net getName],[[$box getTechLayer] getName] [list \
          [expr {([$box xMin] - [$die xMin]) / $dbu}] [expr {([$box yMin] - [$die yMin]) / $dbu}] \
          [expr {([$box xMax] - [$die xMin]) / $dbu}] [expr {([$box yMax] - [$die yMin]) / $dbu}]]
      }
    }
  }

  # Cut each supply pin stripe midway between the straps below it
  # A level above models the block as one current sink joined to the
  # middle of every pin shape, which would send the block's whole current
  # along the stripes to their middles. Written in pieces, each centred
  # on a via of the block's own grid, the same metal takes the current
  # where the block's straps take it. The pieces overlap by more than the
  # width of a strap above, so that every crossing lies inside one piece
  # and the grid above places its full via array there.
  set overlap 0.6
  set lines {}
  set pin ""
  set pieces 0
  set file [open $build/$design.lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set term [$block findBTerm $name]
      set pin ""
      if {$term ne "NULL" && [[$term getNet] getSigType] in {POWER GROUND}} {
        set pin $name
      }
    }
    if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    regexp {^\s*LAYER (\S+)} $line -> layer
    if {$pin eq "" || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lappend lines $line
      continue
    }
    set below [[[$tech findLayer $layer] getLowerLayer] getLowerLayer]
    set across [expr {$x2 - $x1 > $y2 - $y1}]
    set low [expr {$across ? $x1 : $y1}]
    set high [expr {$across ? $x2 : $y2}]
    set centres {}
    foreach strap [expr {[dict exists $straps $pin,[$below getName]] ? [dict get $straps $pin,[$below getName]] : {}}] {
      lassign $strap sx1 sy1 sx2 sy2
      if {$across && $sx2 - $sx1 < $sy2 - $sy1 && $sy1 <= $y1 && $sy2 >= $y2} {
        lappend centres [expr {($sx1 + $sx2) / 2}]
      } elseif {!$across && $sy2 - $sy1 < $sx2 - $sx1 && $sx1 <= $x1 && $sx2 >= $x2} {
        lappend centres [expr {($sy1 + $sy2) / 2}]
      }
    }
    set centres [lsort -real -unique [lmap centre $centres { expr {$centre > $low && $centre < $high ? $centre : [continue]} }]]
    set ends [list $low]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend ends [format %.3f [expr {($left + $right) / 2}]]
    }
    lappend ends $high
    foreach start [lrange $ends 0 end-1] end [lrange $ends 1 end] {
      set start [format %.3f [expr {max($low, $start - $overlap)}]]
      set end [format %.3f [expr {min($high, $end + $overlap)}]]
      if {$across} {
        lappend lines [format "%sRECT  %s %s %s %s ;" $indent $start $y1 $end $y2]
      } else {
        lappend lines [format "%sRECT  %s %s %s %s ;" $indent $x1 $start $x2 $end]
      }
      incr pieces
    }
  }
  close $file
  set file [open $build/$design.lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "handoff: wrote $build/$design.lef with its supply pins in $pieces pieces"
  exit
}

# Write the netlist without fill and taps
if {$::env(VIEW) eq "netlist"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $build/$design.v
  puts "handoff: wrote $build/$design.v"
  exit
}

# Time this session's one corner on the extracted wires
set ::clock_tree_built 1
source $platform/setRC.tcl
set corner $::env(CORNERS)
file copy -force $build/6_final.spef $build/${design}_$corner.spef
read_spef $build/${design}_$corner.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "handoff: wrote $build/${design}_$corner.spef"

# Write the constraints as the built tree leaves them
if {$corner eq "TT"} {
  write_sdc $build/$design.sdc
  puts "handoff: wrote $build/$design.sdc"
}

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
puts "handoff: wrote $build/${design}_$corner.lib"
