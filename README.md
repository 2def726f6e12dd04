# Mascoutah-ATTN

Mascoutah-ATTN is the streaming self-attention engine of a phone SoC's speech
NPU. It runs the attention of a streaming Conformer encoder over chunks of 16
audio frames, with 4 heads of 32 dimensions in INT8, each query attending to
the 128 most recent keys of its head. It is built in ASAP7 at 933 MHz
(1071.8 ps) as a top level, `attn_engine`, that holds four copies of one
hardened partition, `attn_head`. The input and output are 256-bit AXI4-Stream
ports and the registers sit on 32-bit AHB-Lite.

![attn_engine of release 1.1 (run release11c): the four attn_head copies, the spine with its cells, and the center channel with the port repeaters](runs/release11c_attn_engine.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration note is
[doc/handoff.rst](doc/handoff.rst), and the findings of the design review and
the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from run `release11c` (`runs/release11c.rst`, leakage in
`runs/leakage2.rst`): `make signoff` with `--release` in a clean checkout
of commit 08349be, uninterrupted, whose sign-off part was run again at
commit 4eb6b45 once the new hand-off views were committed (that commit
changes no flow, constraint or configuration file), and the project's own
checks on the same databases. The RTL is that of commit d233155.

| Target | Limit | `attn_head` | `attn_engine` |
|---|---|---|---|
| Clock, core_clk | 1071.8 ps | setup +20.1 ps at SS, hold +19.5 ps at FF, extracted; shift setup +763.8 ps | setup +20.0 ps at SS, hold +2.5 ps at FF, extracted; shift setup +22.5 ps |
| Flat timing (own check, both netlists) | met | see `attn_engine` | func: setup +20.0 ps at SS, hold +2.5 ps at FF; shift: +22.5 ps, +2.5 ps |
| Chunk period (`chunk_cycles`) | 4,400 cycles | 4,247 in the workload run | 4,247 |
| Cells (plan, corrected to the measured size with `LANES` = 16) | about 30,000 and 14,600 synthesized | 29,808 synthesized, 35,320 placed | 14,577 synthesized, 19,974 placed |
| Cells (locked ceiling, twice the first plan) | 52,000 and 30,000 | passes `size` | passes `size` |
| Die area (goal) | 13,700 and 76,500 um2 | 13,558.7 um2 | 75,729 um2 (301.27 x 251.37 um) |
| Utilization at global placement (project's definition) | 52% | 52.8% | 30.2% of the spine (the partitions set the top's size) |
| Spare cells (`scripts/check_floorplan.py`) | about 1% of instances, a cluster within about 25 um of every logic cell | 310 spares and 62 ties in 31 clusters (0.89%), farthest logic cell 22.9 um | 236 spares and 52 ties in 26 clusters (1.20%), farthest logic cell 26.6 um (fails the check's 25 um) |
| Standard-cell leakage at TT and SS, 100 C (`scripts/leakage_report.tcl`) | at most half of release 1.0's | 0.0161 and 0.1605 mW (43.8% and 45.4% of 1.0's) | 0.0113 and 0.1108 mW (47.5% and 48.7% of 1.0's) |
| Threshold flavours at the final database (cells) | SLVT at most 25% | LVT 34.0%, RVT 65.5%, SLVT 0.5% | LVT 23.3%, RVT 75.7%, SLVT 1.0% |
| Port-register skew (sign-off, SS, functional mode) | 5% of the period (53.6 ps) | 23.2 ps | 25.8 ps (36.1 ps in the 1.1 candidate, 52.0 ps in 1.0) |
| Static IR drop | 0.8% and 2.2% | 0.41% | 1.62% at the bump points |
| Power on the workload | no higher than release 1.0's (30.9 and 143.0 mW) | 30.58 mW | 141.40 mW, the partitions at their own 30.58 mW |
| DRC, LVS | no marker beyond stock | pass, pass | pass, pass |
| Scan shift (own check) | every chain | 4 chains pass, 31 spare flops off the chains | 21 chains pass, through the partitions, 146 spare flops off the chains |
| Reset with unknown start state (own check) | no unknown after reset | see `attn_engine` | XPROP RESET PASS |

SRAM timing rests on typical-only views with a 10% derate, so every timing
figure through an SRAM is an estimate. Sign-off counts each SRAM at the
figure that the configuration states (2.0 mW for a 256x64) added to the
clock-pin energy and leakage of the SRAM's own Liberty (about 2.6 mW more),
so a 256x64 counts at about 4.65 mW and the partition's four at 18.6 mW;
power and IR are conservative by the Liberty's share. The IR figure draws
each partition's whole current at one node (`runs/ir_grid.rst`), and
assumes the SoC's mesh and bump lattice that the hand-off note states.

## Status

Release 1.1 (see Release below). Every level passes `signoff run --release`
on databases built from a clean checkout in one uninterrupted run, and the
pending list is empty. One of the project's own checks fails at the top
(spare reach, below).

- `attn_head` is signed off: SIGNOFF PASS, 30 checks with `--release`.
  Its databases up to the ECO stage are equal by md5 to those of the 1.1
  candidate (run `release11`); the leakage stage now keeps its clock cells.
- `attn_engine` is signed off: SIGNOFF PASS, 31 checks with `--release`.
  Port-register skew is fixed at its cause (design review R-4): the tree
  stage feeds a far register's own tap from the net with a pin nearest to
  it, and the ECO stage finds no port register to repair (25.8 ps). Hold
  at FF is +2.5 ps: routing left 341 endpoints of the normalizer's hold
  registers under the ECO stage's margin, and its one round repaired them
  with 175 RVT delay cells; why those paths came out worse than in the
  candidate build was not traced.
- The I/O ECO revision (`attn_engine_eco`) is signed off on the 1.1 base:
  SIGNOFF PASS, 32 checks with `--release`, with `frozen` against the
  base's `final.odb`: 1 cell resized and 4 moved, of at most 1,997; setup
  +20.0 ps at SS and hold +1.7 ps at FF at the ECO's budgets. The ECO trial
  on this base, run before the base was signed, met every port group's
  budget (`s_axis_` inputs setup +12.1 ps, hold +12.0 ps).
- Spares: about 1% of each level's instances in clusters of ten LVT cells,
  topped up after global routing's repair. The top's reach check fails by
  1.6 um on `wire6431`, a repeater that global routing's repair added: the
  top-up ran before legalization and leaves out cells on a blocked spot,
  where the repeater then stood. Every other spare check passes.
- Leakage: both levels meet the goal at both corners, the partition at
  43.8% and 45.4% of 1.0's standard-cell leakage (TT, SS), the top at 47.5%
  and 48.7%, with every clock-network cell, the tree builder's dummy loads
  included, at its flavour. The top's stage used up its candidates; its
  second attempt, which tries again the cells that a halving had sent back
  without evidence, took it from 50.0% (the candidate build) to 48.7%.
  Power on the workload stays under 1.0's at both levels.
- Hand-off: plain SDC per revision and mode, Liberty views with supply
  pins, port limits, leakage and shift-mode views. `make handoff-check`
  times the views alone in `sta` and gives sign-off's WNS and output-port
  slacks within 0.04 ps at all three levels.
- Own checks on the final databases: scan shift, reset simulation, flat timing (func setup +20.0 ps at SS, hold +2.5 ps at FF;
  the ECO revision's flat func setup +10.3 ps and hold +1.7 ps), the clock
  report and the ECO revision's own checks pass;
  the floorplan check passes at the partition and fails the top's spare
  reach.
- CI: `.ci/run` with an empty HOME printed `ci: 5 passed, 0 failed` in a
  clean clone of commit 08349be (677 s, the release's flow) and of commit
  e521263 (669 s, with the later spare top-up fix).

Open and weak points, with their records:

- The top's spare reach (above). A fix, the top-up after legalization,
  is in the flow after the release (commit 696724f) and not in release
  1.1; on a copy of the release's top tree it ran through global route
  (farthest logic cell 22.4 um), detailed route and two rounds of the ECO
  stage, not further (`runs/release11c.rst`). In that trial the ECO stage
  found one port register 40.1 ps early and moved its clock pin to another
  leaf net, so the tree-stage fix of R-4 is not proven on every placement.
- The top's hold margin at FF (+2.5 ps, +1.7 ps in the ECO revision)
  is smaller than in the candidate build (+5.3 ps), cause not traced.
- The project's flat timing of the ECO revision reads +10.3 ps of setup at
  SS on `u_stream_in.g_entry[1].u_gate.u_icg/ENA`, a clock gate that the
  tree stage taps for being 98 um from its leaf, where sign-off's WNS is
  +20.0 ps and the hand-off views' worst input port +22.3 ps; the
  difference was not traced (+20.0 ps in the candidate build).
- Leakage stage: the slew check after each batch reads only the swapped
  cells' own nets, and its ranking uses a fixed share of each cell's delay
  (`runs/leakage1.rst`).
- A rebuild of release 1.0's commit on this machine, in an earlier
  session, stopped in the top's ECO stage (router violations after a
  DRT-1231 retry); release 1.0's reproduction on this machine is open.
- SRAM timing on typical-only views; the IR figure's SoC assumptions; GDS
  and SPEF not committed (`make handoff` rebuilds them).
- Mutants: the survivors of release 1.0's draw are listed with reasons in
  `runs/mutants.rst`; the testbench is unchanged from release 1.0.

## Release

Release 1.1 is commit f1ca861: the flow of commit 08349be, the hand-off
views of commit 4eb6b45, the records of commit 8583ede and the hand-off
note of f1ca861, which change no flow, constraint or configuration file.
Later commits change the flow (the spare top-up above) and are not part of
it. Its databases are those of run `release11c`. `signoff run --release`,
in the recipe:

| Level | Verdict | Setup, SS | Hold, FF | Power | Record |
|---|---|---|---|---|---|
| `attn_head` | SIGNOFF PASS, 30 checks | +20.1 ps | +19.5 ps | 30.58 mW | 15 of 15 figures within 2% |
| `attn_engine` | SIGNOFF PASS, 31 checks | +20.0 ps | +2.5 ps | 141.40 mW | 16 of 16 figures within 2% |
| `attn_engine_eco` | SIGNOFF PASS, 32 checks | +20.0 ps | +1.7 ps | 141.39 mW | 16 of 16 figures within 2% |

`runs/signoff.csv` holds each level's figures from a `--record` run of the
same databases. The earlier 1.1 candidate (runs `release11` and
`release11b`, commit dd44415) was built with restarts and failed the top's
spare reach; it is not the release.

Release 1.0 is commit c81d737: the flow and configuration of commit
9e6a618, the README of commit 40498de and the records up to c81d737.
`git checkout c81d737` and `make signoff` are its build, and its figures
and `--release` runs are in `runs/release1.rst`.

The repository carries no tags, so each release is named and checked out by
its commit (`git checkout f1ca861` for release 1.1).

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
| `make signoff` | Everything from a clean checkout: both levels and the ECO revision to GDS, the hand-off views, `signoff run` at each level (`SIGNOFF_FLAGS=--release` for a release), the ECO's own checks and the project's own checks (about four hours on 8 threads) |
| `make project-checks` | The project's own checks on the final databases: floorplan, scan shift, reset simulation, flat timing, clock report |
| `make handoff-views` | Copies the small hand-off views of every level into `handoff/` (by hand, after a change that moves them) |
| `make handoff` | The integration views of each level in `build/handoff/` |
| `make handoff-check` | Times each level's hand-off views alone in `sta` against its last sign-off report, after its checks' bad inputs |
| `make leakage-report` | Standard-cell leakage at TT and SS and the threshold flavour mix of each level's final database |
| `make eco-trial`, `make eco-final`, `make eco-check` | The I/O ECO revision from the base's signed database, through global route or to GDS, and its own checks |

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
| `handoff/` | Committed hand-off views of each level, generated by `make handoff` |
| `doc/` | Specification, interface, design review |
