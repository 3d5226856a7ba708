# puppi_top flow settings

set design puppi_top
set extra_lefs [list $::env(ENGINE_VIEWS)/puppi_engine.lef]
set extra_libs [list SS [list $::env(ENGINE_VIEWS)/puppi_engine_SS.lib] \
                     TT [list $::env(ENGINE_VIEWS)/puppi_engine_TT.lib] \
                     FF [list $::env(ENGINE_VIEWS)/puppi_engine_FF.lib]]

# Floorplan
# core_size holds the core at the freeze outline of 441.450 x 404.460 um.
set core_size {439.290 402.300}
set core_margin 1.08
set channel 12.0
set south_channel 12.0
set east_strip 10.8
set west_strip_least 12.0
set west_strip_density 0.55
set macro_halo 1.0
set signal_layers M2-M7
set pin_layer_h M4
set pin_layer_v M5
set reset_fence_cells {u_core_reset_sync.*}
set reset_fence_width 8.0
set reset_fence_rows 8

# Scan
set scan_domains {clk {0 1 2 3 4 5 6 7} csr_clk {8}}

# Placement
set place_density 0.65
set setup_margin 20
set hold_margin 5

# Clock tree
# The register tree is built from SLVT buffers, which the kit update
# keeps (it bans only the x1 sizes), to keep it shallow.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 25
set clock_layers M4-M7
set macro_clock_pins {}
set macro_clock_lead 50
set macro_tap_buffer BUFx8_ASAP7_75t_L
set macro_tap_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Engine trunk
# The engines' clock pins are driven by a placed trunk of SLVT buffers
# from the clock pin, up the middle channel and along the channel south
# of each engine row. The arm buffers in the row channels are sized to
# balance the engines.
set trunk_root_buffer BUFx12f_ASAP7_75t_SL
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                 BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_layers M5:M7

# The top's registers follow the engines' registers (pin arrival plus
# the view's insertion at the pin's slew) by this lag at SS. Delay cells
# in front of the register tree's root set it, the last one sized for
# the fine step. The HB delay cells are LVT, because the kit update bans
# their SLVT twins.
set register_lag 20
set register_delay_buffer BUFx4_ASAP7_75t_L
set register_delay_sizes {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                          BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set register_delay_step 20
set register_delays_most 12

# The regionizer capture flops get a clock branch of their own from the
# clock pin, delayed until the worst reference and capture pair leads
# by capture_lead with OCV at SS
set capture_pattern {u_ingress.g_link*.u_skid.capture_[dv]a*}
set capture_lead 142
set capture_root_buffer BUFx12_ASAP7_75t_L
set capture_delay_buffer BUFx4_ASAP7_75t_L
set capture_delay_sizes {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                         BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set capture_delay_step 20
set capture_delays_most 20
set capture_pad_buffer BUFx2_ASAP7_75t_L
set capture_pad_delay 10

# The core reset's distribution is rebuilt from chains of strong
# buffers, one a group of loads, with a buffer every 60 um
set reset_source {u_core_reset_sync.rst_out_n*}
set reset_root_buffer BUFx16f_ASAP7_75t_L
set reset_buffer BUFx12f_ASAP7_75t_L
set reset_buffer_spacing 60.0

# Routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing ECO
# A hold miss is padded by buffers in front of its endpoint only while
# setup keeps its margin.
set eco_hold_margin 2
set eco_pad_buffer BUFx2_ASAP7_75t_L
set eco_pad_setup 30
set eco_pad_most 3
set eco_swap_rounds 6
# Paths under the specification's setup margin at sign-off (about 15 ps)
# get their logic swapped to SLVT, so that the kit update can be closed
# without new cells.
set eco_swap_margin 15
set eco_port_buffer BUFx2_ASAP7_75t_L
set eco_unpad_rounds 4
set eco_unpad_room 12
