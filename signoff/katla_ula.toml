include = ["signoff/katla_ula.limits.toml", "signoff/katla_ula_bumps.toml"]
design = "design.json"

[files]
synth = "build/katla_ula/synth.v"
def = "build/katla_ula/final.def"
gds = "build/katla_ula/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/katla_ula.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/katla_ula.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["bin_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "ula_slice"
lef = "build/ula_slice/ula_slice.lef"
gds = "build/ula_slice/final.gds"
lib = { slow = "build/ula_slice/ula_slice_slow.lib", typical = "build/ula_slice/ula_slice_typical.lib", fast = "build/ula_slice/ula_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside pins, asserted asynchronously and released through two-flop reset synchronizers that stay off the scan chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req"]
reason = "the bridge's request strobe, from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.alive"]
reason = "the bridge's acknowledge and the core-alive flag, from clk into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_write", "u_bridge.req_window", "u_bridge.req_slice", "u_bridge.req_space", "u_bridge.req_index", "u_bridge.req_wdata"]
reason = "request fields, loaded before the request rises and held while it is high; clk reads them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_error", "u_bridge.ack_rdata"]
reason = "answer fields, loaded before the acknowledge rises and held while it is high; pclk reads them after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data, whose setup the constraints cut outside shift: in func scan_en is held low, so every scan flop in the slices selects D and no register takes scan_in; the slice's own run finds no crossing from its scan_in there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "APB addresses are word aligned, and the block ignores the protection type"

[[goal]]                       # release 1.1, with clock gating: 656.4 mW in 1.0
figure = "power_mw"
max = 550

[[mutants.keep]]
module = "clock_gate"
reason = "a wrapper of one kit cell: its enable is mutated where it is formed, and its test enable, which no functional run raises, is checked by the scan-shift simulation with every enable held low"
