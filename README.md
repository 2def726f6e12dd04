# Mascoutah-ATTN

Mascoutah-ATTN is the streaming self-attention engine of a phone SoC's speech
NPU. It runs the attention of a streaming Conformer encoder over chunks of 16
audio frames, with 4 heads of 32 dimensions in INT8, each query attending to
the 128 most recent keys of its head. It is built in ASAP7 at 933 MHz
(1071.8 ps) as a top level, `attn_engine`, that holds four copies of one
hardened partition, `attn_head`. The input and output are 256-bit AXI4-Stream
ports and the registers sit on 32-bit AHB-Lite.

![attn_head routed, with its clock tree in white](runs/route1_attn_head.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the findings of the design
review and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures of `attn_head` come from the sign-off run `route1` on commit
d233155 (`runs/route1.rst`), and those of `attn_engine` from its placement
`place1` (`runs/place1.rst`), which used an early abstract of the partition.

| Target | Limit | `attn_head` | `attn_engine` |
|---|---|---|---|
| Clock, core_clk | 1071.8 ps | setup +38.8 ps at SS, hold +13.9 ps at FF, extracted | setup +38.4 ps at SS after placement, ideal clock (estimate) |
| Chunk period (`chunk_cycles`) | 4,400 cycles | 4,247 in the workload run | 4,247 |
| Cells (plan) | 26,000 and 15,000 | 30,019 synthesized, 37,428 placed | 14,227 synthesized, 16,046 placed |
| Cells (locked ceiling, 1.5x) | 52,000 and 30,000 | passes `size` | not judged yet |
| Utilization at global placement | 52% | 52.7% | 27.1% of the spine |
| SLVT share | 25% of cells | 0% | 1 cell |
| Static IR drop | 0.8% and 2.2% | 0.60% | not run |
| Power on the workload | none | 31.0 mW (18.6 mW in the SRAMs, at their stated figures) | not run |
| Line and branch coverage | 90% | 99.0% and 97.8% | 99.8% and 99.4% |
| Mutants caught | 85% and 70% | 90% and 90% | 97% and 75% |
| DRC, LVS | no marker beyond stock | pass, pass | not run |

SRAM timing rests on typical-only views with a 10% derate, so every timing
figure through an SRAM is an estimate.

## Status

The specification, reference model, RTL, testbench, constraints and the
flow to GDS exist for both levels, and CI is green. The RTL is frozen from
commit d233155: a change now needs a reason from a report, a review or a
failing test. The die is 301.59 x 251.37 um (75,812 um2), as the utilization
rule and the spine give.

Nothing is signed off yet:

- `attn_head` passes 27 sign-off checks, and `rtl`, where 16 bits of one
  lane's product register read as differing from the RTL, stands on
  `signoff/pending`, so its verdict is SIGNOFF OPEN.
- `attn_engine` was placed and clock-tree built on the routed partition's
  views, but its global route overflows over `u_head1`, where the north
  output pins can be reached only on M7 (`runs/route1_engine.rst`). It has no
  routed database or GDS yet, and its sign-off has not run.
- The project's scan shift simulation passes on the routed partition. Flat
  timing across the levels has not run, since the top is not routed.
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
