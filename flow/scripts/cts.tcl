# Clock tree

source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/scripts/platform.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own that
# clocks them after the registers. They are hung on the register tree
# once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $macro_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    dict lappend macro_clocks [$inst getName] $iterm
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] macros off the clock net"

# Take the input capture flops off the clock net
# Setup at SS and hold at FF count 5% OCV on both the reference register
# and the capture flop, which leaves the regionizer input window only a
# few ps wide when the capture flops sit at the register mean. They get a
# branch of their own from the clock root, delayed to a set lead ahead of
# the mean. The lead takes setup at SS once and returns hold at FF without
# hold buffers, which cost 2.2 ps at SS for each ps they add at FF.
set capture_terms {}
if {[info exists capture_pattern]} {
  foreach inst [$block getInsts] {
    if {[string match $capture_pattern [$inst getName]]} {
      set term [$inst findITerm CLK]
      lappend capture_terms $term
      $term disconnect
    }
  }
  puts "cts: [llength $capture_terms] capture flops off the clock net"
}

# Take the engine clock pins off the clock net
# The trunk reaches them once every tree is built. Were they on the net,
# the tree builder would buffer the trunk again.
set trunk_terms {}
if {[info exists trunk_buffer]} {
  set clock_net [[$block findBTerm clk] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend trunk_terms $iterm
    }
  }
  foreach iterm $trunk_terms {
    $iterm disconnect
  }
  puts "cts: [llength $trunk_terms] engine clock pins off the clock net"
}

# Build the tree
puts "cts: clock tree synthesis"
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late or early arrival of a set of clock pins
proc mean_arrival {pins {property arrival_max_rise}} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count > 0 ? $total / $count : 0.0}
}

# Registers of the top, without the capture flops
proc top_registers {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [[[$::block findInst [get_name $cell]] getMaster] isBlock]} {
      continue
    }
    if {[info exists ::capture_pattern] && [string match $::capture_pattern [get_name $cell]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Place a new buffer and return it
proc place_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Make a clock net
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Swap a cell through a list of masters and keep the one that a cost
# script, evaluated after each swap, finds least
proc best_master {inst masters cost} {
  set best ""
  set best_cost 1e30
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set value [uplevel #0 $cost]
    if {$value < $best_cost} {
      set best_cost $value
      set best $master
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return $best
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMax]) / $dbu}]
set port_net [[$block findBTerm clk] getNet]

# Start the capture branch and the register tree's delay at the pin
# The branch gets a root of its own beside the clock pin, ahead of the
# register tree's delay cells. One delay cell stands in front of each
# root from the start, and later ones go behind it, so that the load on
# the clock port, and with it the trunk's arrival, stays as it is.
if {[llength $capture_terms] > 0} {
  set capture_root [place_buffer $capture_root_buffer capture_root [expr {$pin_x - 2.0}] [expr {$pin_y + 3.0}]]
  [$capture_root findITerm A] connect $port_net
  set capture_net [clock_net capture_clock]
  [$capture_root findITerm Y] connect $capture_net
  foreach term $capture_terms {
    $term connect $capture_net
  }
  puts "cts: capture branch tree"
  clock_tree_synthesis -clk_nets capture_clock -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
  set_propagated_clock [all_clocks]
  set location [list [expr {$pin_x - 2.0}] [expr {$pin_y + 3.0}]]
  set capture_delay [insert_buffer -buffer_cell $capture_delay_buffer -load_pins [get_pins capture_root/A] \
    -location $location -buffer_name capture_delay -net_name capture_delay]
  set capture_delays 1
}
if {[llength $trunk_terms] > 0} {
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match capture_delay* [[$iterm getInst] getName]]} {
      lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set register_location [list [expr {$pin_x - 2.0}] [expr {$pin_y + 1.0}]]
  set register_delay [insert_buffer -buffer_cell $register_delay_buffer -load_pins $roots -location $register_location \
    -buffer_name register_delay -net_name register_delay]
  set register_delays 1
}
estimate_parasitics -placement

