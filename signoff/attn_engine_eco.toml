# The limits, and the feed points of the IR analysis (the SoC bumps).
include = ["signoff/attn_engine.limits.toml", "signoff/attn_engine.sources.toml"]
name = "attn_engine_eco"
design = "designs/attn_engine.json"
patience = 8

# The ECO reads the base revision and writes its own database. Both roots
# can be moved with -D, for a trial on a copy of the base.
[vars]
base_root = "build"
eco_root = "build"

# The ECO changes no function, so the base's synthesized netlist stays the
# reference for equivalence.
[files]
synth = "$base_root/attn_engine/synth.v"
odb = "$eco_root/attn_engine_eco/final.odb"
gds = "$eco_root/attn_engine_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_engine_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine_eco_shift.sdc"]

# STREAM BUDGETS
# The revision's own budgets in the functional mode. The bus keeps 45%, and
# shift mode keeps the base's budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0, 52]
output_pct = [0, 52]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Scan ports take the base's stream budget, and the stream and bus budgets
# of the base's functional mode hold in shift.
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

# FROZEN BASE
# Only the output stream's pins move, so every other pin keeps its shape and
# place. Cells may be added, resized and moved on data paths, and nets
# rerouted, so netlist, placement and wires are not held.
[frozen]
start = "$base_root/attn_engine/final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
layers = ["M8", "M9"]
except = ["m_axis_*"]
reason = "the ECO moves the m_axis_ pins from the north edge to the east edge; the port list and every other pin stay as in the base"

[[macro]]
name = "attn_head"
lef = "$base_root/attn_head/attn_head.lef"
gds = "$base_root/attn_head/final.gds"
lib = { slow = "$base_root/attn_head/attn_head_ss.lib", fast = "$base_root/attn_head/attn_head_ff.lib", typical = "$base_root/attn_head/attn_head_tt.lib" }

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

# AHB-Lite inputs that the slave does not decode (the interface note,
# section on the bus): bursts are taken beat by beat as single transfers
# and the protection attributes are ignored.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores HBURST and HPROT, and takes each beat of a burst as a single transfer; HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which both get a zero-wait OKAY"

# CLOCK-DOMAIN CROSSINGS
# The base's crossings, unchanged by the ECO.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req_toggle_reg", "u_core_regs.ack_toggle_reg", "u_sequencer.chunk_active_reg", "u_sequencer.init_busy_reg"]
reason = "handshake toggles and the two status bits read by the bus, each through a two-flop synchronizer (attn_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.req_word[*]_reg", "u_ahb_regs.req_write_reg", "u_ahb_regs.req_wdata[*]_reg"]
reason = "request fields are held from the toggle's flip until the acknowledge returns; the core side reads them only on the edge of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata[*]_reg", "u_core_regs.ack_error_reg"]
reason = "answer fields are held from before the acknowledge toggle's flip until the next request; the fabric side reads them only when the synchronized acknowledge equals the request toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg"]
reason = "core reset, asserted asynchronously and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ahb_hresetn"]
to = ["u_core_regs.u_fabric_reset_sync.stage1_reg"]
reason = "the bus reset holds the core half of the handshake in reset through a synchronizer in core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n_reg"]
reason = "the synchronized core reset holds the fabric half of the handshake in reset through a synchronizer in fabric_clk"

# In shift mode test_mode bypasses both reset synchronizers, so each reset
# reaches its registers straight from its pin (core_rst_n, ahb_hresetn) or
# from the core's synchronized reset (rst_n_reg into the fabric side). The
# tester holds every reset inactive for the whole shift, so none of them
# changes while a clock runs.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ahb_hresetn", "rst_n_reg"]
reason = "scan shift: test_mode bypasses the reset synchronizers and the tester holds the resets inactive throughout the shift"

# HAND-OFF VIEWS
# The committed views (make handoff-views) equal the ones that make handoff
# has just built from the final database.
[[rebuilt]]
committed = "handoff/attn_engine_eco/*.lef"
built = "build/handoff/attn_engine_eco/*.lef"

[[rebuilt]]
committed = "handoff/attn_engine_eco/*.lib.gz"
built = "build/handoff/attn_engine_eco/*.lib.gz"

[[rebuilt]]
committed = "handoff/attn_engine_eco/*.sdc"
built = "build/handoff/attn_engine_eco/*.sdc"

[[rebuilt]]
committed = "handoff/attn_engine_eco/*.v.gz"
built = "build/handoff/attn_engine_eco/*.v.gz"

[[rebuilt]]
committed = "handoff/attn_engine_eco/*.txt"
built = "build/handoff/attn_engine_eco/*.txt"

[[rebuilt]]
committed = "handoff/attn_engine_eco/pins.rst"
built = "build/handoff/attn_engine_eco/pins.rst"
