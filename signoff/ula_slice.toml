include = "signoff/ula_slice.limits.toml"
design = "designs/ula_slice.json"

[files]
synth = "build/ula_slice/synth.v"
def = "build/ula_slice/final.def"
gds = "build/ula_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ula_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ula_slice.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["bin_*", "cfg_*", "ctl_*", "rpt_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.02, 0.64]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.02, 0.64]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["bin_tag[13]", "bin_tag[14]", "bin_tag[15]"]
reason = "the interface ignores tag bits 15:13"

[[goal]]                       # release 1.1, with clock gating: 107.8 mW in 1.0
figure = "power_mw"
max = 90

[[mutants.keep]]
module = "clock_gate"
reason = "a wrapper of one kit cell: its enable is mutated where it is formed, and its test enable, which no functional run raises, is checked by the scan-shift simulation with every enable held low"