# Build the engine trunk
if {[llength $trunk_terms] > 0} {
  # Find the middle channel and the channel south of each engine row
  set engines [lmap iterm $trunk_terms { $iterm getInst }]
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set west_edge {}
  set east_edge {}
  set rows {}
  foreach engine $engines {
    set box [$engine getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $die_middle} {
      lappend west_edge [$box xMax]
    } else {
      lappend east_edge [$box xMin]
    }
    dict set rows [$box yMin] [$box yMax]
  }
  set channel_x [expr {double([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2 / $dbu}]
  set below [[$block getCoreArea] yMin]
  set channels {}
  set bottoms [lsort -integer [dict keys $rows]]
  foreach bottom $bottoms {
    lappend channels [expr {double($below + $bottom) / 2 / $dbu}]
    set below [dict get $rows $bottom]
  }
  set hub_row [expr {[llength $channels] / 2}]
  set hub_y [lindex $channels $hub_row]
  puts [format "cts: trunk up the channel at x %.1f um, row branches at y %s um" $channel_x \
    [join [lmap y $channels { format %.1f $y }] ", "]]

  # Place the root beside the pin and a hub in the middle row's channel
  # The hub drives a south and a north branch buffer half way to the
  # outer rows, and each branch drives one arm buffer an engine in the
  # row channels. The middle row's west engine hangs on the south branch
  # and its east engine on the north one, so that both branches carry
  # the same loads at the same wire lengths and the engines see equal
  # wire and equal cells at every corner.
  set trunk_root [place_buffer $trunk_root_buffer trunk_root [expr {$pin_x + 2.0}] [expr {$pin_y + 1.0}]]
  [$trunk_root findITerm A] connect $port_net
  set spine [clock_net trunk_spine]
  [$trunk_root findITerm Y] connect $spine
  set hub [place_buffer $trunk_buffer trunk_hub $channel_x $hub_y]
  [$hub findITerm A] connect $spine
  set hub_net [clock_net trunk_hub_clock]
  [$hub findITerm Y] connect $hub_net
  set trunk_cells [list $trunk_root $hub]
  set trunk_nets [list $spine $hub_net]
  foreach side {south north} y [list [expr {([lindex $channels 0] + $hub_y) / 2}] [expr {([lindex $channels end] + $hub_y) / 2}]] {
    set buffer [place_buffer $trunk_buffer trunk_$side $channel_x $y]
    [$buffer findITerm A] connect $hub_net
    set net [clock_net trunk_${side}_clock]
    [$buffer findITerm Y] connect $net
    dict set branch_nets $side $net
    lappend trunk_cells $buffer
    lappend trunk_nets $net
  }
  set arm_buffers {}
  set engine_pins {}
  foreach iterm $trunk_terms {
    set engine [$iterm getInst]
    set box [$engine getBBox]
    set row [lsearch -exact $bottoms [$box yMin]]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle}]
    set side [expr {$row < $hub_row || ($row == $hub_row && $west) ? "south" : "north"}]
    set name trunk_arm_[$engine getName]
    set buffer [place_buffer $trunk_buffer $name [expr {$channel_x + ($west ? -1.5 : 1.5)}] [lindex $channels $row]]
    [$buffer findITerm A] connect [dict get $branch_nets $side]
    set net [clock_net ${name}_clock]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend arm_buffers $buffer
    lappend engine_pins [get_pins [$engine getName]/[[$iterm getMTerm] getName]]
    lappend trunk_cells $buffer
    lappend trunk_nets $net
  }

  # Route the trunk wide and high
  # Its nets keep to M5 to M7 with a rule of twice the width and spacing.
  # The width tables of these layers have no double width, so the router
  # writes the wires as taper at the least width, while the tree stage
  # prices them at the rule's width.
  create_ndr -name trunk_rule -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
  foreach net $trunk_nets {
    assign_ndr -ndr trunk_rule -net [$net getName]
  }
  set_net_routing -layers [string map {: -} $trunk_layers] [get_nets [lmap net $trunk_nets { $net getName }]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Size each arm buffer to the slowest engine at SS and FF alike
  # A size is judged by the larger of its misses at the two corners.
  set slowest [lindex [lsort -real -decreasing -index 1 [lmap pin $engine_pins { list $pin [get_property $pin arrival_max_rise] }]] 0 0]
  set ::trial_targets [list [get_property $slowest arrival_max_rise] [get_property $slowest arrival_min_rise]]
  foreach buffer $arm_buffers pin $engine_pins {
    if {$pin eq $slowest} {
      continue
    }
    set ::trial_pin $pin
    best_master $buffer $trunk_sizes {
      expr {max(abs([get_property $::trial_pin arrival_max_rise] - [lindex $::trial_targets 0]),
                abs([get_property $::trial_pin arrival_min_rise] - [lindex $::trial_targets 1]))}
    }
  }
  foreach buffer $trunk_cells {
    set_dont_touch [get_cells [$buffer getName]]
  }
  set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
  set late [lsort -real [lmap pin $engine_pins { get_property $pin arrival_max_rise }]]
  set early [lsort -real [lmap pin $engine_pins { get_property $pin arrival_min_rise }]]
  puts [format "cts: engine clock pins at %.1f to %.1f ps late at SS, %.1f to %.1f ps early at FF, arms %s" \
    [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end] \
    [join [lmap buffer $arm_buffers { [$buffer getMaster] getName }] ", "]]

  # Read each engine's insertion from its timing view at the pin's slew
  # The view gives the late latency from its clock pin to its registers
  # as a table over the input slew (max_clock_tree_path).
  proc view_insertion {file slew} {
    set text [read [set channel [open $file]]]
    close $channel
    set at [string first "max_clock_tree_path" $text]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^\x7d]*index_1\("([^"]*)"\)}] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
  }
  set view [lindex [dict get $extra_libs SS] 0]
  set engine_registers {}
  set insertions {}
  foreach pin $engine_pins {
    set insertion [view_insertion $view [get_property $pin slew_max_rise]]
    lappend insertions $insertion
    lappend engine_registers [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  set engine_mean [expr {[tcl::mathop::+ {*}$engine_registers] / [llength $engine_registers]}]
  set insertion_mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]

  # Delay the register tree at its root
  # The top's registers follow the engines' registers by the set lag.
  # New cells go between the last delay cell and the tree's root, and
  # the last one is sized for the fine step.
  set register_target [expr {$engine_mean + $register_lag}]
  set register_pins [top_registers]
  set last_delay $register_delay
  while {$register_delays < $register_delays_most} {
    if {$register_target - [mean_arrival $register_pins] < $register_delay_step / 2.0} {
      break
    }
    set last_delay [insert_buffer -buffer_cell $register_delay_buffer -load_pins $roots -location $register_location \
      -buffer_name register_delay -net_name register_delay]
    incr register_delays
    estimate_parasitics -placement
  }
  set ::trial_pins $register_pins
  set ::trial_target $register_target
  best_master [$block findInst [get_name $last_delay]] $register_delay_sizes {
    expr {abs([mean_arrival $::trial_pins] - $::trial_target)}
  }
  set register_mean [mean_arrival $register_pins]
  puts [format "cts: register tree with %d delay cells, mean %.1f ps against a target of %.1f ps" \
    $register_delays $register_mean $register_target]

  set late [lsort -real [lmap pin $engine_pins { get_property $pin arrival_max_rise }]]
  set early [lsort -real [lmap pin $engine_pins { get_property $pin arrival_min_rise }]]
  set report [open $reports/cts_trunk.txt w]
  puts $report [format "%-24s %10s %10s %8s %10s" pin "late SS" "early FF" slew insertion]
  foreach pin $engine_pins insertion $insertions {
    puts $report [format "%-24s %10.1f %10.1f %8.1f %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise] $insertion]
  }
  puts $report [format "engine pins: late SS %.1f to %.1f ps (%.1f), early FF %.1f to %.1f ps (%.1f)" \
    [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
  puts $report [format "engine registers: %.1f ps late at SS, insertion %.1f ps from the view" $engine_mean $insertion_mean]
  puts $report [format "top registers: %.1f ps late at SS against a target of %.1f ps, %d delay cells" \
    $register_mean $register_target $register_delays]
  puts $report "trunk cells: [lmap buffer $trunk_cells { list [$buffer getName] [[$buffer getMaster] getName] }]"
  close $report
}

# Delay the capture branch to its lead
if {[llength $capture_terms] > 0} {
  # Setup lead at SS and hold lead at FF of the worst reference and
  # capture pair, with OCV
  # The input budgets count from a reference register at the mean. Setup
  # sees it late and the earliest capture flop early, and hold sees it
  # early at FF and the latest capture flop late. Clock paths carry the
  # derates alone, so early and late at one corner differ by their ratio.
  set capture_pins [lmap term $capture_terms { get_pins [[$term getInst] getName]/CLK }]
  set register_pins [top_registers]
  proc capture_leads {} {
    set reference_late [mean_arrival $::register_pins]
    set reference_early [mean_arrival $::register_pins arrival_min_rise]
    set late [lsort -real [lmap pin $::capture_pins { get_property $pin arrival_max_rise }]]
    set early [lsort -real [lmap pin $::capture_pins { get_property $pin arrival_min_rise }]]
    set capture_late [mean_arrival $::capture_pins]
    set capture_early [mean_arrival $::capture_pins arrival_min_rise]
    list [expr {$reference_late - 0.95 / 1.05 * [lindex $late 0]}] \
      [expr {$reference_early - 1.05 / 0.95 * [lindex $early end]}] \
      [expr {($reference_late - $capture_late) / 1.05}] \
      [expr {($reference_early - $capture_early) / 0.95}]
  }

  # New cells go between the last delay cell and the branch root, and the
  # last one is sized for the fine step.
  estimate_parasitics -placement
  set last_delay $capture_delay
  while {$capture_delays < $capture_delays_most} {
    if {[lindex [capture_leads] 0] - $capture_lead < $capture_delay_step / 2.0} {
      break
    }
    set last_delay [insert_buffer -buffer_cell $capture_delay_buffer -load_pins [get_pins capture_root/A] \
      -location $location -buffer_name capture_delay -net_name capture_delay]
    incr capture_delays
    estimate_parasitics -placement
  }
  best_master [$block findInst [get_name $last_delay]] $capture_delay_sizes {
    expr {abs([lindex [capture_leads] 0] - $::capture_lead)}
  }
  lassign [capture_leads] setup_lead hold_lead lead_slow lead_fast
  puts [format "cts: capture branch with %d delay cells, lead %.1f ps at SS and %.1f ps at FF, %.1f ps (setup, target %.1f) and %.1f ps (hold) with OCV" \
    $capture_delays $lead_slow $lead_fast $setup_lead $capture_lead $hold_lead]
  set report [open $reports/cts_capture.txt w]
  puts $report [format "capture lead, nominal: %.1f ps at SS, %.1f ps at FF" $lead_slow $lead_fast]
  puts $report [format "capture lead of the worst pair, with OCV: %.1f ps at SS (setup, target %.1f), %.1f ps at FF (hold)" \
    $setup_lead $capture_lead $hold_lead]
  puts $report "delay cells: $capture_delays, last [[[$block findInst [get_name $last_delay]] getMaster] getName]"
  close $report

  # Pad the capture flop outputs by their lead at FF
  # The skid buffer registers behind them are clocked at the mean, so each
  # output needs about the lead in hold delay. Placed at the output, it
  # delays only the paths from the capture flop. Left to hold repair, it
  # lands in front of the skid registers, on paths from the skid registers
  # too, which then miss setup.
  set pads [expr {max(0, int(round($lead_fast / $capture_pad_delay)))}]
  foreach term $capture_terms {
    set output [[$term getInst] findITerm QN]
    for {set pad 0} {$pad < $pads} {incr pad} {
      insert_buffer -buffer_cell $capture_pad_buffer -net [get_nets [[$output getNet] getName]] \
        -buffer_name capture_pad -net_name capture_pad
    }
  }
  puts [format "cts: capture flops lead by %.1f ps at FF, %d pad buffers on each output" $lead_fast $pads]
}

# Give each row of macros a clock tree of its own
# On a shallow tree no net within the tap reach of the outer banks
# arrives early enough. Each row of macros therefore gets a buffer on the
# clock pin's net, beside the tree's root buffer, and a tree of its own,
# which is delayed at the row buffer to the row's targets. The rows' long
# wires would slow the register tree if they joined its root net.
set macro_rows_of {}
set row_buffers {}
if {[info exists macro_rows] && [dict size $macro_clocks] > 0} {
  set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {[$clock_box xMax] + round(2.0 * $dbu)}]
  set y [expr {[$clock_box yMax] + round(2.0 * $dbu)}]
  set row_input [[$block findBTerm clk] getNet]
  set row_nets {}
  foreach {row pattern} $macro_rows {
    set names [lsearch -all -inline -glob [dict keys $macro_clocks] $pattern]
    if {[llength $names] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_row_buffer] macro_row_$row]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $row_input
    set net [odb::dbNet_create $block macro_row_${row}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend row_nets macro_row_${row}_clock
    dict set row_buffers $row $buffer
    foreach name $names {
      dict set macro_rows_of $name $row
      foreach iterm [dict get $macro_clocks $name] {
        $iterm connect $net
      }
    }
  }
  detailed_placement
  clock_tree_synthesis -clk_nets $row_nets -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "cts: [dict size $row_buffers] macro rows on trees of their own"
}

# Collect the inputs of the tree buffers on ungated nets
# A tap joins the net of one of these and sees about its input arrival.
# Leaf nets, which carry the registers, are never tapped, because their
# load makes the arrival along them uneven.
set tree_taps {}
set clock_net [[$block findBTerm clk] getNet]
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    lappend tree_taps [list $net $x $y $arrival]
    lappend pending $next
  }
}
puts "cts: [llength $tree_taps] tap points on the ungated tree"

