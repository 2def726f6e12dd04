# Mascoutah-ATTN

Mascoutah-ATTN is the streaming self-attention engine of a phone SoC's speech
NPU. It runs the attention of a streaming Conformer encoder over chunks of 16
audio frames, with 4 heads of 32 dimensions in INT8, each query attending to
the 128 most recent keys of its head. It is built in ASAP7 at 933 MHz
(1071.8 ps) as a top level, `attn_engine`, that holds four copies of one
hardened partition, `attn_head`. The input and output are 256-bit AXI4-Stream
ports and the registers sit on 32-bit AHB-Lite.

![attn_engine, stepping A0 (run release11c, rebuilt equal in run release12): the four attn_head copies, the spine with its cells, and the center channel with the port repeaters](runs/release11c_attn_engine.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration note is
[doc/handoff.rst](doc/handoff.rst), and the findings of the design review and
the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).
## Targets and results

The table gives the base, stepping A0. Its figures come from run
`release11c` (`runs/release11c.rst`, leakage in `runs/leakage2.rst`), the
release 1.1 build from a clean checkout of commit 08349be. Run `release12`
(`runs/release12.rst`) rebuilt every database of both levels equal by md5
and signed them off again with the same figures. The RTL is that of commit
d233155; stepping A1 changes it by `eco/a1_rtl.patch`.

| Target | Limit | `attn_head` | `attn_engine` |
|---|---|---|---|
| Clock, core_clk | 1071.8 ps | setup +20.1 ps at SS, hold +19.5 ps at FF, extracted; shift setup +763.8 ps | setup +20.0 ps at SS, hold +2.5 ps at FF, extracted; shift setup +22.5 ps |
| Flat timing (own check, both netlists) | met | see `attn_engine` | func: setup +20.0 ps at SS, hold +2.5 ps at FF; shift: +22.5 ps, +2.5 ps; equal to sign-off's WNS since the fix of design review R-7 |
| Chunk period (`chunk_cycles`) | 4,400 cycles | 4,247 in the workload run | 4,247 |
| Cells (plan, corrected to the measured size with `LANES` = 16) | about 30,000 and 14,600 synthesized | 29,808 synthesized, 35,320 placed | 14,577 synthesized, 19,974 placed |
| Cells (locked ceiling, twice the first plan) | 52,000 and 30,000 | passes `size` | passes `size` |
| Die area (goal) | 13,700 and 76,500 um2 | 13,558.7 um2 | 75,729 um2 (301.27 x 251.37 um) |
| Utilization at global placement (project's definition) | 52% | 52.8% | 30.2% of the spine (the partitions set the top's size) |
| Spare cells (`scripts/check_floorplan.py`) | about 1% of instances, a cluster within about 25 um of every logic cell | 310 spares and 62 ties in 31 clusters (0.89%), farthest logic cell 22.9 um | 236 spares and 52 ties in 26 clusters (1.20%), farthest logic cell 26.6 um (fails the check's 25 um) |
| Standard-cell leakage at TT and SS, 100 C (`scripts/leakage_report.tcl`) | at most half of release 1.0's | 0.0161 and 0.1605 mW (43.8% and 45.4% of 1.0's) | 0.0113 and 0.1108 mW (47.5% and 48.7% of 1.0's) |
| Threshold flavours at the final database (cells) | SLVT at most 25% | LVT 34.0%, RVT 65.5%, SLVT 0.5% | LVT 23.3%, RVT 75.7%, SLVT 1.0% |
| Port-register skew (sign-off, SS, functional mode) | 5% of the period (53.6 ps) | 16.2 ps (23.2 ps in shift mode, whose limit is 500 ps) | 25.8 ps (36.1 ps in the 1.1 candidate, 52.0 ps in 1.0) |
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

## Steppings

| Stepping | Level | `ID` | What it is | Sign-off (`--release`, run `release12`) | Setup, SS | Hold, FF | Power |
|---|---|---|---|---|---|---|---|
| A0 | `attn_engine` | 0x4154_0100 | Release 1.1's base, rebuilt equal by md5 | SIGNOFF PASS, 31 checks | +20.0 ps | +2.5 ps | 141.40 mW |
| A1 | `attn_engine_a1` | 0x4154_0101 | A metal-only change of A0 that fixes `STATUS` after reset with 4 spare gates | SIGNOFF PASS, 32 checks | +20.0 ps | +2.5 ps | 141.40 mW |
| I/O ECO revision | `attn_engine_eco` | 0x4154_0100 | A0 with the `m_axis_` pins on the east edge; carries A0's erratum | SIGNOFF PASS, 32 checks | +20.0 ps | +1.7 ps | 141.39 mW |

The partition `attn_head` is the same in all three (SIGNOFF PASS, 30 checks, with `--release`).

A0 erratum: `STATUS` can read 0x0 for one `fabric_clk` cycle right after a
core reset, before `INIT_BUSY` shows the bias clear (about 43% of resets),
so a driver that polls `STATUS` for 0 and then writes `BIAS` gets ERROR.
After `ahb_hresetn` alone, bits 1 and 2 read 0 for two cycles. Workaround:
read `STATUS` = 0 twice, at least three `fabric_clk` cycles apart, before
the first `BIAS` write. The I/O ECO revision must prove equivalent to A0's
RTL, so it carries the erratum. The interface note's section Steppings
gives the details, and `runs/a1.rst` the evidence: the A1 testbench's new
tests fail on A0's RTL in 108 of 250 reset release phases and pass on A1's
RTL and netlist.

A1 is `eco/a1_rtl.patch`, mapped by `flow/a1_spares.tcl` onto spare cells
of A0's final top database (`init_busy`'s reset value, `INIT_BUSY`
qualified by `core_ready`, `ID` bit 0, and the status synchronizers' reset
gates tied off). Its 17 changed nets are routed alone with every other
wire held (`flow/a1_route.py`). `frozen` against A0's `final.odb`: 0 cells
added, removed, resized or moved, `base_layers`, pins, pin order, outline,
clock tree, M8 and M9 unchanged, and `nets_rerouted` 17, the script's list.
The A1 target starts only from the A0 whose fingerprint `eco/a0_top.md5`
holds (md5 of `final.odb`, and of `final.gds` with its header dates zeroed).

