include = "signoff/attn_head.limits.toml"
design = "designs/attn_head.json"
patience = 4

[files]
synth = "build/attn_head/synth.v"
odb = "build/attn_head/final.odb"
gds = "build/attn_head/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_head_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_head_shift.sdc"]

# Partition budgets: every port is registered on both sides of the boundary,
# so each side starts with half a period.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# A scan pin's path runs on through the top to a top port with no top flop
# between, so the partition keeps a quarter of the period and the top's
# repeated run takes 75%, in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 75]
output_pct = [0, 75]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The partition is tested where it stands, so the top's memories appear in
# its bench.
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

# HAND-OFF VIEWS
# The committed views (make handoff-views) equal the ones that make handoff
# has just built from the final database.
[[rebuilt]]
committed = "handoff/attn_head/*.lef"
built = "build/handoff/attn_head/*.lef"

[[rebuilt]]
committed = "handoff/attn_head/*.lib"
built = "build/handoff/attn_head/*.lib"

[[rebuilt]]
committed = "handoff/attn_head/*.sdc"
built = "build/handoff/attn_head/*.sdc"

[[rebuilt]]
committed = "handoff/attn_head/*.v.gz"
built = "build/handoff/attn_head/*.v.gz"

[[rebuilt]]
committed = "handoff/attn_head/*.txt"
built = "build/handoff/attn_head/*.txt"

[[rebuilt]]
committed = "handoff/attn_head/pins.rst"
built = "build/handoff/attn_head/pins.rst"
