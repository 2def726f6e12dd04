# Mascoutah-ATTN

Mascoutah-ATTN is the streaming self-attention engine of a phone SoC's speech
NPU. It runs the attention of a streaming Conformer encoder over chunks of 16
audio frames, with 4 heads of 32 dimensions in INT8, each query attending to
the 128 most recent keys of its head. It is built in ASAP7 at 933 MHz
(1071.8 ps) as a top level, `attn_engine`, that holds four copies of one
hardened partition, `attn_head`. The input and output are 256-bit AXI4-Stream
ports and the registers sit on 32-bit AHB-Lite.

![attn_engine routed and signed off (run route6): the four attn_head copies, the spine with its cells, and the center channel with the port repeaters](runs/route6_attn_engine.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration note is
[doc/handoff.rst](doc/handoff.rst), and the findings of the design review and
the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures of `attn_head` come from its sign-off on the database of run
`route4` (`runs/route4.rst`), those of `attn_engine` from its sign-off on
run `route6` (`runs/route6.rst`), and those of the I/O ECO revision from
run `eco1` (`runs/eco_final.rst`) on that base. Run `release1`
(`runs/release1.rst`), `make signoff` from a clean checkout with the flow
of commit 9e6a618, rebuilt all three databases byte for byte and gave the
same sign-off figures; the release runs of `signoff run --release` were
made on its databases with the configuration of commit 9e6a618. The RTL
is that of commit d233155.

| Target | Limit | `attn_head` (`route4`) | `attn_engine` (`route6`) |
|---|---|---|---|
| Clock, core_clk | 1071.8 ps | setup +18.8 ps at SS, hold +15.5 ps at FF, extracted; shift setup +753.3 ps | setup +31.3 ps at SS, hold +2.2 ps at FF, extracted; shift setup +159.6 ps |
| Flat timing (own check, both netlists) | met | see `attn_engine` | func: setup +17.1 ps at SS, hold +2.2 ps at FF; shift: +159.6 ps, +2.2 ps |
| Chunk period (`chunk_cycles`) | 4,400 cycles | 4,247 in the workload run | 4,247 |
| Cells (plan, corrected to the measured size with `LANES` = 16) | about 30,000 and 14,600 synthesized | 29,808 synthesized, 34,958 placed | 14,577 synthesized, 19,965 placed |
| Cells (locked ceiling, twice the first plan) | 52,000 and 30,000 | passes `size` | passes `size` |
| Die area (goal) | 13,700 and 76,500 um2 | 13,558.7 um2 | 75,729 um2 (301.27 x 251.37 um) |
| Utilization at global placement (project's definition) | 52% | 52.8% | 30.0% of the spine (the partitions set the top's size) |
| SLVT share at the final database (`scripts/check_floorplan.py`) | 25% of cells | 0.5% | 1.3% |
| Port-register skew (sign-off, SS) | 5% of the period (53.6 ps) | 23.2 ps | 52.0 ps |
| Insertion delay and spread at SS (`scripts/clock_report.tcl`) | none | 260 ps mean | core_clk mean 330.6 ps at the top's flops, 355.8 to 363.7 ps in the partitions; port registers within 37.1 ps of the mean |
| Static IR drop | 0.8% and 2.2% | 0.40% | 1.45% VDD, 1.64% VSS, fed at the bump points |
| Power on the workload | none | 30.9 mW (18.6 mW in the SRAMs, at their stated figures) | 143.0 mW, the partitions at their own 30.9 mW |
| DRC, LVS | no marker beyond stock | pass, pass | pass, pass |
| Scan shift (own check) | every chain | 4 chains pass | 21 chains pass, through the partitions |
| Reset with unknown start state (own check) | no unknown after reset | see `attn_engine` | XPROP RESET PASS |

SRAM timing rests on typical-only views with a 10% derate, so every timing
figure through an SRAM is an estimate. The IR figure draws each partition's
whole current at one node (`runs/ir_grid.rst`), and assumes the SoC's mesh
and bump lattice that the hand-off note states.

## Status

Release 1.0 (see Release below). Every level is signed off and the
pending list is empty.

- `attn_head` is signed off: SIGNOFF PASS, 30 checks, including the
  committed hand-off views (`rebuilt`).
- `attn_engine` is signed off: SIGNOFF PASS, 30 checks, with an empty
  pending list, on the floorplan with the south ports and `m_axis_tready`
  in the mouths of the center channel, the output stage at the spine's east
  end, and the SoC's bumps as feed points. The own checks pass on it: flat
  timing in both modes at SS and FF, scan shift through all chains at both
  levels, the floorplan checks with `--final`, the clock report and the
  reset simulation. Its signed `final.odb` is the start of the I/O ECO.
- The I/O ECO revision (`attn_engine_eco`) is signed off: SIGNOFF PASS,
  31 checks, with `frozen` against the base's signed `final.odb` (ports,
  logic, clock trees, outline, other pins and M8/M9 unchanged), `rtl` and
  `equiv` against the unchanged RTL, and `levels` on the unchanged
  partition. It moves the `m_axis_` pins to the east edge and the
  `m_axis_tready` chain beside them: 1 cell resized and 3 moved, 5 of at
  most 1,996 by `scripts/check_eco.py` (which counts the resized cell as
  moved too); setup +31.3 ps at SS and hold +2.2 ps at FF with the ECO's
  budgets; flat timing passes (`runs/eco_final.rst`).