![Stepping A1's change: the spare cells used (yellow) and the 17 changed nets by layer, over A0's held wires](runs/a1_change.png)

## Status

Release 1.2 (see Release below): stepping A1 is signed off beside A0 and the
I/O ECO revision. All four configurations pass `signoff run --release`
with an empty pending list, and A1's `frozen` check shows a metal-only
change of A0. One item of the project's own checks is missed: the top's
spare reach, 26.6 um against 25 um, a property of A0's placement. It is
listed in `scripts/misses.toml` with its figure and reason, so the
floorplan check reads OPEN, not PASS.

`make signoff` from a clean checkout, run `clean27` (`runs/clean27.rst`):
the flow of commit 2a16db6 built every level and A0's top equals its
fingerprint; the recipe of commit 2d862e5 (no file a stage reads changed)
ran every later step. All four sign-offs SIGNOFF PASS, every step passes
but `project-checks`, which is OPEN on the listed miss, and the recipe ends
`signoff recipe: OPEN (13 steps)` with exit status 0. CI: `.ci/run` with an empty HOME printed
`ci: 5 passed, 0 failed` in a clean clone of commit 2d862e5 (12 minutes).

Closed in this release:

- A0 rebuilds exactly: the global-route change made after release 1.1
  left the base flow (design review R-8), and the A1 target stops unless
  A0's top matches its fingerprint.
- Stepping A1 (F-1, AR-1 to AR-5): function, testbench, metal-only mapping
  and routing, `frozen` on `base_layers`, hand-off views. Hold at FF in
  both modes is A0's +2.5 ps, on the same endpoint.