# Pick the tap point that brings a macro closest to its target
# The tap buffer stands beside the macro, so its input wire carries a
# light load and adds about 0.5 ps an um to the buffer's delay.
proc pick_tap {target delay x y skip} {
  set best ""
  set best_error 1e30
  foreach entry $::tree_taps {
    lassign $entry net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    if {$distance > $::tap_reach || $entry in $skip} {
      continue
    }
    set error [expr {abs($arrival + $delay + $::tap_wire * $distance - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $entry
    }
  }
  return $best
}

# Find the registers that drive each macro and their mean clock arrival
# Tie cells on the write masks start paths too, with no arrival.
set targets {}
dict for {name iterms} $macro_clocks {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[lsearch -exact [dict get $macro_clock_pins [get_property [get_cells $name] ref_name]] [get_property $pin lib_pin_name]] < 0} {
      lappend inputs $pin
    }
  }
  set total 0.0
  set total_early 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_port] || [get_property [get_cells -of_objects $start] is_macro]} {
      continue
    }
    set arrival [get_property $start arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set total [expr {$total + $arrival}]
    set total_early [expr {$total_early + [get_property $start arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    error "cts: no register drives $name"
  }
  dict set targets $name [list [expr {$total / $count - $macro_clock_lead}] $count [expr {$total_early / $count}]]
}

# Hang each macro on its own tap buffer
set tap_delay 60.0
set tap_wire 0.5
set tap_reach 50.0
set tap_tries 6
set taps {}
dict for {name iterms} $macro_clocks {
  if {[dict exists $macro_rows_of $name]} {
    continue
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set tap [pick_tap [lindex [dict get $targets $name] 0] $tap_delay $x $y {}]
  if {$tap eq ""} {
    error "cts: no tap point within $tap_reach um of $name"
  }
  foreach iterm $iterms {
    $iterm connect [lindex $tap 0]
  }
  set pins [lmap iterm $iterms { get_pins $name/[[$iterm getMTerm] getName] }]
  set pin_y [tcl::mathop::+ {*}[lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]]
  set y [expr {$pin_y / [llength $iterms]}]
  set location [list [expr {double($x) / $dbu - $macro_halo - 1.0}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $macro_tap_buffer -load_pins $pins -location $location \
    -buffer_name macro_clock -net_name macro_clock]
  dict set taps $name [list [$block findInst [get_name $buffer]] $x $y $tap]
}

# Legalize the tap buffers before they are timed
if {[dict size $macro_clocks] > 0} {
  detailed_placement
}

# Return the clock arrival at a macro
proc tap_arrival {name {property arrival_max_rise}} {
  set pin [lindex [dict get $::macro_clocks $name] 0]
  get_property [get_pins $name/[[$pin getMTerm] getName]] $property
}

# Move each tap by the delay its buffer was seen to add, keeping the best
set best {}
set tried {}
for {set try 1} {$try <= $tap_tries} {incr try} {
  estimate_parasitics -placement
  dict for {name tap} $taps {
    lassign $tap buffer x y point
    set target [lindex [dict get $targets $name] 0]
    set arrival [tap_arrival $name]
    set error [expr {$arrival - $target}]
    dict lappend tried $name $point
    if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 0])} {
      dict set best $name [list $error $point]
    }
    if {abs($error) <= 5.0} {
      continue
    }
    set distance [expr {(abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)) / double($dbu)}]
    set delay [expr {$arrival - [lindex $point 3] - $tap_wire * $distance}]
    set next [pick_tap $target $delay $x $y [dict get $tried $name]]
    if {$next ne ""} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $next 0]
      dict set taps $name [list $buffer $x $y $next]
    }
  }
}
dict for {name tap} $taps {
  set input [[lindex $tap 0] findITerm A]
  $input disconnect
  $input connect [lindex [dict get $best $name] 1 0]
}

