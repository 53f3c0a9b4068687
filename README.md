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

![placed tile](runs/tile_placed.png)

The tile after placement (139.6 x 69.8 um, run t4): token row slices in red,
orange, green and blue, the promotion unit in purple at the centre of the
port edge. The placed top (565.0 x 197.6 um) is in `runs/top_placed.png`.

## Targets and results

The design is not signed off yet: no full `signoff run` has been made at
either level. Figures name the run and commit that made them. Figures that
rest on the fake memories' typical-only view are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode | 909 ps at SS with OCV | tile: +79.6 ps placed, +27.1 ps after the clock tree with stitched chains; top: +4.7 ps placed | runs t4, t8 (1a42353), p6 (5b96347) |
| clock, shift mode | 10 ns | constrained; tile chains stitched (2 x 2,051 flops), not yet timed in shift | run t8, 1a42353 |
| stream input / credit output budgets | 360 ps / 410 ps | in the SDC; `signoff --early` judges them | CI |
| result output / result credit budgets | 410 ps / 450 ps | in the SDC; `signoff --early` judges them | CI |
| tile outline | 2:1, 58%, ports on one long edge, M1 to M6 | 139.602 x 69.801 um, 58.2% placed, 241 ports on the north edge | run t4, 37a6998 |
| top channels | at most 10 um | 2.19 um between tile columns, 9.85 um between tile rows | run p6, 5b96347 |
| SLVT share | at most 28% of cells | tile 0.2% after the clock tree, top 0.0% placed | runs t6 and p6 |
| gated flops | at least 92% | tile 99.98% of 4,102, top 99.35% of 1,836 | placed tile, top synthesis |
| throughput share | at least 0.935 | 0.939 (240.5 of 256 MAC per cycle) | `+test=workload`, a5f42a2 |
| idle power | at most 15% of full load | 2.5% (estimate: tiles only, placed netlist, no parasitics) | `scripts/power_ratio` |
| 2 of 8 rows power | at most 45% of full load | 31.6% (same estimate) | `scripts/power_ratio` |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | not measured yet | |
| mutants | 26 of 30, 14 of 20 | top 30/30 and 19/20; tile 29/30 and 14/20 with the tile bench, 25/30 and 12/20 with the top bench alone | f88ebc6, c8c2d2a |
| coverage | 90% of lines and branches | 100% and 100% at both levels | f88ebc6 |

## Open

- Neither level is routed to GDS, and no full `signoff run` has been made.
  A trial route of the tile found no global overflow, and its detailed
  routing was still converging when it was stopped (`runs/tile_trial_route.rst`).
- The top's global router sends the far row's buses through the gaps between
  tiles rather than over the near row on M7 (`runs/top_placement.rst`).
- The top's clock tree lands the tiles 75 to 120 ps early at SS and within
  28 ps at FF, and its hold repair ran out of buffers in a first trial.
- The tile's mutant bar is met only with the tile-level bench; with the top's
  bench alone, which is what a release counts, it is 25/30 and 12/20. The
  survivors are clock-gate enables and busy bits that change only power, and
  restarts of the read sequence that only illegal handoff spacing would show.
- COLS = 4 is kept: it is nearest the plan's 27,000 cells on an ABC-mapped
  count (28,985) but not on the flow's own count (44,389 against 34,919 at
  COLS = 3); see `runs/tile_synthesis.rst`.
- Power figures so far are estimates from the placed tile netlist without
  parasitics; IR drop is not measured.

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
| `make tile-place`, `make tile-cts`, `make tile-views` | tile stages and its LEF and Liberty views |
| `make top-synth`, `make top-place` | top stages |
| `make checks` | the project's own checks on the sign-off outputs |
| `make signoff` | `signoff run` at both levels |

A stage reruns only when the content of its inputs changes. Build output
goes to `build/`.
