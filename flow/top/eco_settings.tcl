# puppi_top kit update ECO settings

# Vt twins
# A banned SLVT cell is replaced by the twin that eco_slow_twin names.
set eco_fast_twin {_ASAP7_75t_L$ _ASAP7_75t_SL}
set eco_slow_twin {_ASAP7_75t_SL$ _ASAP7_75t_L}
set eco_swap_rounds 4

# Electrical repair
set eco_slew_margin 0
set eco_cap_margin 0

# Setup repair
# The margin covers the difference between the flow's timing and
# sign-off's on the extracted layout.
set eco_setup_margin 2
set eco_setup_passes 10
set eco_setup_buffering 1

# Hold repair
set eco_hold_margin 2
set eco_pad_buffer BUFx2_ASAP7_75t_L
set eco_pad_setup 30
set eco_pad_most 3