# Delay each row to its macros' mean target
# Each delay buffer goes in front of the row buffer, beside it. A row
# stops short of its target at SS where another step would leave less
# than the lead at FF that the macros' input hold needs, because the
# wire in a row's tree takes a larger share of its delay at FF than the
# registers' tree does.
dict for {row buffer} $row_buffers {
  set names {}
  dict for {name entry} $macro_rows_of {
    if {$entry eq $row} {
      lappend names $name
    }
  }
  set location [lmap coordinate [$buffer getLocation] { expr {double($coordinate) / $dbu} }]
  set delays 0
  while {1} {
    estimate_parasitics -placement
    set early [expr {[tcl::mathop::+ {*}[lmap name $names { expr {[lindex [dict get $targets $name] 0] - [tap_arrival $name]} }]] / [llength $names]}]
    set lead_fast [expr {[tcl::mathop::+ {*}[lmap name $names { expr {[lindex [dict get $targets $name] 2] - [tap_arrival $name arrival_min_rise]} }]] / [llength $names]}]
    if {$early < $macro_row_delay_step / 2.0 || $lead_fast < $macro_clock_lead_fast + $macro_row_delay_step / 2.0 || $delays >= $macro_row_delays_most} {
      break
    }
    insert_buffer -buffer_cell $macro_row_delay_buffer -load_pins [get_pins [$buffer getName]/A] -location $location \
      -buffer_name macro_row_delay -net_name macro_row_delay_clock
    incr delays
  }
  puts [format "cts: macro row %s with %d delay buffers, %.1f ps early on the mean at SS, leading by %.1f ps at FF" $row $delays $early $lead_fast]
}

