include = ["signoff/engine.limits.toml", "signoff/engine-$variant.toml"]
name = "engine-$variant"
design = "designs/engine.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/engine/$variant/synth.v"
odb = "build/engine/$variant/final.odb"
gds = "build/engine/$variant/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "reduction_slice"
lef = "build/slice/base/abstract/reduction_slice.lef"
gds = "build/slice/base/final.gds"
lib = { slow = "build/slice/base/abstract/reduction_slice_slow.lib", typical = "build/slice/base/abstract/reduction_slice_typical.lib", fast = "build/slice/base/abstract/reduction_slice_fast.lib" }
report = "build/signoff/slice-base/report.json"

[[mode]]
name = "func"
sdc = ["flow/engine/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/engine/engine.sdc"]
