# puppi_top floorplan

source flow/top/settings.tcl
source flow/scripts/platform.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Measure the engine and the top's own logic
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_master [[ord::get_db] findMaster puppi_engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

proc snap {value grid {offset 0}} {
  expr {round(($value - $offset) / $grid) * $grid + $offset}
}

# Size the die around two columns of three engines
# The west strip takes the ingress, vertex association, distributor and
# register port. Its width was set from the top's own cell area at the
# strip density. Since RTL freeze core_size holds the core, and the strip
# takes the width that the engines, channel and east strip leave.
set row_height 0.270
set site_width 0.054
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  set west_strip [expr {$core_width - 2 * $engine_width - $channel - $east_strip}]
  set west_strip [expr {floor($west_strip / $site_width + 1e-6) * $site_width}]
} else {
  set core_height [expr {$south_channel + 3 * $engine_height + 2 * $channel}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set west_strip [expr {$cell_area / $west_strip_density / $core_height}]
  set west_strip [expr {max($west_strip_least, $west_strip)}]
  set west_strip [snap $west_strip $site_width]
  set core_width [expr {$west_strip + 2 * $engine_width + $channel + $east_strip}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: top cells %.0f um2, engine %.2f x %.2f um, west strip %.2f um, die %.2f x %.2f um" \
  $cell_area $engine_width $engine_height $west_strip $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Place the engines
# Sectors 0 to 2 run down the west column and 3 to 5 up the east
# column, so that neighbours in phi are neighbours on the die.
set west_x [expr {$core_margin + $west_strip}]
set east_x [expr {$west_x + $engine_width + $channel}]
# Round the row pitch down to the 0.048 um grid, so that no channel
# grows past its width when the rows are snapped
set row_pitch [expr {floor(($engine_height + $channel) / 0.048 + 1e-6) * 0.048}]
set row_y {}
for {set row 0} {$row < 3} {incr row} {
  lappend row_y [expr {$core_margin + $south_channel + (2 - $row) * $row_pitch}]
}
set slots [list 0 [list $west_x [lindex $row_y 0]] \
                1 [list $west_x [lindex $row_y 1]] \
                2 [list $west_x [lindex $row_y 2]] \
                3 [list $east_x [lindex $row_y 2]] \
                4 [list $east_x [lindex $row_y 1]] \
                5 [list $east_x [lindex $row_y 0]]]
set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "puppi_engine"} {
    continue
  }
  if {![regexp {engine([0-9]+)} [$inst getName] -> sector]} {
    error "floorplan: no sector number in [$inst getName]"
  }
  lassign [dict get $slots $sector] x y
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y 0.048]] -orientation R0
  $inst setPlacementStatus FIRM
  incr engines
}
puts "floorplan: placed $engines engines"

# Place the pins by interface
# Regionizer links on the west edge, vertex hypotheses on the north edge
# above the west strip, output links on the east edge, and the register
# port at the south end of the west strip. Clock, reset and scan sit on
# the south edge with the clock in the middle.
place_pin -pin_name clk -layer $pin_layer_v -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set strip_end [expr {$core_margin + $west_strip}]
set_io_pin_constraint -pin_names [get_ports rgn*] -region left:*
set_io_pin_constraint -pin_names [get_ports vtx_*] -region top:0-$strip_end
set_io_pin_constraint -pin_names [get_ports {out* }] -region right:*
set_io_pin_constraint -pin_names [get_ports csr_*] -region bottom:0-[expr {$strip_end + $engine_width / 2}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region bottom:*
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2

# Fence the core reset synchronizer beside its port
# Its first stage is the only load of rst_n whose recovery is timed from
# the port, so the fence keeps that path short. The edge synchronizers
# are cleared from its output and stay beside their own ports.
set reset_box [[$block findBTerm rst_n] getBBox]
set reset_x [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}]
set fence_half_width [expr {round($reset_fence_width / 2 * $dbu)}]
set fence_bottom [expr {round($core_margin * $dbu)}]
set fence_top [expr {$fence_bottom + round($reset_fence_rows * $row_height * $dbu)}]
set region [odb::dbRegion_create $block reset_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$reset_x - $fence_half_width}] $fence_bottom \
  [expr {$reset_x + $fence_half_width}] $fence_top
set group [odb::dbGroup_create $region reset_fence]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match $reset_fence_cells [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
if {$fenced == 0} {
  error "floorplan: no instance matches $reset_fence_cells"
}
puts [format "floorplan: fenced %d cells of %s at x %.2f um" $fenced $reset_fence_cells [expr {double($reset_x) / $dbu}]]

# Insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Build the power grid
# M1 and M2 rails with M5 and M6 straps feed the top's own cells. M7
# straps cross the whole die and join the engines' M6 supply pins, and
# an M8 and M9 mesh carries the supply from the bumps. The M6 to M7 and
# M8 to M9 vias get a wider cut pitch because the default arrays break
# the via spacing rules of the kit.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name engines -voltage_domains CORE -macro -cells puppi_engine \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engines -layers {M7 M8}
pdngen

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "floorplan: wrote $build/1_floorplan.odb"