# Size each tap buffer to close the last gap
set sizes {}
foreach master $macro_tap_sizes {
  dict for {name tap} $taps {
    [lindex $tap 0] swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  dict for {name tap} $taps {
    set error [expr {[tap_arrival $name] - [lindex [dict get $targets $name] 0]}]
    if {![dict exists $sizes $name] || abs($error) < abs([lindex [dict get $sizes $name] 0])} {
      dict set sizes $name [list $error $master]
    }
  }
}
dict for {name tap} $taps {
  [lindex $tap 0] swapMaster [[ord::get_db] findMaster [lindex [dict get $sizes $name] 1]]
}

# Report the macro clocks against their drivers
if {[dict size $macro_clocks] > 0} {
  detailed_placement
}
estimate_parasitics -placement
set report [open $reports/cts_macro_clocks.txt w]
puts $report [format "%-44s %8s %8s %8s %6s %8s" macro drivers macro lead flops "lead FF"]
set leads {}
set leads_fast {}
dict for {name iterms} $macro_clocks {
  lassign [dict get $targets $name] target count drivers_fast
  set pin [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  set drivers [expr {$target + $macro_clock_lead}]
  set lead [expr {$drivers - $arrival}]
  lappend leads $lead
  set lead_fast [expr {$drivers_fast - [get_property $pin arrival_min_rise]}]
  lappend leads_fast $lead_fast
  puts $report [format "%-44s %8.1f %8.1f %8.1f %6d %8.1f" $name $drivers $arrival $lead $count $lead_fast]
}
if {[llength $leads] > 0} {
  set leads [lsort -real $leads]
  set leads_fast [lsort -real $leads_fast]
  puts $report [format "lead at SS: least %.1f ps, most %.1f ps" [lindex $leads 0] [lindex $leads end]]
  puts $report [format "lead at FF: least %.1f ps, most %.1f ps" [lindex $leads_fast 0] [lindex $leads_fast end]]
  puts [format "cts: macros clocked %.1f to %.1f ps ahead of their drivers at SS, %.1f to %.1f ps at FF" \
    [lindex $leads 0] [lindex $leads end] [lindex $leads_fast 0] [lindex $leads_fast end]]
}
close $report

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Record the hold at the macro inputs as the taps leave it
set macro_inputs {}
foreach name [dict keys $macro_clocks] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    lappend macro_inputs $pin
  }
}
if {[llength $macro_inputs] > 0} {
  report_checks -path_delay min -scenes fast -to $macro_inputs -format end -group_path_count 5 > $reports/cts_macro_hold_taps.txt
}

