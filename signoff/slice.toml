include = ["signoff/slice.limits.toml", "signoff/slice-$variant.toml"]
name = "slice-$variant"
design = "designs/slice.json"

[vars]
variant = "base"

[files]
synth = "build/slice/$variant/synth.v"
odb = "build/slice/$variant/final.odb"
gds = "build/slice/$variant/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/slice/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slice/slice.sdc"]