- Reset and acknowledge order (F-2, AR-3): the two-edge condition with
  clock latencies is in the specification, measured on A0 with 1,635 ps of
  margin at SS and 1,879 ps at FF (`scripts/reset_ack_order.tcl`, in
  `make project-checks`), so no constraint is added and there is no second
  erratum.
- The interface note gives the steppings, A0's erratum and workaround, the
  reset latency of each reset copy (F-3), the edge at which a scale write
  is taken (F-3) and `DROP_COUNT`'s read-then-clear loss (F-4). Documents
  name releases by commit (R-6).
- Flat timing of the I/O ECO revision now equals sign-off (+20.0 ps,
  R-7): read flat, the SDC's mean clock arrival had averaged the partition
  copies' registers too.
- The top's hold of +2.5 ps at FF is traced (R-9): the tree-stage fix of
  R-4 lightened the leaf that clocks the normalizer's hold registers, so
  hold repair at global route padded those paths less (`runs/a1.rst`).
- The four-state reset check reads the expected `ID` from the RTL that it
  simulates and runs on A1's RTL too (AR-5).

Open and weak points, with their records:

- Listed miss: the top's spare reach at A0 is 26.6 um (`wire6431`, limit
  25 um, `scripts/misses.toml`). A1 is a metal-only change and keeps every
  cell where A0 placed it, so only a new full-layer base can change it; a
  spare top-up after legalization for such a base is in commit 696724f,
  not in the flow.
- A1 routes its changed nets in a scratch session with every other net as
  special wiring, and the router does not apply corner spacing against
  special wiring. The script finds such markers with the router's checker
  (every net regular) and routes again with keep-outs; on A1 one extra
  round cleared three markers. Sign-off's `routing` and `drc` pass.
- Flat timing now hands the SDC's mean-arrival procedure the top's own
  registers through that procedure's name lookup, so it depends on how
  that procedure finds its registers; a guard fails the session when it no
  longer asks, and is seen failing on its bad input.
- The A1 testbench reaches only the ports, so the scale-write edge and the
  partitions' reset latency (F-3) are stated from the RTL, not tested.
- Run `clean27` ran `make signoff` in two parts: `make final` at commit
  2a16db6 (after a first start stopped by hand in the partition's
  placement) and the recipe's later steps at commit 2d862e5. No single
  uninterrupted `make signoff` of one commit was run.
- The top's `placed.odb` is not bit-repeatable in two cells' orientation;
  the tree stage sets them again and every later database is repeatable
  (`runs/release12.rst`).
- The top's hold margin at FF stays small (+2.5 ps, +1.7 ps in the I/O ECO
  revision). In R-9 only the 384 pins of `g_hold[8..11]` were compared,
  and why the repair's own estimate fell after legalization was not
  established.
- Leakage stage: the slew check after each batch reads only the swapped
  cells' own nets, and its ranking uses a fixed share of each cell's delay
  (`runs/leakage1.rst`).
- A rebuild of release 1.0's commit on an earlier machine stopped in the
  top's ECO stage (router violations after a DRT-1231 retry); release 1.0's
  reproduction is open.
- SRAM timing on typical-only views; the IR figure's SoC assumptions; GDS
  and SPEF not committed (`make handoff` rebuilds them).
- Mutants: the survivors of release 1.0's draw are listed with reasons in
  `runs/mutants.rst`; A1's draw left the same six as A0's, none in the
  changed logic. The base testbench is unchanged from release 1.0.

## Release

Release 1.2 is commit 2b7d316: the flow, constraints and configurations
of commit ad8cd5c, whose files that the stages read are those of run
`release12` (`runs/release12.rst`), with the records after it. Its base equals release 1.1's by md5. `signoff run --release`, in the
recipe of that run:

| Level | Verdict | Setup, SS | Hold, FF | Power | Record |
|---|---|---|---|---|---|
| `attn_head` | SIGNOFF PASS, 30 checks | +20.1 ps | +19.5 ps | 30.58 mW | 15 of 15 items within 2% |
| `attn_engine` (A0) | SIGNOFF PASS, 31 checks | +20.0 ps | +2.5 ps | 141.40 mW | 16 of 16 items within 2% |
| `attn_engine_eco` | SIGNOFF PASS, 32 checks | +20.0 ps | +1.7 ps | 141.39 mW | 16 of 16 items within 2% |
| `attn_engine_a1` (A1) | SIGNOFF PASS, 32 checks | +20.0 ps | +2.5 ps | 141.40 mW | 16 of 16 items within 2% |

`runs/signoff.csv` holds each level's figures from a `--record` run; A1's
row was recorded in run `release12`, the others in run `release11c` with
the same databases.

Release 1.1 is commit f1ca861: the flow of commit 08349be, the hand-off
views of commit 4eb6b45 and the records of commit 8583ede. It is stepping
A0 and the I/O ECO revision, and its figures are in
`runs/release11c.rst`.

Release 1.0 is commit c81d737: the flow and configuration of commit
9e6a618, the README of commit 40498de and the records up to c81d737.
Its figures and `--release` runs are in `runs/release1.rst`.

The repository carries no tags, so each release is named and checked out by
its commit (`git checkout 2b7d316` for release 1.2, `git checkout f1ca861`
for release 1.1).

## Building

The flow needs the tools installed on the project's machines: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the sign-off command `signoff`. Sign-off of this design is `signoff run` on
`signoff/attn_head.toml` and `signoff/attn_engine.toml`, and only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, mutant and coverage checks at both levels, A1's design and bench checks and A0's erratum on the A1 testbench, the partition through global placement with its constraint checks, `signoff run --early` at both levels, and the project's floorplan, reset and negative checks |
| `make place` | Both levels through detailed placement |
| `make final` | Both levels to routed databases and GDS, with the partition's LEF and Liberty views |
| `make signoff` | Everything from a clean checkout: both levels, the I/O ECO revision and stepping A1 to GDS, the hand-off views, `signoff run` at each of the four (`SIGNOFF_FLAGS=--release` for a release), A0's erratum on the A1 testbench, the hand-off, ECO and A1 checks, the project's own checks and the leakage report. Every step after the build runs even when another fails; each step's output is kept in `build/signoff/steps/`. The last lines give each step's verdict and the recipe's: PASS, OPEN (the only failures are listed misses, each printed with its figure; exit 0) or FAIL (exit 2) |
| `make project-checks` | The project's own checks on the final databases: floorplan, scan shift, reset simulation (A0 and A1), flat timing, clock report, reset and acknowledge order. Each check's output goes to `build/checks/project_CHECK.log`, and its verdict is PASS, OPEN (its only failures are listed in `scripts/misses.toml`, each printed with its figure) or FAIL. `build/checks/` also holds the checks' own test runs, most of them on bad inputs that must fail: their FAIL lines are the check at work, and those that print timing figures start with a `BAD INPUT` line |
| `make handoff-views` | Copies the small hand-off views of every level into `handoff/` (by hand, after a change that moves them) |
| `make handoff` | The integration views of each level in `build/handoff/` |
| `make handoff-check` | Times each level's hand-off views alone in `sta` against its last sign-off report, after its checks' bad inputs |
| `make leakage-report` | Standard-cell leakage at TT and SS and the threshold flavour mix of each level's final database |
| `make eco-trial`, `make eco-final`, `make eco-check` | The I/O ECO revision from the base's signed database, through global route or to GDS, and its own checks |
| `make a1-final`, `make a1-check`, `make a1-erratum`, `make a1-bench` | Stepping A1 from A0's fingerprinted final database to GDS; its scan shift, flat timing and routing checks; the A1 testbench's new tests on A0's RTL, which must fail; the whole A1 testbench on A1's RTL |

Build results go to `build/`, which can be a link to a cache folder. The
continuous integration entry point is `.ci/run`, which installs what it needs
and runs `make ci`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the SRAM macros and the clock gate cell |
| `tb/` | The self-checking testbench of A0 |
| `eco/` | Stepping A1's RTL and testbench patches and A0's fingerprint |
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