# Rebuild the reset distribution from placed buffers
# Placement's repair strings the core reset's long nets to the edge
# synchronizers and the pipeline reset flops through chains of small
# buffers (up to 670 ps), and repair after the tree cannot undo them.
# The buffers come out, and each group of loads gets a chain of strong
# buffers along its own path from the driver, which repair then keeps.
if {[info exists reset_source]} {
  proc reset_buffers {source} {
    set buffers {}
    set nets {}
    set pending {}
    foreach inst [$::block getInsts] {
      if {[string match $source [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
        }
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
    return [list $buffers $nets]
  }

  # Take out the buffers
  lassign [reset_buffers $reset_source] old_buffers nets
  if {[llength $old_buffers] > 0} {
    remove_buffers {*}$old_buffers
  }
  lassign [reset_buffers $reset_source] left nets
  puts "cts: reset distribution, [llength $old_buffers] buffers taken out"

  # Group the far loads of each net by their block
  set reset_cells {}
  set reset_nets {}
  foreach net $nets {
    set driver ""
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match INV* [[[$iterm getInst] getMaster] getName]]} {
        regexp {^[^.]+} [[$iterm getInst] getName] group
        dict lappend groups $group $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]

    # Put a root buffer at the driver
    set root ""
    set index 0
    dict for {group iterms} $groups {
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / $dbu / [llength $iterms]}]
        set y [expr {$y + double($pin_y) / $dbu / [llength $iterms]}]
      }
      set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$length < $reset_buffer_spacing} {
        continue
      }
      if {$root eq ""} {
        set root [place_buffer $reset_root_buffer reset_root_[llength $reset_nets] $driver_x $driver_y]
        set root_net [odb::dbNet_create $block reset_root_[llength $reset_nets]_net]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
          }
        }
        [$root findITerm A] connect $net
        [$root findITerm Y] connect $root_net
        lappend reset_cells [$root getName]
        lappend reset_nets [$root_net getName]
      }

      # Walk along x, then along y, with a buffer each spacing
      set steps [expr {int(ceil($length / $reset_buffer_spacing))}]
      set input $root_net
      for {set step 0} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        set run_x [expr {abs($x - $driver_x)}]
        if {$along <= $run_x} {
          set at_x [expr {$driver_x + ($x > $driver_x ? $along : -$along)}]
          set at_y $driver_y
        } else {
          set at_x $x
          set at_y [expr {$driver_y + ($y > $driver_y ? 1 : -1) * ($along - $run_x)}]
        }
        set buffer [place_buffer $reset_buffer reset_chain_${index}_$step $at_x $at_y]
        [$buffer findITerm A] connect $input
        set output [odb::dbNet_create $block reset_chain_${index}_${step}_net]
        [$buffer findITerm Y] connect $output
        lappend reset_cells [$buffer getName]
        lappend reset_nets [$output getName]
        set input $output
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $input
      }
      incr index
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set_dont_touch [get_nets $reset_nets]
  set_dont_touch [get_cells $reset_cells]
  puts "cts: reset distribution rebuilt, [llength $reset_cells] buffers on [llength $reset_nets] nets"
  set source_net [lindex $nets 0]
  report_checks -path_delay max -through [get_nets [$source_net getName]] -group_path_count 12 -endpoint_path_count 1 \
    -format end > $reports/cts_reset_before.txt
  report_checks -path_delay min -through [get_nets [$source_net getName]] -group_path_count 12 -endpoint_path_count 1 \
    -format end >> $reports/cts_reset_before.txt
}

