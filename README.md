# Mascoutah-ATTN

Mascoutah-ATTN is the streaming self-attention engine of a phone SoC's speech
NPU. It runs the attention of a streaming Conformer encoder over chunks of 16
audio frames, with 4 heads of 32 dimensions in INT8, each query attending to
the 128 most recent keys of its head. It is built in ASAP7 at 933 MHz
(1071.8 ps) as a top level, `attn_engine`, that holds four copies of one
hardened partition, `attn_head`. The input and output are 256-bit AXI4-Stream
ports and the registers sit on 32-bit AHB-Lite.

![attn_engine of release 1.1 (run release11): the four attn_head copies, the spine with its cells, and the center channel with the port repeaters](runs/release11_attn_engine.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration note is
[doc/handoff.rst](doc/handoff.rst), and the findings of the design review and
the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from run `release11` (`runs/release11.rst`), the release 1.1
build, and for the top and the ECO revision from its continuation
`release11b` with the ECO stage's port-register repair (flow of commit
32dc0f4, hand-off views of commit 3206d9c): `signoff run --release` at
each level on those databases, and the project's own checks on them. The
RTL is that of commit d233155.

| Target | Limit | `attn_head` | `attn_engine` |
|---|---|---|---|
| Clock, core_clk | 1071.8 ps | setup +19.7 ps at SS, hold +19.5 ps at FF, extracted; shift setup +763.1 ps | setup +20.0 ps at SS, hold +5.3 ps at FF, extracted; shift setup +26.8 ps |
| Flat timing (own check, both netlists) | met | see `attn_engine` | func: setup +20.0 ps at SS, hold +5.3 ps at FF; shift: +26.8 ps, +5.3 ps |
| Chunk period (`chunk_cycles`) | 4,400 cycles | 4,247 in the workload run | 4,247 |
| Cells (plan, corrected to the measured size with `LANES` = 16) | about 30,000 and 14,600 synthesized | 29,808 synthesized, 35,320 placed | 14,577 synthesized, 19,911 placed |
| Cells (locked ceiling, twice the first plan) | 52,000 and 30,000 | passes `size` | passes `size` |
| Die area (goal) | 13,700 and 76,500 um2 | 13,558.7 um2 | 75,729 um2 (301.27 x 251.37 um) |
| Utilization at global placement (project's definition) | 52% | 52.8% | 30.0% of the spine (the partitions set the top's size) |
| Spare cells (`scripts/check_floorplan.py`) | about 1% of instances, a cluster within about 25 um of every logic cell | 310 spares and 62 ties in 31 clusters (0.89%), farthest logic cell 22.9 um | 216 spares and 48 ties in 24 clusters (1.10%), farthest logic cell 26.6 um (fails the 25 um check) |
| Standard-cell leakage at TT and SS, 100 C (`scripts/leakage_report.tcl`) | at most half of release 1.0's | 0.0153 and 0.1605 mW (41.6% and 45.4% of 1.0's) | 0.0112 and 0.1138 mW (47.1% and 50.0% of 1.0's) |
| Threshold flavours at the final database (cells) | SLVT at most 25% | LVT 41.4%, RVT 58.6%, SLVT 0 | LVT 33.7%, RVT 65.9%, SLVT 0.4% |
| Port-register skew (sign-off, SS) | 5% of the period (53.6 ps) | 23.3 ps | 36.1 ps (52.0 ps in 1.0) |
| Static IR drop | 0.8% and 2.2% | 0.41% | 1.62% at the bump points |
| Power on the workload | no higher than release 1.0's (30.9 and 143.0 mW) | 30.6 mW | 141.3 mW, the partitions at their own 30.6 mW |
| DRC, LVS | no marker beyond stock | pass, pass | pass, pass |
| Scan shift (own check) | every chain | 4 chains pass, 31 spare flops off the chains | 21 chains pass, through the partitions |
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
and the pending list is empty. Two of the project's own targets are missed
at the top and listed below (spare reach and the leakage margin).

- `attn_head` is signed off: SIGNOFF PASS, 30 checks with `--release`,
  with the spare cells, the leakage stage's flavours and the new hand-off
  views (`rebuilt`).
- `attn_engine` is signed off: SIGNOFF PASS, 31 checks with `--release`.
  Its port-register skew is 36.1 ps: the tree stage gives every clock sink
  beyond 80 um of its leaf a buffer of its own (design review R-4), and the
  ECO stage feeds `head_rst_n[0]_reg`'s buffer again from a net beside it,
  because the tree stage had taken it from a driver 133 um away (72 ps late
  in run `release11`).
- The I/O ECO revision (`attn_engine_eco`) is signed off on the 1.1 base:
  SIGNOFF PASS, 32 checks with `--release`, with `frozen` against the base's
  `final.odb`. It moves the `m_axis_` pins to the east edge with 1 cell
  resized and 4 moved (275 nets routed again); setup +20.0 ps at SS and
  hold +4.4 ps at FF at the ECO's budgets. The ECO trial on the 1.1 base,
  run before the base was signed, met every port group's budget.
- Spares: 1% of each level's instances in clusters of ten LVT cells. The
  top's reach check fails by 1.6 um on a repeater that global routing added
  after the spares were placed; every other spare check passes at both
  levels.
- Leakage: the partition meets the goal at both corners (41.6% and 45.4%
  of 1.0's); the top reaches 47.1% at TT and 50.0% at SS, equal to half of
  1.0's to the report's four places, with every candidate that its floors
  allow swapped (`runs/leakage1.rst` gives what limits it). One attempt was
  made, not three.
- Hand-off: plain SDC per revision and mode, Liberty views with supply
  pins, port limits, leakage and shift-mode views. `make handoff-check`
  times the views alone in `sta` and gives sign-off's WNS and output-port
  slacks within 0.01 ps at the partition and the top. The ECO revision's views agree with its sign-off likewise (within 0.01 ps).
- Own checks on the final databases: scan shift, reset simulation, flat
  timing (func setup +20.0 ps at SS, hold +5.3 ps at FF) and the clock
  report pass; the floorplan check passes at the partition and fails the
  top's spare reach (above).
- CI: `.ci/run` with an empty HOME in a clean clone of commit 2d24a99
  printed `ci: 5 passed, 0 failed` in 809 s (about 630 s in release 1.0).

Open and weak points, with their records:

- The top's spare reach (above), and the top's leakage at the goal's edge.
- The leakage stage swapped the tree builder's dummy clock loads
  (`clkload*`, 279 in the partition and 174 in the top), against the
  plan's rule that every clock-network cell keeps its flavour
  (`runs/leakage1.rst`).
- R-4 is repaired after routing, not at its cause: the tree stage still
  chooses `head_rst_n[0]_reg`'s tap from a far driver.
- The release 1.1 databases were built in one run with restarts: commits
  that landed during it were taken in, the stages that they touched ran
  again and gave the same databases by md5, and later outputs were
  re-dated; the top's ECO stage was run in a folder of its own and its
  database taken in (`runs/release11.rst`). No second clean run was made.
- A rebuild of release 1.0's commit in this session stopped in the top's
  ECO stage (router violations after a DRT-1231 retry) and did not take
  run `release1`'s path; the cause was not found, so release 1.0's
  reproduction on this machine is open.
- SRAM timing on typical-only views; the IR figure's SoC assumptions; GDS
  and SPEF not committed (`make handoff` rebuilds them).
- Mutants: the survivors of release 1.0's draw are listed with reasons in
  `runs/mutants.rst`; the testbench is unchanged from release 1.0.

## Release

Release 1.1 is commit 3206d9c (flow of commit 32dc0f4 and the hand-off views
of its runs) with the records that follow it up to this README's commit,
tag `v1.1`, which change no flow, constraint or configuration file. Its databases are those of runs `release11` and
`release11b`. `signoff run --release`, in this checkout with the locked
limits beside it:

| Level | Verdict | Setup, SS | Hold, FF | Power | Record |
|---|---|---|---|---|---|
| `attn_head` | SIGNOFF PASS, 30 checks | +19.7 ps | +19.5 ps | 30.6 mW | 15 of 15 figures within 2% |
| `attn_engine` | SIGNOFF PASS, 31 checks | +20.0 ps | +5.3 ps | 141.3 mW | 16 of 16 figures within 2% |
| `attn_engine_eco` | SIGNOFF PASS, 32 checks | +20.0 ps | +4.4 ps | 141.3 mW | 16 of 16 figures within 2% |

`runs/signoff.csv` holds each level's figures from a `--record` run of the
same databases.

Release 1.0 is commit 9e6a618 (README and records up to commit c81d737,
tag `v1.0`); `git checkout v1.0` and `make signoff` are its build, and its
figures and `--release` runs are in `runs/release1.rst`.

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
| `make signoff` | Everything from a clean checkout: both levels and the ECO revision to GDS, the hand-off views, `signoff run` at each level, the ECO's own checks and the project's own checks (several hours) |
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