- Hand-off: the views of each level are in `handoff/` (LEF, Liberty at SS,
  TT and FF, SDC per mode, gzipped netlist, scan chains, pin table); GDS and
  SPEF are too large to commit and `make handoff` rebuilds them.
- Reproduction: `make signoff` from a clean checkout (run `release1`)
  rebuilt every stage's database of the three levels equal byte for byte to
  the signed ones, after one flow fix found on the way (the ECO stage
  stopped on the global router's stale report name, design review FP-15).
  The hand step that the top's database had passed through (the ECO
  stage's last rename, `runs/route6.rst`) is therefore no longer needed.
- CI: `.ci/run` with an empty HOME in a clean clone of commit 9e6a618
  printed `ci: 5 passed, 0 failed` in about 13 minutes.
- Weak points and open items: port-register skew of the top is 52.0 ps against 53.6 ps, close
  to its limit; SRAM timing rests on typical-only views with a 10% derate;
  the top's IR figure assumes the SoC's mesh and bump lattice that the
  hand-off note states; the SDC files need the sign-off command's
  procedures, and no plain SDC for the SoC is written; five mutants survive
  at the partition and six at the top, within the bars, with no stimulus
  found that shows them and no proof that none can (`runs/mutants.rst`).
  The hand-off note lists what its views leave out (Not covered and open
  items).

## Release

Release 1.0 is commit 9e6a618 with the records and notes that follow it
up to this README's commit, which change no flow, constraint or
configuration file. Its databases are those of run `release1`
(`runs/release1.rst`): `make signoff` from a clean checkout, equal byte
for byte to the signed ones of runs `route4`, `route6` and `eco1`.
`signoff run --release` on them, in this checkout with the locked limits
beside it:

| Level | Verdict | Setup, SS | Hold, FF | Power | Record |
|---|---|---|---|---|---|
| `attn_head` | SIGNOFF PASS, 30 checks | +18.8 ps | +15.5 ps | 30.9 mW | 15 of 15 figures within 2% |
| `attn_engine` | SIGNOFF PASS, 31 checks | +31.3 ps | +2.2 ps | 143.0 mW | 16 of 16 figures within 2% |
| `attn_engine_eco` | SIGNOFF PASS, 32 checks | +31.3 ps | +2.2 ps | 143.0 mW | 16 of 16 figures within 2% |

The own checks passed in the same run: floorplan at both levels, scan shift
through every chain, the reset simulation, flat timing in both modes at SS
and FF (func setup +17.1 ps, hold +2.2 ps), the clock report, and the ECO
revision's checks (instance budget 5 of 1,996, budgets, east pins and
order, flat timing). The survivors of the mutant draw are listed with our
reasons in `runs/mutants.rst`; no stimulus was found that shows them.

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