# Repair setup, then hold at both corners
puts "cts: setup repair"
repair_timing -setup -setup_margin $setup_margin
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
puts "cts: hold repair"
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - [dict size $existing]}]
puts "cts: hold repair added $hold_cells cells"

# Count the hold cells in front of the macro inputs
set macro_hold_cells 0
foreach name [dict keys $macro_clocks] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [dict exists $existing [$driver getName]]} {
        break
      }
      incr macro_hold_cells
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    }
  }
}
puts "cts: $macro_hold_cells hold cells in front of macro inputs"

# Legalize
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout input_pin} > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.txt
if {[info exists reset_source]} {
  report_checks -path_delay max -through [get_nets [$source_net getName]] -group_path_count 12 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/cts_reset.txt
}
if {[llength $macro_inputs] > 0} {
  report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 5 -format full_clock_expanded > $reports/cts_macro_hold.txt
}
set summary [open $reports/cts_summary.txt w]
puts $summary "hold repair cells $hold_cells, $macro_hold_cells of them in front of macro inputs"
close $summary
report_tns >> $reports/cts_summary.txt
report_wns >> $reports/cts_summary.txt
report_worst_slack -max >> $reports/cts_summary.txt
report_worst_slack -min >> $reports/cts_summary.txt
report_checks -path_delay min -scenes fast -format slack_only >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt
source flow/scripts/clock_report.tcl
report_clocks cts $reports/cts_clock.txt
set summary [open $reports/cts_summary.txt]
puts [read $summary]
close $summary

write_db $build/4_cts.odb
puts "cts: wrote $build/4_cts.odb"
