# The trial of the spares (make spares-probe): a metal-only change on the
# top's final layout, judged only by the [frozen] check against it.
include = "signoff/katla_ula.limits.toml"
name = "katla_ula"
design = "design.json"

[files]
synth = "build/katla_ula/synth.v"
def = "build/spare_probe/katla_ula/final.def"
gds = "build/spare_probe/katla_ula/final.gds"

[frozen]
start = "build/katla_ula/final.def"
keep = ["base_layers"]
reason = "a metal-only change keeps every cell in its place, fill included"

[[macro]]
name = "ula_slice"
lef = "build/ula_slice/ula_slice.lef"
gds = "build/ula_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
