include = ["signoff/engine.limits.toml", "signoff/engine-$variant.toml", "signoff/engine-power-sources.toml"]
name = "engine-$variant"
design = "designs/engine.json"
patience = 4

[vars]
variant = "base"
slice = "base"   # revision of the slice views, qnan for engine-qnan
slice_run = "base"   # the slice's sign-off run: qnan for engine-qnan, yield for engine-yield, whose bench is the yield RTL

[files]
synth = "build/engine/$variant/synth.v"
odb = "build/engine/$variant/final.odb"
gds = "build/engine/$variant/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "reduction_slice"
lef = "build/slice/$slice/abstract/reduction_slice.lef"
gds = "build/slice/$slice/final.gds"
lib = { slow = "build/slice/$slice/abstract/reduction_slice_slow.lib", typical = "build/slice/$slice/abstract/reduction_slice_typical.lib", fast = "build/slice/$slice/abstract/reduction_slice_fast.lib" }
report = "build/signoff/slice-$slice_run/report.json"

[[mode]]
name = "func"
sdc = ["flow/engine/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/engine/engine.sdc"]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_start.acknowledge", "u_control.u_start.request", "u_control.u_status.acknowledge", "u_control.u_status.snapshot_request"]
reason = "four-phase start and status handshakes, each request and acknowledge through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
modes = ["func"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer in the fclk domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "engine reset, asserted asynchronously and released through the engine's, both strips' and the fabric side's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_start.config_length", "u_control.u_start.config_bf16", "u_control.u_start.config_interior_tree", "u_control.u_start.config_message"]
reason = "configuration shadow, written before the start request rises and held until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status.snapshot_busy", "u_control.u_status.snapshot_count"]
reason = "status snapshot, written before the snapshot request rises and held until its acknowledge returns"

# STRUCTURE
# Only the identification register (0x4152_0001) reaches read-data bits 21 to 31, and it sets bits
# 22, 24 and 30 alone, so the other eight read as zero in every register.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "reserved register bits, read as zero in every register of the map"

# Every register is a 32-bit word. The slave decodes word addresses, takes every transfer as a
# word, tells a transfer from IDLE and BUSY by htrans[1] alone, and has no writable bit above
# bit 20 (the 21-bit length).
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "byte-address bits, transfer size and the SEQ bit of a word-only register slave, and write-data bits above the widest register"
