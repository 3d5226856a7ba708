# Changed instances of an ECO

# OpenROAD cannot read the place-and-route tool's databases, so each
# level is compared on the DEF that its last stage writes beside them.
set frozen_def $::env(ECO_FROZEN_DEF)
set changed_def $::env(ECO_CHANGED_DEF)
set banned_file [expr {[info exists ::env(ECO_BANNED)] ? $::env(ECO_BANNED) : "build/kit/banned_cells.tcl"}]
set limit_pct 8.0
set failures 0

proc verdict {pass text {names {}}} {
  if {[llength $names] > 0} {
    append text ": [join [lrange $names 0 9] { }]"
    if {[llength $names] > 10} {
      append text " and [expr {[llength $names] - 10}] more"
    }
  }
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Refuse a DEF older than its database
foreach def [list $frozen_def $changed_def] {
  if {![file exists $def]} {
    verdict 0 "input: $def is missing"
    exit 1
  }
  set odb [file join [file dirname $def] 6_final.odb]
  if {[file exists $odb] && [file mtime $odb] > [file mtime $def]} {
    verdict 0 "input: $def is older than $odb"
    exit 1
  }
}
source $banned_file

# Read both levels into databases of their own
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_128x64.lef \
            $platform/lef/fakeregfile_32x46.lef]
if {[info exists ::env(ECO_LEFS)]} {
  lappend lefs {*}$::env(ECO_LEFS)
}
proc read_level {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::lefs {
    odb::read_lef $db $lef
  }
  if {[catch {odb::read_def [$db getTech] $def} chip] || $chip eq "NULL"} {
    verdict 0 "input: cannot read $def"
    exit 1
  }
  return [$chip getBlock]
}
puts "eco: reading $frozen_def"
set frozen [read_level $frozen_def]
puts "eco: reading $changed_def"
set changed [read_level $changed_def]

# Sort the instances of a level
# Fill, tap and decap cells are physical only and stay out of every count.
proc instances {block} {
  set cells {}
  set macros {}
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set place [list $name {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] $place
    } elseif {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
      incr physical
    } else {
      dict set cells [$inst getName] $place
    }
  }
  return [list $cells $macros $physical]
}
lassign [instances $frozen] frozen_cells frozen_macros frozen_physical
lassign [instances $changed] changed_cells changed_macros changed_physical
set base [dict size $frozen_cells]
puts "eco: frozen level [$frozen getName] has $base standard cells and [dict size $frozen_macros] macros"
puts "eco: fill, tap and decap cells are left out of every count ($frozen_physical frozen, $changed_physical ECO)"

# Function of a cell from its name
# The kit names cells by function, drive and threshold voltage
# (SDFHx1_ASAP7_75t_SL), and its hold buffers are buffers.
proc function {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} stem
  regsub {x[0-9p]+[A-Za-z]*$} $stem {} stem
  regsub {^HB[0-9]+$} $stem BUF stem
  return $stem
}

# Count added, removed, resized, moved and replaced cells
set removed {}
set resized {}
set moved {}
set replaced {}
dict for {name place} $frozen_cells {
  if {![dict exists $changed_cells $name]} {
    lappend removed $name
    continue
  }
  set now [dict get $changed_cells $name]
  set before_master [lindex $place 0]
  set now_master [lindex $now 0]
  if {$before_master ne $now_master} {
    if {$before_master in $banned_cells && $now_master ni $banned_cells
        && [function $before_master] eq [function $now_master]} {
      lappend replaced $name
    } else {
      lappend resized $name
    }
  } elseif {[lrange $place 1 end] ne [lrange $now 1 end]} {
    lappend moved $name
  }
}
set added {}
foreach name [dict keys $changed_cells] {
  if {![dict exists $frozen_cells $name]} {
    lappend added $name
  }
}
puts "eco: added [llength $added]"
puts "eco: removed [llength $removed]"
puts "eco: resized [llength $resized] (banned-cell replacements apart)"
puts "eco: moved [llength $moved] (same cell, new place or orientation)"
puts "eco: banned cells replaced [llength $replaced]"

# Judge the share of changed cells
set changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set share [expr {$base > 0 ? 100.0 * $changes / $base : 100.0}]
verdict [expr {$base > 0 && $share <= $limit_pct}] \
  [format "share %.2f%% (%d of %d standard cells, limit %.0f%%)" $share $changes $base $limit_pct]

# Judge the cells left
set left {}
dict for {name place} $changed_cells {
  if {[lindex $place 0] in $banned_cells} {
    lappend left "$name ([lindex $place 0])"
  }
}
verdict [expr {[llength $left] == 0}] "banned cells left [llength $left]" $left

# Judge the macros and, at the top, the engines
set changed_list {}
dict for {name place} $frozen_macros {
  if {![dict exists $changed_macros $name] || [dict get $changed_macros $name] ne $place} {
    lappend changed_list $name
  }
}
foreach name [dict keys $changed_macros] {
  if {![dict exists $frozen_macros $name]} {
    lappend changed_list $name
  }
}
verdict [expr {[llength $changed_list] == 0}] \
  "macros moved, changed, added or removed [llength $changed_list] of [dict size $frozen_macros]" $changed_list

# Judge the pin shapes
proc pin_shapes {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return $pins
}
set frozen_pins [pin_shapes $frozen]
set changed_pins [pin_shapes $changed]
set pin_list {}
dict for {name shapes} $frozen_pins {
  if {![dict exists $changed_pins $name] || [dict get $changed_pins $name] ne $shapes} {
    lappend pin_list $name
  }
}
foreach name [dict keys $changed_pins] {
  if {![dict exists $frozen_pins $name]} {
    lappend pin_list $name
  }
}
verdict [expr {[llength $pin_list] == 0}] \
  "pins moved, changed, added or removed [llength $pin_list] of [dict size $frozen_pins]" $pin_list

# Judge the die and core outlines
proc outline {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
foreach area {DieArea CoreArea} label {die core} {
  set before [outline [$frozen get$area]]
  set now [outline [$changed get$area]]
  verdict [expr {$before eq $now}] "$label outline ($before, ECO $now)"
}

if {$failures > 0} {
  puts "FAIL eco changes of [$frozen getName] ($failures failed)"
  exit 1
}
puts "PASS eco changes of [$frozen getName]"
