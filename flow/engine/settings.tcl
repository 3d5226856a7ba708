# puppi_engine flow settings

set design puppi_engine
set extra_lefs {}
set extra_libs {SS {} TT {} FF {}}

# Floorplan
# The core was sized from the first synthesis at 62% utilization and
# 1.6:1. Since RTL freeze core_size holds it at the freeze outline of
# 194.184 x 122.040 um, so that later builds and the ECO keep it.
set utilization 0.62
set aspect 1.6
set core_size {192.024 119.880}
set core_margin 1.08
set store_channel 18.0
set bank_gap 4.0
set macro_halo 2.0
set signal_layers M2-M6
set pin_layer_h M4
set pin_layer_v M5

# Scan
set scan_domains {clk {0 1 2 3 4 5 6 7}}

# Placement
set place_density 0.70
set setup_margin 0
set hold_margin 5

# Clock tree
# The SRAMs come off the tree and are clocked about 50 ps ahead of the
# registers that drive them. SRAMs outside every macro row would be tapped
# back onto the register tree.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 25
set clock_layers M4-M6
set macro_clock_pins {fakeram7_128x64 clk fakeregfile_32x46 {rclk wclk}}
set macro_clock_lead 50
set macro_tap_buffer BUFx8_ASAP7_75t_L
set macro_tap_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each row of banks and the pair of charged stores get a tree of their own
# from the clock pin, delayed to their targets. The lead at FF is about
# what the macros' 50 ps input hold needs before repair.
set macro_rows {north {u_lane[0-3].*} south {u_lane[4-7].*} stores {u_charged_store.*}}
set macro_clock_lead_fast 30
set macro_row_buffer BUFx12f_ASAP7_75t_SL
set macro_row_delay_buffer BUFx2_ASAP7_75t_SL
set macro_row_delay_step 15
set macro_row_delays_most 10

# Routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing ECO
# A hold miss is padded by buffers in front of its endpoint only while
# setup keeps its margin.
set eco_hold_margin 4
set eco_pad_buffer BUFx2_ASAP7_75t_L
set eco_pad_setup 30
set eco_pad_most 3
set eco_swap_rounds 3
set eco_port_buffer BUFx2_ASAP7_75t_L
set eco_unpad_rounds 4
set eco_unpad_room 20
