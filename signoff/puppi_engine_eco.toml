include = "signoff/puppi_engine.limits.toml"
design = "designs/puppi_engine.json"

# Build folder, which -D build=... moves for a copy of the builds
[vars]
build = "build"

# The ECO changes no function, so the frozen synthesized netlist stands
[files]
synth = "$build/engine/synth.v"
def = "$build/engine_eco/final.def"
gds = "$build/engine_eco/final.gds"

# Corners on the updated extraction rules
[[corner]]
name = "SS"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["flow/puppi_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/puppi_engine.sdc"]

# Engine ports: the top keeps 55% of the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.382]
output_ns = [0.0, 0.382]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the engine's configuration registers are at most 17 bits wide, and the 32-bit bus is shared with the top's own registers"

# Frozen engine, read from its DEF
[frozen]
start = "$build/engine/final.def"
keep = ["pins", "pin_order", "outline"]

# Changed standard cells, at most 8% of them
# Replaced banned cells count among the resized ones here, so the bound
# is kept with them included.
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 8.0
