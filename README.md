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

Figures of `attn_head` come from its sign-off run `route4` (`runs/route4.rst`),
built by the flow of commit 8726c0b. The top, `attn_engine`, has not been
routed on its new floorplan: its last routed database is the first pass's
`route3` (`runs/route3.rst`, flow of commit e26616e, on the earlier
partition), and the figures of the new floorplan go as far as global route
in trial `trial5` (`runs/route5.rst`). The RTL is that of commit d233155.

| Target | Limit | `attn_head` (`route4`) | `attn_engine` |
|---|---|---|---|
| Clock, core_clk | 1071.8 ps | setup +18.8 ps at SS, hold +15.5 ps at FF, extracted; shift setup +753.3 ps | `route3`: setup -30.0 ps at SS (scan_out ports), hold -4.0 ps at FF; `trial5` after the tree's repair, on estimates: setup +14.5 ps, hold +7.7 ps |
| Chunk period (`chunk_cycles`) | 4,400 cycles | 4,247 in the workload run | 4,247 |
| Cells (plan, corrected to the measured size with `LANES` = 16) | about 30,000 and 14,600 synthesized | 29,808 synthesized, 34,958 placed | 14,577 synthesized; `trial5` 16,289 at placement, 2,113 hold buffers at the tree (3,347 in `route3`) |
| Cells (locked ceiling, twice the first plan) | 52,000 and 30,000 | passes `size` | passes `size` (`route3`) |
| Die area (goal) | 13,700 and 76,500 um2 | 13,558.7 um2 | 75,729 um2 (301.27 x 251.37 um) |
| Utilization at global placement (project's definition) | 52% | 52.0% | 30.0% of the spine (`trial5`) |
| SLVT share (`scripts/check_floorplan.py`) | 25% of cells | 0% at placement | 0% at placement (`trial5`); 0.8% in `route3` |
| Port-register skew | 5% of the period (53.6 ps) | 23.2 ps | 72.2 ps in `route3` (pending) |
| Static IR drop | 0.8% and 2.2% | 0.40% | 2.26% in `route3` (pending); 1.77% in a trial of the new grid |
| Power on the workload | none | 30.9 mW (18.6 mW in the SRAMs, at their stated figures) | 143.0 mW (`route3`) |
| DRC, LVS | no marker beyond stock | pass, pass | pass, pass (`route3`) |
| Scan shift (own check) | every chain | 4 chains pass (`route4`) | 21 chains pass (`route3`) |
| Flat timing (own check) | met | see `attn_engine` | not run on the new floorplan; fails on `route3` (-21.3 ps at SS, -4.0 ps at FF) |

Insertion delay and skew per clock and level come from
`scripts/clock_report.tcl`; on `route2` and `route3` the partition's flops
arrive about 50 ps after the top's own at SS, which only flat timing sees.
SRAM timing rests on typical-only views with a 10% derate, so every timing
figure through an SRAM is an estimate.

## Status

- `attn_head` is signed off: `signoff run signoff/attn_head.toml` gives
  SIGNOFF PASS (28 checks) on the database of `route4`, built by the
  committed flow. Its four scan chains start and end on flops at their
  pins, with 75% of the period outside its scan ports in both modes, and
  `scan_en` is timed in shift mode. The tree and routing stages of that
  build read `flow/cts.tcl` and `flow/global_route.tcl` before their last
  edits, which add only branches that the partition does not take; a
  rebuild to confirm an identical database was not run.
- `attn_engine` is not signed off. Its floorplan now has the south ports
  and `m_axis_tready` in the mouths of the center channel with repeaters up
  the channel, the output stage at the spine's east end, and M7 straps at
  7.2 um; its tree stage taps the SRAM clocks 40 ps early and sets hold
  margins by endpoint class. A trial build reached the clock tree with the
  floorplan checks passing, and through global route (`runs/route5.rst`);
  it was not routed in detail or signed off, so the four items on `signoff/pending` still describe the first pass's
  routed top.
- The timing ECO stage (`flow/eco.tcl`) edits from its own reports and was
  proved on the first pass's partition (`runs/eco_stage.rst`); it has not
  been run on a routed top.
- The I/O ECO revision (`attn_engine_eco`): its SDC, sign-off configuration,
  script and own checks exist, and its trial ran on the first pass's base
  through global route (`runs/eco_trial.rst`). It has no routed database and
  no sign-off.
- Hand-off: `make handoff` writes the views of each level; they are not yet
  committed under `handoff/`, and `doc/handoff.rst` holds placeholders for
  the figures of the signed databases.
- Open beyond the pending list: the top's sign-off feeds each rail over its
  whole M9 straps; with feed points every 40 um as the plan models the
  bumps, the trial grid read 4.41%, so the 2.2% share rests on the strap
  feed. Release 1.0 has not been made.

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
| `make handoff` | The integration views of each level in `build/handoff/` |
| `make eco-trial`, `make eco-final` | The I/O ECO revision from the base's routed database, through global route or to GDS |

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
