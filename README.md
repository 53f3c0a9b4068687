# Pechora-MME

Pechora-MME is the FP8 expert GEMM engine of a mixture-of-experts training
accelerator. One pass computes an 8-token by 16-column block of C = A x W
over K = 32 G elements, from FP8 E4M3 operands with one E8M0 scale per
32-element group for each token and each weight column. Exact 44-bit group
sums are promoted to FP32, scaled, accumulated in FP32 and sent out as BF16.
The engine is a hard macro on ASAP7 at 1.1 GHz: eight `pechora_tile` blocks in
two rows of four, and a `pechora_mme` top strip with six 128x64 operand FIFOs
and three 256x64 scale banks. Activations, weights and results move on
credit-based streams on the north edge.

![routed tile](runs/tile_routed.png)

The routed tile (139.6 x 69.8 um, runs t15 and t16): token row slices in red, orange,
green and blue, the promotion unit in purple at the centre of the port edge,
clock wires in white. The routed top (565.0 x 197.6 um, run p25,
signal layers M2 to M7) is in `runs/top_routed.png`: the far row's buses cross the
near row on M7 above the port windows.

## Targets and results

Both levels are signed off. The tile is run t16 (commit 18bcf39): SIGNOFF
PASS pechora_tile, 26 checks passed. The top is run p25 (flow of commit
ad0fafd, on t16's views, which carry the kit's 320 ps input slew limit
from commit f2d2d91): `signoff run signoff/pechora_mme.toml --record`
printed SIGNOFF PASS pechora_mme, 29 checks passed, with setup +7.9 ps at
SS, hold +5.0 ps at FF, port registers within 43.6 ps of the mean clock
arrival (limit 45.45 ps), IR drop 1.95%, DRC 0 and LVS passed;
`runs/signoff.csv` holds its recorded figures. p25 is the top of run p22
(rebuilt from synthesis on those views) with the routed-database ECO
routed once more whole: early port registers moved down up to three clock
levels, a buffer beside each register output that reaches past 50 um,
repair_design to 30% under the slew limit, and hold repair with more
margin at the tiles' and memories' clock pins; then LVT twins, which share
their layout, for two slow repeaters and for the nine RVT cells of the one
path under 5 ps of setup (`runs/top_route.rst`, runs p22 to p25). The
previous pass, p21 at commit 5171ba9, stood on tile views without that
slew limit and does not stand. The project's own flat timing across both
levels fails on p25 at SS by 9.8 ps (Open, `signoff/pending`). Figures name the run that made them;
figures that rest on the fake memories' typical-only view are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode | 909 ps at SS with OCV | tile +14.2 ps, top +7.9 ps (`signoff`) | t15 (f27465e), t16 (18bcf39), p25 (ad0fafd) |
| clock, shift mode | 10 ns | top +7.48 ns at SS (`signoff`); tile met in `signoff`; hold as below | t16, p25 |
| hold | met at FF | tile +6.3 ps, top +5.0 ps (`signoff`) | t16, p25 |
| stream input / credit output budgets | 360 ps / 410 ps | in the SDC; `signoff` slack and port checks; port registers within 43.6 ps of the mean clock arrival (limit 45.45 ps) | p25 |
| tile outline | 2:1, 58%, ports on one long edge, M1 to M6 | 139.602 x 69.801 um, 60.7% of the core after routing, 241 ports on the north edge | t12 |
| top channels | at most 10 um | 2.19 um between tile columns, 9.85 um between tile rows (`scripts/utilization.tcl` on the routed top) | p25 |
| SLVT share | at most 28% of cells | tile 0.52% of 44,256, top 0.00% of 12,828 (`scripts/slvt_share.tcl`, routed) | t16, p25 |
| gated flops | at least 92% | tile 99.98% of 4,102, top 99.35% of 1,835 (`scripts/gated_flops.tcl`, routed) | t16, p25 |
| throughput share | at least 0.935 | 0.939 (240.5 of 256 MAC per cycle) | `+test=workload`, `signoff` bench |
| idle power | at most 15% of full load | 7.69% of full-load standard-cell power at SS (final netlists with their SPEF) | `scripts/power_ratio`, p25 and t16 |
| 2 of 8 rows power | at most 45% of full load | 38.05% (same run) | `scripts/power_ratio`, p25 and t16 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.37% VDD, 0.35% VSS; top 1.95% (12.3 mV, worse rail) from bumps on its M9 straps | t15, p25 |
| mutants | 26 of 30, 14 of 20 | passed at both levels (`signoff`; tile 30 of 30, 19 of 20; top 30 of 30, 19 of 20). The tile's own bench (the top bench) alone, which binds at a release: 27 of 30, 12 of 20 | t16 (18bcf39), p25, CI |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff`, CI |
| DRC, LVS | no class beyond a stock block's | 0 violations at both levels; LVS (metal traced to pins) passed at both | t16, p25 |

## RTL freeze

The RTL is frozen at commit cac3638, the RTL of runs t10 to t16 and p7 to p25.
The runs so far call for floorplan, power-grid and clock-tree changes, not
RTL changes.

## Open

