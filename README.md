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
clock wires in white. The routed top (565.0 x 197.6 um, runs p20 and p21,
signal layers M2 to M7) is in `runs/top_routed.png`: the far row's buses cross the
near row on M7 above the port windows.

## Targets and results

The tile is signed off (runs t15 and t16). The top is not, although its run
p21 printed SIGNOFF PASS: `make signoff` at commit 5171ba9 (p21 on the views
of tile run t16) printed SIGNOFF PASS pechora_tile (26 checks passed) and
SIGNOFF PASS pechora_mme (29 checks passed), and then ran the project's
checks (`make checks`) on both levels' sign-off outputs. But the tile's
Liberty views of t16 carried no slew limit on their input pins, so neither
the top's flow nor its sign-off saw that 249 tile input pins of p21 are over
the kit's 320 ps at SS (up to 883.9 ps on `u_tile_1_0/scan_en`; `signoff run
--only electrical` on p21 with views that carry the limit). From commit
f2d2d91 the views carry it, and run p22 rebuilt the top on them: its
`signoff run` passed 27 checks and failed two, `clocks` (port registers 49.3
ps from the mean against 45.45 ps) and `electrical` (2 pins up to 329.4 ps).
The ECO and slew-swap changes that answer them were tried on p22's databases
and are not yet routed. p21 is p20 (the top rebuilt from an empty build on
t16's views, with the routed-database ECO) with a slew swap on the routed
database that gives 27 strip repeaters their LVT twins, which share their
layout. `runs/signoff.csv` holds p22's recorded figures; the top's sign-off
misses stand in `signoff/pending` with their figures. Figures name the run
that made them; figures that rest on the fake memories' typical-only view
are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode | 909 ps at SS with OCV | tile +14.2 ps, top +11.5 ps (p21), +9.5 ps (p22) (`signoff`) | t15 (f27465e), t16 (18bcf39), p21 (5171ba9), p22 (d97f31c) |
| clock, shift mode | 10 ns | top +7.51 ns at SS (`signoff`); tile met in `signoff`; hold as below | t16, p21 |
| hold | met at FF | tile +6.3 ps, top +6.5 ps (p21), +2.9 ps (p22) (`signoff`) | t16, p21, p22 |
| stream input / credit output budgets | 360 ps / 410 ps | in the SDC; `signoff` slack and port checks; port registers within 19.9 ps of the mean clock arrival in p21, 49.3 ps in p22 (limit 45.45 ps) | p21, p22 |
| tile outline | 2:1, 58%, ports on one long edge, M1 to M6 | 139.602 x 69.801 um, 60.7% of the core after routing, 241 ports on the north edge | t12 |
| top channels | at most 10 um | 2.19 um between tile columns, 9.85 um between tile rows (`scripts/utilization.tcl` on the routed top) | p21 |
| SLVT share | at most 28% of cells | tile 0.52% of 44,256, top 0.00% of 11,474 (`scripts/slvt_share.tcl`, routed) | t16, p21 |
| gated flops | at least 92% | tile 99.98% of 4,102, top 99.35% of 1,835 (`scripts/gated_flops.tcl`, routed) | t16, p21 |
| throughput share | at least 0.935 | 0.939 (240.5 of 256 MAC per cycle) | `+test=workload`, `signoff` bench |
| idle power | at most 15% of full load | 7.54% (12.4 of 163.8 mW standard-cell power at SS, final netlists with their SPEF) | `scripts/power_ratio`, p21 and t16 |
| 2 of 8 rows power | at most 45% of full load | 37.88% (62.1 mW, same run) | `scripts/power_ratio`, p21 and t16 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.37% VDD, 0.35% VSS; top 1.95% (12.3 mV, worse rail) from bumps on its M9 straps | t15, p21 |
| mutants | 26 of 30, 14 of 20 | passed at both levels (`signoff`; tile 30 of 30, 19 of 20; top 30 of 30, 19 of 20). The tile's own bench (the top bench) alone, which binds at a release: 27 of 30, 12 of 20 | t16 (18bcf39), p21, CI |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff`, CI |
| DRC, LVS | no class beyond a stock block's | 0 violations at both levels; LVS (metal traced to pins) passed at both | t16, p21 |

## RTL freeze

The RTL is frozen at commit cac3638, the RTL of runs t10 to t16 and p7 to p21.
The runs so far call for floorplan, power-grid and clock-tree changes, not
RTL changes.

## Open

- The top is not signed off at the repository's head. With views that
  carry the kit's 320 ps input limit (commit f2d2d91), p21 had 249 tile
  input pins over it at SS, worst `u_tile_1_0/scan_en` at 883.9 ps. Run p22,
  rebuilt on those views, is down to two pins over 320 ps
  (`u_tile_0_0/scale_token[15]` 329.4 ps, `place6085/A` 326.1 ps) and
  misses the port-register limit (49.3 ps against 45.45 ps), both in
  `signoff/pending`. The ECO now moves early port registers up to three
  clock levels (+28.2 / -33.1 ps on p22 by its estimate) and the slew swap
  judges drivers by their loads too (329.4 to 316.1 ps on p22); these need
  the next run (`make top-views`, about 100 minutes from the route stage,
  then `signoff run`). `place6085/A` is driven by a scan flop and is left
  to the ECO's repair.
- The top's ECO destroys every signal and clock wire after its repairs and
  routes the design whole, because an incremental route stopped with
  DRT-1231 on an unchanged flop (run p19, `runs/top_route.rst`). On p20 the
  detailed router met 4,153, 379, 241, 2, 1, 1, 0 violations in 67 minutes,
  as long as the first routing.
- `make -j4 signoff JOBS=12 SIGNOFF_FLAGS=--record` ran end to end at
  commit 5171ba9 in 106 minutes, with every flow stage up to date (t16 and
  p21 built through the stage targets), and exited 0. Its project checks on
  p21 and t16, all passed: flat timing between registers and memories
  (eight tile copies, each level's sign-off netlist and SPEF) setup +5.9 ps
  and hold +9.0 ps at SS, setup +338.1 ps and hold +4.4 ps at FF; scan shift
  through the tile's 2 chains of 2,051 flops and the top's 17 chains, 64
  bits each intact; idle 7.54% and 2-row 37.88% of full load (12.4, 62.1
  and 163.8 mW of standard-cell power at SS); gated flops, SLVT share,
  channels and the four-state reset check as in the table. Flat timing
  leaves port paths to the top's sign-off, since in a flat session the
  port budgets' reference register is chosen over the tiles' flops as well
  (99 ps later); it prints them (setup -37.8 ps at SS) without judging them.
  The top's DRC ran on 228 of the die's 1,140 windows, as the command draws
  them.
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
