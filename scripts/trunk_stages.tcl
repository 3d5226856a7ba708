# Stage by stage arrival of the top's engine trunk on the routed layout
#
# Reads the final database and its extracted wires at one corner, the way
# sign-off times a corner, and writes each trunk buffer's input and output
# arrival and slew, each trunk net's routed length and each engine clock
# pin's arrival to reports/trunk_stages.txt. It reports and changes
# nothing in the layout.

source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/scripts/platform.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
foreach file [list $build/6_final.odb $build/6_final.spef] {
  if {![file exists $file]} {
    puts "trunk: FAIL no $file"
    exit 1
  }
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set cells {}
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  puts "trunk: FAIL no trunk cells in $build/6_final.odb"
  exit 1
}
set cells [lsort -command {apply {{a b} {
  expr {[get_property [get_pins [$a getName]/A] arrival_max_rise] < [get_property [get_pins [$b getName]/A] arrival_max_rise] ? -1 : 1}
}}} $cells]

set report [open $reports/trunk_stages.txt w]
puts $report "trunk stages at $::env(CORNERS), late and early with the constraints' derates, in ps"
puts $report [format "%-22s %-22s %16s %4s %8s %8s %6s" cell master "location (um)" pin late early slew]
foreach inst $cells {
  lassign [$inst getLocation] x y
  foreach pin {A Y} {
    set object [get_pins [$inst getName]/$pin]
    puts $report [format "%-22s %-22s %7.1f,%7.1f %4s %8.1f %8.1f %6.1f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin [get_property $object arrival_max_rise] \
      [get_property $object arrival_min_rise] [get_property $object slew_max_rise]]
  }
}
puts $report ""
puts $report [format "%-34s %12s" net "length (um)"]
foreach inst $cells {
  set net [[$inst findITerm Y] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "trunk: FAIL net [$net getName] has no routed wire"
    exit 1
  }
  puts $report [format "%-34s %12.1f" [$net getName] [expr {double([$wire getLength]) / $dbu}]]
}
puts $report ""
puts $report [format "%-22s %8s %8s %6s" "engine pin" late early slew]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set object [get_pins [$inst getName]/clk]
    puts $report [format "%-22s %8.1f %8.1f %6.1f" [get_full_name $object] [get_property $object arrival_max_rise] \
      [get_property $object arrival_min_rise] [get_property $object slew_max_rise]]
  }
}
close $report
puts "trunk: wrote $reports/trunk_stages.txt"