- Project checks on p25 and t16 (`make checks CHECK_TOP_OUT=build/signoff/p25`,
  on a copy of p25's sign-off netlist and SPEF): flat timing between registers and memories (eight
  tile copies, each level's sign-off netlist and SPEF) FAILS at SS: setup
  -9.8 ps from `u_feeder.g_act[0].act_q[19]` to
  `u_tile_0_0/u_input/g_row[1].row_activation[3]`, hold +27.5 ps, where
  the top's sign-off on the tile views reads +7.9 ps worst. The ECO's wider
  hold margin at the tiles' `clk` pins (below) put two HB4xp67 delay cells,
  268 ps at SS, on that path, and the tile's hold buffer behind the pin
  reads 109.7 ps under the slow edge of a long repeater net, which the
  view's scalar arcs do not see. The miss stands in `signoff/pending`.
  At FF it passed: setup +369.1 ps, hold +2.3 ps (p23: -14.7 ps, below).
  Power ratio passed: idle 7.69% and 2 of 8 rows 38.05% of full load.
  Scan shift through the tile's 2 chains of 2,051 flops and the top's 17
  chains, 64 bits each intact; gated flops, SLVT share, channels and the
  four-state reset check passed, as in the table. Flat timing leaves port
  paths to the top's sign-off, since in a flat session the port budgets'
  reference register is chosen over the tiles' flops as well (99 ps later);
  it prints them without judging them.
- The tile's views are written with an ideal edge at `clk`, while the top
  drives each tile's `clk` pin from a BUFx2 delay buffer. On p23, flat
  timing at FF read 35 hold misses into `u_tile_0_0` (down to -14.7 ps)
  where the top's timing on the views read +4.6 to +24.9 ps: the view is 18
  to 26 ps optimistic for hold at the tile's inputs. p25's ECO answers with
  margin, 30 ps more hold uncertainty at the tiles' `clk` pins in its hold
  repair, not at the cause. The cause would be mended by a strong last
  buffer in front of each tile's `clk` pin in the top's clock-tree stage,
  or by views written at the edge that the top delivers; either rebuilds
  the top from its clock tree, which has not been run. The same optimism
  holds for shift-mode hold at the tiles' `scan_in` pins, which flat timing
  (functional mode) does not judge: the ECO left `u_tile_0_2/scan_in[0]`
  inside its widened hold margin.
- The top's ECO destroys every signal and clock wire after its repairs and
  routes the design whole, because an incremental route stopped with
  DRT-1231 on an unchanged flop (run p19, `runs/top_route.rst`). On p25 the
  detailed router met 4,276, 479, 284, 8, 3, 3, 0 violations in 56
  minutes, as long as the first routing, and the whole reroute moves the
  slew of nets that the ECO leaves alone by up to 43% (p24); the ECO now
  repairs to 30% under the limit.
- `make -j4 signoff JOBS=12 SIGNOFF_FLAGS=--record` last ran end to end at
  commit 5171ba9 (p21) in 106 minutes and exited 0. For p25 its parts ran
  one by one: the flow stages through `make top-views TOP_CORES=12`,
  `signoff run signoff/pechora_mme.toml -j 10 --record`, and the project
  checks as above; the tile's sign-off of t16 was not run again. The top's
  DRC ran on 228 of the die's 1,140 windows, as the command draws them.
- The tile's control mutants miss the release bar by its own bench: the top
  bench alone catches 12 of 20 (bar 14) and 27 of 30 over all modules
  (`signoff run signoff/pechora_tile.toml`, bench at 0e93526). The seven
  control mutants that only the tile bench catches change the tile's coarse
  clock gate or busy bit, the zero load of an empty row, the order of the
  accumulator slots, or flags that a reset of 16 cycles or the next handoff
  clears, and so never reach the top's ports. The three over all modules
  are the tile's lost reset (its work in flight ends before the first beat
  after a reset), the zero load of an empty row, and the promotion of an
  empty row 0 (the drain sends +0 for it).
- Known mutant survivors: in the tile, `context_load` stuck at 0 in the
  update of `next_column`, which shows only when two handoffs come less than
  16 cycles apart, which the interface rules out; at the top, `op_valid |
  valid_t0` stuck at 1 in the busy term of `u_tile_1_0`'s control
  (`rtl/tile_control.sv`), which only keeps that tile's clock on (p21's
  sign-off and CI at 6b09d60).
  The tile bench's clock-gate checks reach inside the tile through probes
  bound into the gate cells, so they count as an extra bench only. Results
  of `res_data` for empty-row slots are unspecified and not checked.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `pechora_pkg` holds COLS and the shared constants |
| `models/` | behavioural models of the two memories and of the clock-gate cell |
| `model/` | the bit-exact reference model and its unit tests |
| `tests/cases/` | generated test cases and their generators |
| `tb/` | the top-level testbench and the tile-level testbench |
| `constraints/` | SDC of each level for modes func and shift |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Building and testing

The test command is `make check`. It runs the model's unit tests, the
generators' checks, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile flow through placement with the floorplan check,
the gated-flop, SLVT and four-state reset checks, and `signoff run --early`
at both levels. CI runs it through `.ci/run`.

Other targets:

| target | result |
|---|---|
| `make tile-place`, `make tile-cts`, `make tile-route`, `make tile-final` | tile stages |
| `make tile-eco`, `make tile-views` | the tile's setup ECO, then its GDS, LEF, Liberty (SS, TT, FF), SPEF, netlist and SDC |
| `make top-synth` ... `make top-grt`, `make top-route`, `make top-eco`, `make top-swap`, `make top-final` | top stages; `top-grt` stops after global routing, for judging a run; `top-eco` repairs slew, timing and slow clock leaves on the routed database; `top-swap` gives RVT buffers over 290 ps of slew their LVT twins without moving a wire |
| `make top-views` | the top's hand-off views, as for the tile |
| `make checks` | the project's own checks on the sign-off outputs |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then `make checks`; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `-j4` runs the checks side by side |

A stage reruns only when the content of its inputs changes. Build output
goes to `build/`.
