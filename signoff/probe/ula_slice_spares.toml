# The trial of the spares (make spares-probe): a metal-only change on the
# slice's final layout, judged only by the [frozen] check against it.
include = "signoff/ula_slice.limits.toml"
name = "ula_slice"
design = "designs/ula_slice.json"

[files]
synth = "build/ula_slice/synth.v"
def = "build/spare_probe/ula_slice/final.def"
gds = "build/spare_probe/ula_slice/final.gds"

[frozen]
start = "build/ula_slice/final.def"
keep = ["base_layers"]
reason = "a metal-only change keeps every cell in its place, fill included"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
