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
clock wires in white. The routed top (565.0 x 197.6 um, run p33,
signal layers M2 to M7) is in `runs/top_routed.png`: the far row's buses cross the
near row on M7 above the port windows.

## Targets and results

Both levels are signed off, and the project's own checks pass at both.
`make -j4 signoff` ran end to end at commit 5f4345e (run p32) on the build
folder of run p30, where every stage through the top's route kept its
result and the ECO and all later stages ran again. The tile (t18's
database): SIGNOFF PASS pechora_tile, 27 checks passed. The top (p32):
SIGNOFF PASS pechora_mme, 30 checks passed, with setup +6.7 ps at SS,
hold +9.6 ps at FF, port registers within 29.7 ps of the mean clock
arrival (limit 45.45 ps), worst slew 281.3 ps (limit 320 ps), clock slew
46.8 ps at TT (limit 60 ps), IR drop 1.95%, DRC 0 and LVS passed. Flat
timing across both levels passes: setup +6.7 ps at SS and hold +6.3 ps
at FF. From an empty build folder (run p31, a fresh clone), the tile's
netlist, views and database and the top's routed and final databases
came out byte-identical to p32's, and sign-off passed there at both
levels. On p32's build, `signoff run --release` printed SIGNOFF PASS
pechora_mme (30 checks). Run p33 rebuilt both levels from an empty build
folder on a new machine (`make -j4 signoff` at a913b74, stopped once the
views were written). Its ECO and trim printed p32's figures, and sign-off
and `make checks`, run by hand on its databases at fc05fac, gave
SIGNOFF PASS pechora_tile (27 checks) and SIGNOFF PASS pechora_mme (30
checks, on a second run, `runs/top_route.rst`), with the same figures as
p32, and every own check passed. The top was built again from synthesis
in run p29 (commit 16466fc, 150 minutes) on tile views whose setup and
hold at the data pins are tables of clock and data slew, measured with the
OCV derates; the scalar views of earlier runs read 15 ps of setup and 9 ps
of hold better than flat timing. The top's flow: a BUFx12f of its own
drives each tile's `clk` pin; the routed-database ECO (port registers
moved down the clock tree, a buffer beside each far-reaching register
output, repair_design to 30% under the slew limit, setup and hold repair
with 10 and 5 ps more uncertainty at the tiles' clock pins, against the
project's SDC read on the routed and changed tree) is routed once more
whole; LVT twins, which share their layout, go to the slowest
repeaters; a net still over 290 ps gets a buffer at the middle of its long
leg; and a trim stage repairs the last hold and clock slew misses against
the project's SDC, read on the routed clock tree. The last two route only
the nets they change (`runs/top_route.rst`, runs p22 to p32). Figures name
the run that made them; figures that rest on the fake memories'
typical-only view are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode | 909 ps at SS with OCV | tile +14.2 ps, top +6.7 ps (`signoff`); flat across both levels +6.7 ps (`scripts/flat_timing.tcl`) | t18 (16466fc), p32 (5f4345e) |
| clock, shift mode | 10 ns | top +7.50 ns at SS (`signoff`); tile met in `signoff`; hold as below | t18, p32 |
| hold | met at FF | tile +6.3 ps, top +9.6 ps (`signoff`); flat across both levels +6.3 ps | t18, p32 |
| stream input / credit output budgets | 360 ps / 410 ps | in the SDC; `signoff` slack and port checks; port registers within 29.7 ps of the mean clock arrival (limit 45.45 ps) | p32 |
| tile outline | 2:1, 58%, ports on one long edge, M1 to M6 | 139.602 x 69.801 um, 60.7% of the core after routing, 241 ports on the north edge | t12 |
| top channels | at most 10 um | 2.19 um between tile columns, 9.85 um between tile rows (`scripts/utilization.tcl` on the routed top) | p32 |
| SLVT share | at most 28% of cells | tile 0.52% of 44,256, top 0.00% of 11,892 (`scripts/slvt_share.tcl`, routed) | t18, p32 |
| gated flops | at least 92% | tile 99.98% of 4,102, top 99.35% of 1,835 (`scripts/gated_flops.tcl`, routed) | t18, p32 |
| throughput share | at least 0.935 | 0.939 (240.5 of 256 MAC per cycle) | `+test=workload`, `signoff` bench |
| idle power | at most 15% of full load | 7.45% of full-load standard-cell power at SS (final netlists with their SPEF) | `scripts/power_ratio`, p32 and t18 |
| 2 of 8 rows power | at most 45% of full load | 37.78% (same run) | `scripts/power_ratio`, p32 and t18 |
| static IR drop | 3% per rail (0.5% tile, 2.5% top) | tile 0.37% VDD, 0.35% VSS; top 1.95% (12.3 mV, worse rail) from bumps on its M9 straps | t15, p32 |
| mutants | 26 of 30, 14 of 20 | passed at both levels (`signoff`; tile 30 of 30, 19 of 20; top 30 of 30, 19 of 20). The tile's own bench (the top bench) alone, which binds at a release: 27 of 30, 12 of 20 | t18, p32, CI |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff`, CI |
| slew | 320 ps at every pin | tile met (`signoff`); top met, worst 281.3 ps at SS (`signoff`) | t18, p32 |
| DRC, LVS | no class beyond a stock block's | 0 violations at both levels; LVS (metal traced to pins) passed at both | t18, p32 |

