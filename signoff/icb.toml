include = "signoff/icb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/icb.v"
odb = "build/final/icb.odb"
gds = "build/final/icb.gds"

[[mode]]
name = "func"
sdc = ["constraints/icb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icb_shift.sdc"]

# The Liberty copies have the power groups removed and timing unchanged (make power-views), so
# that power and IR take the specification's macro power alone.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib = "build/views/fakeregfile_64x64.lib"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# the clock gate bench binds a probe to every gate cell, which the design's own bench may not do
[[extra_bench]]
top = "icb_gate_tb"
files = ["tb/icb_gate_tb.sv"]

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]"
]
reason = "registers are word aligned and 8 bits wide at most, so the byte offset and the upper write-data bits are not decoded"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously at the clear pins of its own two-stage synchronizer (u_reset_sync on clk, u_preset_sync on pclk) and released on the second edge of that clock"

# pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_req_reg", "u_apb_regs.read_req_reg"]
modes = ["func"]
reason = "request toggles of the control and counter-read handshakes, each into a two-flop icb_sync_cell in u_clk_bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_hold*", "u_apb_regs.read_index*"]
modes = ["func"]
reason = "the control word and the counter index are loaded before their request toggles and held until the acknowledge returns, and u_clk_bridge samples them only when the synchronized request differs from its acknowledge"

# clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_bridge.ctrl_ack_reg", "u_clk_bridge.read_ack_reg", "u_reset_sync.stages*"]
modes = ["func"]
reason = "acknowledge toggles of both handshakes and the synchronized clk reset (the clk domain in reset, as seen by the APB slave), each into a two-flop icb_sync_cell in u_apb_regs"

[[crossing]]
scheme = "qualified"
from = ["u_clk_bridge.read_data*"]
modes = ["func"]
reason = "the holding register is loaded before the acknowledge toggles and stays stable until the next request, and u_apb_regs takes it into prdata only after the synchronized acknowledge"

# scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the chains pass through the synchronizer stages as plain scan flip-flops, and no functional crossing is active while scan_en is high"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, from scan_in[k] through the flops' SI and QN to scan_out[k], and each scan_out is gated by scan_en at its port buffer; before stitching scan_in drives nothing and scan_out is tied low"
