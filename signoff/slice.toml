include = ["signoff/slice.limits.toml", "signoff/slice-$variant.toml"]
name = "slice-$variant"
design = "designs/slice.json"

[vars]
variant = "base"

[files]
synth = "build/slice/$variant/synth.v"
odb = "build/slice/$variant/final.odb"
gds = "build/slice/$variant/final.gds"

# The top registers every slice input and output at the column, so half a period is left on
# each side of the slice boundary.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/slice/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slice/slice.sdc"]
