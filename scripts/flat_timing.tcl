# Flat timing of the chip

set build $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "flow/puppi_top.sdc"}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "$build/flat"}]
file mkdir $reports

if {$corner ni {SS TT FF}} {
  puts "flat: FAIL unknown corner $corner"
  exit 1
}
foreach file [list $top_netlist $engine_netlist $top_spef $engine_spef $sdc_file] {
  if {![file exists $file]} {
    puts "flat: FAIL no $file"
    exit 1
  }
}

# Read the cells at this corner alone
# One corner a session, as sign-off times them, because with several
# corners loaded a clock at the fast corner can take slow delays.
# The engine comes in as its netlist, so its own timing view stays out.
set extra_lefs {}
set extra_libs [dict create $corner {}]
set ::env(CORNERS) $corner
source flow/scripts/platform.tcl

# Link the top with its six engines
puts "flat: $mode mode at $corner, linking $top_netlist with $engine_netlist"
read_verilog $top_netlist
read_verilog $engine_netlist
link_design -hier puppi_top
# Match every copy of the engine, since linking may give each its own module name
set engines {}
foreach cell [get_cells -filter "ref_name =~ puppi_engine*" *] {
  lappend engines [get_full_name $cell]
}
set engines [lsort $engines]
puts "flat: [llength $engines] engines: [join $engines {, }]"
if {[llength $engines] != 6} {
  puts "flat: FAIL expected six engines"
  exit 1
}

# Read the parasitics of each level
puts "flat: parasitics from $top_spef and $engine_spef"
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}
report_parasitic_annotation

# Propagate the clocks once the levels have their trees
# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick from timed arrivals, so the
# constraints come after the parasitics and the tree flag.
set propagated [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}

# Cut the engines off the clock while the constraints are read
# The port budgets count from the mean arrival at the top's own
# registers, which is what the top's sign-off measures with the engines
# as macros. Linked flat, the engines' registers would outnumber the
# top's eight to one and move the reference, so their clock pins are
# cut until the constraints have picked it.
set engine_clock_pins [get_pins [lmap engine $engines {string cat $engine /clk}]]
if {$propagated} {
  set_disable_timing $engine_clock_pins
}

# Constrain the chip by the top's constraints in this mode
puts "flat: $mode mode from $sdc_file"
read_sdc $sdc_file

# Name the register each clock's ports count from
# Asking again while the engines are cut gives the same register the
# constraints took. Without timed arrivals the budgets would count from
# the ideal edge, so the run stops there.
set references {}
if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "flat: propagated clocks"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      puts "flat: FAIL no timed clock arrivals for $name"
      exit 1
    }
    dict set references $name [lindex $words $at+1]
  }
  unset_disable_timing $engine_clock_pins
} else {
  puts "flat: ideal clocks"
}

# Derate the engines' SRAMs by 10%, as the engine's constraints do,
# because they have a typical view only and the top's constraints
# name no SRAM
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]

# Compare the reference with each level's mean arrival
# Arrivals are taken midway between early and late at the rising-edge
# registers, leaving out the SRAMs, as the port budgets take them.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) == Inf} {
      puts "flat: FAIL no clock arrival at [get_full_name $pin]"
      exit 1
    }
  }
  expr {($early + $late) / 2.0}
}

proc level_of {name} {
  foreach engine $::engines {
    if {[string first $engine/ $name] == 0} {
      return engines
    }
  }
  return top
}

dict for {name reference} $references {
  set sums {top 0.0 engines 0.0}
  set counts {top 0 engines 0}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set level [level_of [get_full_name $pin]]
    dict set sums $level [expr {[dict get $sums $level] + [clock_arrival $pin]}]
    dict incr counts $level
  }

  set reference_name [get_full_name $reference]
  if {[dict get $counts top] == 0 || [level_of $reference_name] ne "top"} {
    puts "flat: FAIL $name ports count from $reference_name, not from a register of the top"
    exit 1
  }
  set top_mean [expr {[dict get $sums top] / [dict get $counts top]}]
  set reference_arrival [clock_arrival $reference]
  puts [format "flat: %s ports count from %s, at %.1f ps, %.2f ps from the mean of the top's %d registers (%.1f ps)" \
    $name $reference_name $reference_arrival [expr {$reference_arrival - $top_mean}] [dict get $counts top] $top_mean]
  if {[dict get $counts engines] > 0} {
    set engine_mean [expr {[dict get $sums engines] / [dict get $counts engines]}]
    puts [format "flat: %s offset at %s %.1f ps, engines' %d registers at %.1f ps against the top's %.1f ps" \
      $name $corner [expr {$engine_mean - $top_mean}] [dict get $counts engines] $engine_mean $top_mean]
  }
}

# Report the worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/${mode}_${corner}_hold.txt
report_checks -path_delay max -format end -slack_max 0 -group_path_count 10000 \
  > $reports/${mode}_${corner}_setup_failing.txt
report_checks -path_delay min -format end -slack_max 0 -group_path_count 10000 \
  > $reports/${mode}_${corner}_hold_failing.txt

# Report the regionizer capture flops on their own
# Their window is the narrowest of the chip, so each run gives its slack
# at both edges next to the chip's worst paths.
set capture_cells [get_cells -quiet {u_ingress.g_link*.u_skid.capture_data* u_ingress.g_link*.u_skid.capture_valid*}]
set capture_pins [get_pins -quiet -of_objects $capture_cells -filter "lib_pin_name == D"]
if {[llength $capture_pins] == 0 || [llength $capture_pins] != [llength $capture_cells]} {
  puts "flat: FAIL found [llength $capture_cells] capture flops with [llength $capture_pins] data pins"
  exit 1
}
foreach {edge delay} {setup max hold min} {
  set path [lindex [find_timing_paths -to $capture_pins -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts "flat: FAIL no timed $edge path into the capture flops"
    exit 1
  }
  dict set capture $edge [get_property $path slack]
  dict set capture ${edge}_pin [get_full_name [get_property $path endpoint]]
  report_checks -to $capture_pins -path_delay $delay -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} > $reports/${mode}_${corner}_capture_$edge.txt
}
puts [format "flat: capture flops (%d) at %s: setup %.1f ps at %s, hold %.1f ps at %s" \
  [llength $capture_pins] $corner [dict get $capture setup] [dict get $capture setup_pin] \
  [dict get $capture hold] [dict get $capture hold_pin]]

puts "flat: worst setup path, $mode mode at $corner"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
puts "flat: worst hold path, $mode mode at $corner"
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

# Judge setup at every corner and hold at SS and FF
# The specification binds hold at the slow and fast corners only, so
# hold at TT is reported and not judged.
set failed [expr {$setup < 0 || ($hold < 0 && $corner ne "TT")}]
set hold_note [expr {$corner eq "TT" ? ", not judged" : ""}]
set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps%s" \
  $setup $setup_tns $hold $hold_tns $hold_note]
if {$failed} {
  puts "flat: FAIL $mode $corner $figures, reports in $reports"
  exit 1
}
puts "flat: PASS $mode $corner $figures, reports in $reports"
