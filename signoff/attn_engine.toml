include = "signoff/attn_engine.limits.toml"
design = "designs/attn_engine.json"
patience = 8

[files]
synth = "build/attn_engine/synth.v"
odb = "build/attn_engine/final.odb"
gds = "build/attn_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine_shift.sdc"]

# Scan ports take the stream budget, and the stream and bus budgets of the
# functional mode hold in shift too.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[macro]]
name = "attn_head"
lef = "build/attn_head/attn_head.lef"
gds = "build/attn_head/final.gds"
lib = { slow = "build/attn_head/attn_head_ss.lib", fast = "build/attn_head/attn_head_ff.lib", typical = "build/attn_head/attn_head_tt.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
