include = "signoff/puppi_top.limits.toml"
design = "designs/puppi_top.json"
patience = 2

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/puppi_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/puppi_top.sdc"]

[[macro]]
name = "puppi_engine"
lef = "build/engine/puppi_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/puppi_engine_SS.lib", typical = "build/engine/puppi_engine_TT.lib", fast = "build/engine/puppi_engine_FF.lib" }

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

# Register port handshake between csr_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level", "u_csr.done_level", "u_csr.beat"]
reason = "four-phase request and done levels, and a toggle at each csr_clk edge that the core counts after its own reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.command_write", "u_csr.command_addr", "u_csr.command_wdata", "u_csr.core_rdata"]
reason = "the command is held from its request edge until a csr_clk edge after the request level has fallen, and the core takes it only while the synchronized request is high, three beats of csr_clk after its own reset; the read data is written only in an access begun after those beats and holds from the rise of done until the core sees the request fall, and the port takes it only when the synchronized done is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
reason = "asserted asynchronously at the port and released through a two-flop synchronizer in its own domain"

# Regionizer capture flops, clocked ahead of the register mean
[[timing.offset]]
name = ["u_ingress.g_link*.u_skid.capture_data*", "u_ingress.g_link*.u_skid.capture_valid*"]
reason = "the capture flops of the rgn* inputs have a clock branch of their own that arrives about 110 ps ahead of the register mean at SS, because 5% OCV on a reference and a capture clock of about 550 ps leaves the 451 ps input budget no hold window at the mean"

[[allow]]
what = "unread_input"
names = ["vtx_data[60]", "vtx_data[61]", "vtx_data[62]", "vtx_data[63]"]
reason = "bits 63 to 60 of the vertex word are ignored by the specification's word format"
