# puppi_top: the top level, with the six engines as hardened blocks
kind = "block"
kit = "asap7"
cells = 56000                      # twice the planned 28,000 cells of the top's own logic

[timing]
max_delay_ns = 0.6944              # longest bound on a crossing or an asynchronous input

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6944                 # core clock, 1.44 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 20.0                   # register port, 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.021]

# Regionizer links, west edge: 65% of the period outside
[[timing.port]]
name = "rgn*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Vertex hypotheses, north edge
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Output links, east edge
[[timing.port]]
name = "out*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Register port, south edge, on csr_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Test and other ports in functional mode, which carry no traffic there
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 2.4                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: one event every 648 cycles, sustained
[[goal]]
figure = "bench_cycles_per_event"
max = 648

# Latency: last input to last output of an event without bank conflicts
[[goal]]
figure = "bench_latency_cycles"
max = 720

# Outline at RTL freeze: 441.450 x 404.460 um die around the 2x3 engine array
[[goal]]
figure = "die_area_um2"
max = 178550
