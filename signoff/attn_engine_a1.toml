# The limits, and the feed points of the IR analysis (the SoC bumps).
include = ["signoff/attn_engine.limits.toml", "signoff/attn_engine.sources.toml"]
name = "attn_engine_a1"
design = "designs/attn_engine_a1.json"
patience = 8

# Stepping A1 changes the function, so the patched RTL, synthesized on its
# own, is the reference for equivalence.
[files]
synth = "build/attn_engine_a1/synth.v"
odb = "build/attn_engine_a1/final.odb"
gds = "build/attn_engine_a1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_engine_a1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine_a1_shift.sdc"]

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

# FROZEN BASE
# A metal-only stepping of A0: every cell, spares and fill included, keeps
# its master and place, and only connections and wires change. M8 and M9
# belong to the SoC's grid.
[frozen]
start = "build/attn_engine/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "stepping A1 is a metal-only change of A0's masks, made with spare cells"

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

# AHB-Lite inputs that the slave does not decode (the interface note,
# section on the bus): bursts are taken beat by beat as single transfers
# and the protection attributes are ignored.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores HBURST and HPROT, and takes each beat of a burst as a single transfer; HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which both get a zero-wait OKAY"

# CLOCK-DOMAIN CROSSINGS
# core_clk and fabric_clk are unrelated. The register bus crosses by a
# toggle handshake: the fabric side holds the request (word, write, data)
# and flips req_toggle; the core side synchronizes the toggle, acts on its
# edge and answers with ack_toggle after holding the read data and error
# flag; the fabric side synchronizes that and only then takes the answer.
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
committed = "handoff/attn_engine_a1/*.lef"
built = "build/handoff/attn_engine_a1/*.lef"

[[rebuilt]]
committed = "handoff/attn_engine_a1/*.lib.gz"
built = "build/handoff/attn_engine_a1/*.lib.gz"

[[rebuilt]]
committed = "handoff/attn_engine_a1/*.sdc"
built = "build/handoff/attn_engine_a1/*.sdc"

[[rebuilt]]
committed = "handoff/attn_engine_a1/*.v.gz"
built = "build/handoff/attn_engine_a1/*.v.gz"

[[rebuilt]]
committed = "handoff/attn_engine_a1/*.txt"
built = "build/handoff/attn_engine_a1/*.txt"

[[rebuilt]]
committed = "handoff/attn_engine_a1/pins.rst"
built = "build/handoff/attn_engine_a1/pins.rst"
