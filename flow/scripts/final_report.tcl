# Final report and flow checks

source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/scripts/platform.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/6_final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set block [ord::get_db_block]

# Read the extracted wires
# ASAP7 has one set of extraction rules, so both corners share it.
read_spef $build/6_final.spef

# Read the constraints on the extracted wires, as sign-off does
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time both corners
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {fanout input_pin} > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/final_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/final_hold_slow.txt
report_checks -path_delay max -format end -slack_max 0 -group_path_count 10000 > $reports/final_setup_failing.txt
report_checks -path_delay min -format end -slack_max 0 -group_path_count 10000 > $reports/final_hold_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
check_setup -verbose -unconstrained_endpoints > $reports/final_unconstrained.txt
source flow/scripts/clock_report.tcl
report_clocks final $reports/final_clock.txt

# Gather the figures
with_output_to_variable text { report_worst_slack -max -digits 2 }
set setup_slack [lindex $text end]
with_output_to_variable text { report_worst_slack -min -digits 2 }
set hold_slack [lindex $text end]
with_output_to_variable text { report_tns -digits 2 }
set tns [lindex $text end]
set figures {}
dict set figures setup_wns_ps [format %.1f $setup_slack]
dict set figures setup_tns_ps [format %.1f $tns]
dict set figures hold_wns_ps [format %.1f $hold_slack]

# Count unconstrained endpoints
set unconstrained 0
set file [open $reports/final_unconstrained.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+\S+} $line] && ![regexp {[Ww]arning|unconstrained} $line]} {
    incr unconstrained
  }
}
close $file
dict set figures unconstrained_endpoints $unconstrained

# Check the macros lie inside the core and apart
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "final: macro [$inst getName] is unplaced or outside the core"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "final: macros [$inst getName] and [$other getName] overlap"
      incr illegal
    }
  }
  lappend macros $inst
}
dict set figures illegal_macros $illegal

# Check every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
    }
  }
}
dict set figures unconnected_supply_pins $open_supplies

# Check every signal net with two or more pins has wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
dict set figures unrouted_nets $unrouted

# Count the router's violations
set violations 0
set file [open $reports/route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
dict set figures router_violations $violations

# Measure the cell and macro area over the core
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict set figures area_um2 [format %.0f $area]
dict set figures utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]

# Read the accepted misses
# A reason is free text, so only the first word of a line is taken.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $file
}
proc listed {key} {
  foreach pattern $::pending {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

# Judge the figures
set failures {}
foreach {figure key} {
  unconstrained_endpoints constrained
  illegal_macros macros
  unconnected_supply_pins grid
  unrouted_nets routing:opens
  router_violations routing:router_violations
} {
  if {[dict get $figures $figure] > 0 && ![listed $design:$key]} {
    lappend failures "$figure [dict get $figures $figure]"
  }
}
if {$setup_slack < 0 && ![listed $design:slack:setup/func/slow]} {
  lappend failures "setup slack [format %.1f $setup_slack] ps"
}
if {$hold_slack < 0 && ![listed $design:slack:hold/func/fast] && ![listed $design:slack:hold/func/slow]} {
  lappend failures "hold slack [format %.1f $hold_slack] ps"
}

set summary [open $reports/final_summary.txt w]
dict for {figure value} $figures {
  puts $summary [format "%-26s %s" $figure $value]
}
close $summary
set summary [open $reports/final_summary.txt]
puts [read $summary]
close $summary

file delete -force $reports/final_pass.txt
if {[llength $failures] > 0} {
  puts "final: FAIL [join $failures {, }]"
  exit 1
}
set pass [open $reports/final_pass.txt w]
puts $pass "PASS $design"
close $pass
puts "final: PASS $design"