## RTL freeze

The RTL is frozen at commit cac3638, the RTL of runs t10 to t18 and p7 to p32.
The runs so far call for floorplan, power-grid and clock-tree changes, not
RTL changes.

## Open

- The top's ECO destroys every signal and clock wire after its repairs and
  routes the design whole (an incremental route stopped with DRT-1231 in
  run p19), and the whole reroute moves the slew of nets it leaves alone:
  on p27 by a factor of 1.00 at the median, 1.55 at the 99th percentile
  and up to 2.58 over 3,812 nets, one pin to 383.6 ps. The slew split and
  trim stages mend what is left over on the routed database and route only
  the nets they change (p28: one net split; p29: two hold buffers and one
  clock buffer, 0 violations in 25 minutes). Whether the ECO's own repairs
  could be routed that way too, without the whole reroute, was not tried.
- The slew swap and the split still read the SDC that the flow wrote
  after the clock tree, whose port budgets count from the register nearest
  the mean arrival on the tree's estimated wire. They repair slew and swap
  Vt by setup slack, so only their setup figures for port paths rest on
  that reference. The ECO's repairs and the trim read the project's SDC on
  the routed tree (p32: hold at the trim's start +2.9 ps, where p29 read
  -0.5 ps).
- The tile views' setup and hold tables are measured with an ideal ramp at
  each pin, so they leave out the top's wire beyond the pin. On p28's
  routed top they read setup 3.1 ps better than flat timing at SS and hold
  0.4 ps worse at FF; the ECO's 10 and 5 ps of extra uncertainty at the
  tiles' clock pins cover that. Flat timing leaves port paths to the top's
  sign-off, since in a flat session the port budgets' reference register
  is chosen over the tiles' flops as well; it prints them without judging
  them.
- The top's DRC ran on 228 of the die's 1,140 windows, as the command draws
  them.
- The tile's control mutants miss the release bar by its own bench: the top
  bench alone catches 12 of 20 (bar 14) and 27 of 30 over all modules
  (`signoff run signoff/pechora_tile.toml`, bench at 0e93526). At commit
  4a0866b, `signoff run --release` printed SIGNOFF FAIL pechora_tile on
  this alone (26 checks passed) and SIGNOFF PASS pechora_mme (30 checks). The seven
  control mutants that only the tile bench catches change the tile's coarse
  clock gate or busy bit, the zero load of an empty row, the order of the
  accumulator slots, or flags that a reset of 16 cycles or the next handoff
  clears, and so never reach the top's ports. The three over all modules
  are the tile's lost reset (its work in flight ends before the first beat
  after a reset), the zero load of an empty row, and the promotion of an
  empty row 0 (the drain sends +0 for it).
  A check of the tiles' coarse clock gates in the top bench's idle run,
  through a probe bound into each gate cell, was tried on the working tree
  and not kept. With it the top bench caught the four busy-term and gate
  survivors of the release draw (control 75% of the ordinary draw by the
  top bench alone), but sign-off's design check refuses a main bench that
  reaches inside the design (`bench/inside`), and its gate-level runs of the
  tile inline the gate cells, so the probe found no gate there. The other
  four survivors (the lost resets of the final stage and the context, two
  handoff-bookkeeping terms) show at the top's ports only under a reset
  shorter than 16 cycles or handoffs closer than 16 cycles, which the
  interface rules out.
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
| `make top-synth` ... `make top-grt`, `make top-route`, `make top-eco`, `make top-swap`, `make top-split`, `make top-trim`, `make top-final` | top stages; `top-grt` stops after global routing, for judging a run; `top-eco` repairs slew, timing and slow clock leaves on the routed database; `top-swap` gives RVT buffers over 290 ps of slew their LVT twins without moving a wire; `top-split` splits a net still over 290 ps with a buffer and routes only the split nets; `top-trim` repairs hold and clock leaves over 58 ps at TT against the project's SDC and routes only the changed nets |
| `make top-views` | the top's hand-off views, as for the tile |
| `make checks` | the project's own checks on the sign-off outputs |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then `make checks`; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `-j4` runs the checks side by side |

A stage reruns only when the content of its inputs changes. Build output
goes to `build/`.
