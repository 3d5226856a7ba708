# puppi_engine: the sector engine partition, hardened once and placed six times
kind = "block"
kit = "asap7"
cells = 88000                      # twice the planned 44,000 cells of one engine

[timing]
max_delay_ns = 0.6944              # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6944                 # core clock, 1.44 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 0.6                  # the engine's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 0.9
macro_mw.fakeram7_128x64 = 1.6

# Outline at RTL freeze: 194.184 x 122.040 um die from 62% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 23700
