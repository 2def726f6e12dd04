# Mascoutah-ATTN

Mascoutah-ATTN is the streaming self-attention engine of a phone SoC's speech
NPU. It runs the attention of a streaming Conformer encoder over chunks of 16
audio frames, with 4 heads of 32 dimensions in INT8, each query attending to
the 128 most recent keys of its head. It is built in ASAP7 at 933 MHz
(1071.8 ps) as a top level, `attn_engine`, that holds four copies of one
hardened partition, `attn_head`. The input and output are 256-bit AXI4-Stream
ports and the registers sit on 32-bit AHB-Lite.

![attn_engine routed, with the four attn_head copies, the spine and its clock tree in white](runs/route3_attn_engine.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the findings of the design
review and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures of `attn_head` come from its sign-off run `route2`
(`runs/route2.rst`), and those of `attn_engine` from its sign-off run
`route3` (`runs/route3.rst`). The RTL is that of commit d233155. The
partition's database was built by the flow of commit 677d0d0; the top's by
that of commit e26616e. The flow commits between them leave the
partition's own flow unchanged but for hold repair after its clock tree,
which may now use the kit's delay cells, so a rebuild from a clean checkout
can differ there from the signed partition.

| Target | Limit | `attn_head` | `attn_engine` |
|---|---|---|---|
| Clock, core_clk | 1071.8 ps | setup +42.3 ps at SS, hold +7.9 ps at FF, extracted | setup -30.0 ps at SS (three scan_out ports), hold -4.0 ps at FF (five SRAM data inputs), extracted; internal paths and the shift mode's setup met (+52.3 ps) |
| Chunk period (`chunk_cycles`) | 4,400 cycles | 4,247 in the workload run | 4,247 |
| Cells (plan) | 26,000 and 15,000 | 29,808 synthesized, 37,391 placed | 14,577 synthesized, 20,222 placed after the tree and 3,347 hold buffers |
| Cells (locked ceiling, 1.5x) | 52,000 and 30,000 | passes `size` | passes `size` |
| Utilization at global placement | 52% | 52.0% | 27.2% of the spine |
| SLVT share | 25% of cells | 0% | 157 of 20,222 cells (0.8%) |
| Static IR drop | 0.8% and 2.2% | 0.48% | 2.26% (misses, pending) |
| Power on the workload | none | 31.0 mW (18.6 mW in the SRAMs, at their stated figures) | 143.0 mW, 138.8 mW of it in the SRAMs and the four partitions' own runs |
| Line and branch coverage | 90% | 99.0% and 97.8% | 99.8% and 99.5% |
| Mutants caught | 85% and 70% | 90% and 90% | 97% and 75% |
| DRC, LVS | no marker beyond stock | pass, pass | pass (0 beyond 75,841 stock markers, on 162 of 806 windows), pass |
| Scan shift (own check) | every chain | 4 chains pass | 21 chains pass |
| Flat timing (own check) | met | see `attn_engine` | fails: func setup -21.3 ps at SS (a scan path into `u_head2`'s first scan flop, which the hierarchical view keeps inside the partition's port budget), hold -4.0 ps at FF (the SRAM inputs that sign-off also finds); 1 (func) and 8 (shift) reset-path endpoints counted as unconstrained |

SRAM timing rests on typical-only views with a 10% derate, so every timing
figure through an SRAM is an estimate.

## Status

The specification, reference model, RTL, testbench, constraints and the
flow to GDS exist for both levels, and CI is green. The RTL is frozen from
commit d233155: a change now needs a reason from a report, a review or a
failing test. The die is 301.27 x 251.37 um (75,730 um2), as the utilization
rule and the spine give for the current synthesis.

- `attn_head` is signed off: `signoff run signoff/attn_head.toml` gives
  SIGNOFF PASS (27 checks passed, the rest not applicable). Its `rtl`
  failure of the first route was a naming fault of synthesis, which merged
  the score array's sixteen products into two wide words; synthesis now maps
  each array element to flops of its own.
- `attn_engine` is routed to GDS with 0 router violations, and
  `signoff run signoff/attn_engine.toml --record` gives SIGNOFF OPEN: 25
  checks pass (DRC, LVS, routing, crossings, rtl, equiv, gatesim, levels,
  power among them), and four are open on `signoff/pending`, each with its
  figure and cause: `slack` (three scan_out ports -30.0 ps at SS, five SRAM
  data inputs -4.0 ps at FF), `clocks` (port skew 72 ps against 54 ps),
  `electrical` (106 pins over the slew limit, on the south-edge ports'
  unbuffered runs over the partitions) and `ir` (2.26% against 2.2%).
  Nothing at this level is signed off.
- Own checks: scan shift passes at both levels, the four-state reset
  simulation and the floorplan checks pass, and flat timing fails: setup -21.3 ps at SS on a scan path from the top
  into `u_head2`'s first scan flop, which only flat timing sees; hold
  -4.0 ps at FF on the SRAM inputs that sign-off also finds; and reset-path
  endpoints that the script counts as unconstrained, a weakness of the
  script, which does not yet exempt them.
- The timing ECO stage (`flow/eco.tcl`) runs on the routed database but can
  only swap threshold flavours in place: resizing with reroute stopped in
  the router at the top and crashed on the partition, and `repair_timing`
  crashed on the extracted top (`runs/route3.rst`).
- The ECO revision has not been started.

## Building

The flow needs the tools installed on the project's machines: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the sign-off command `signoff`. Sign-off of this design is `signoff run` on
`signoff/attn_head.toml` and `signoff/attn_engine.toml`, and only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition through global placement with its constraint checks, `signoff run --early` at both levels, and the project's floorplan, reset and negative checks |
| `make place` | Both levels through detailed placement |
| `make final` | Both levels to routed databases and GDS, with the partition's LEF and Liberty views |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` at each level and the project's own checks (several hours) |

Build results go to `build/`, which can be a link to a cache folder. The
continuous integration entry point is `.ci/run`, which installs what it needs
and runs `make ci`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the SRAM macros and the clock gate cell |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | Bench cases written by the model, and bad inputs for the project's checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions for sign-off |
| `runs/` | Run table, run records and layout pictures |
| `doc/` | Specification, interface, design review |
