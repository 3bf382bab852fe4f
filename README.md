# QLDPC syndrome decoder

This repository holds one block: the syndrome decoder of a fault-tolerant
quantum controller. It is a layered, normalized min-sum decoder for a
quasi-cyclic circuit-level detector graph with 64-bit circulants (24 block
rows, up to 384 block columns and 1,536 nonzero blocks), built in ASAP7 for
1.35 GHz at the slow corner. Six hardened copies of one slice partition hold
the memories and the per-column datapath (32 SRAMs each), and a spine of top
logic merges their minima, applies the syndrome, decides convergence, and
runs the syndrome and correction streams, an AXI4-Lite port and the PLL.

<img src="runs/pictures/decoder-61.png" alt="Routed decoder: two columns of three slices beside the spine, the PLL at the north-west corner" height="400">

The picture is the routed top of the closing run decoder-61 (`runs/`): two
columns of three slices (the east column mirrored) flank the spine. The
darker bands in the spine are the placement regions of the merge network:
the centre lanes at the middle row and the row lanes beside the north and
south rows. The PLL stands against the north edge. `runs/pictures/slice-49.png`
shows the routed slice.

## Targets and results

The slice is slice-49, built with `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 4376f87 in an empty build folder; no input
of the slice has changed since. The top is decoder-61, built by make on
those slice views from commit 0893dc7, which adds a clock ECO on the routed
top and a new scan stitch (`runs/decoder-59.rst`), and the remaining steps
of `make signoff` ran one by one on that build. The figures below come
from slice-49 and decoder-61. The RTL is that of commit da768fe (RTL
freeze).

The slice gave `SIGNOFF PASS` (slice-49). decoder-61's sign-off with
`--record` passed every check but one, which failed only because its
pending row for port skew no longer held (15.8 ps against 37.0 ps); the row
was then removed (commit 78311de). The release runs (`signoff run --release`, each in a build folder of its
own) then gave `SIGNOFF PASS` at both levels: the top with 30 checks passed
on decoder-61 at commit 78311de, the slice with 29 on slice-49 at commit
9a3788b, whose slice inputs are those of 78311de. Every own check passed.

| target (specification) | required | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 740.7 ps | slice: +39.5 ps setup, +9.5 ps hold; top: +24.0 ps setup, +7.6 ps hold; both over every mode (func, shift, capture) and corner in sign-off; flat across both levels: +34.5 ps setup, +9.7 ps hold (own check) | slice-49, decoder-61 |
| iteration at 64 lanes, full window | at most 450 cycles | 285 cycles on the hardest window that the schedule generator covers (cycle model 287); 549 in the cycle model on a random window outside the covered set (specification, Iteration bound) | bench runs `workload` and `bound` |
| lanes per slice (`LANES`) | 32 to 64, planned 64 | 64 | `rtl/qldpc_pkg.sv` |
| cells | about 335,000 (first estimate) | 6 x 54,621 + 65,318 = 393,044 after synthesis; the planned sizes are corrected in the specification | sign-off size, decoder-61 |
| SRAMs, PLL | 192 and one | 192 (32 a slice) and one | netlists |
| SLVT share | at most 35% | slice 8.2% (6,311 of 77,021 standard cells), top 17.6% (17,781 of 101,104), 9.9% over the whole block | own check, decoder-61 |
| partition utilization | 62% | 62.2% on the finished slice (cells, taps and macros over the core) | slice-49 |
| outline (fixed at RTL freeze) | slice 134.298 x 272.430 um, die 390.798 x 919.620 um | as required (sign-off goals), 10 um channels | slice-49, decoder-61 |
| routing layers | slices M1 to M6, top M1 to M7 | slice on M2 to M6, top on M2 to M7, no net above | sign-off routing |
| PLL keep-out | 10 um for cells, no signal or core strap over the PLL, VDDA/VSSA from two bumps on M8/M9 | no cell in the ring (nearest 10.0 um), no signal wire and no VDD/VSS shape over the PLL, one M9 bump each for VDDA and VSSA on the PLL's stripes, checked on the delivered DEF and GDS | own check `pll-keepout` |
| insertion delay, skew | 640 ps from the PLL pin, 120 ps, across both levels | 623.4 ps over every register of both levels at the slow corner (441.0 ps at the fast corner); skew 95.9 ps and 92.6 ps (flat timing) | own check, flat timing |
| port skew (sign-off) | 5% of the period at the port registers | slice 16.2 ps; top 15.8 ps on the core clock at the slow corner (8.7 and 15.7 ps at the typical and fast corners), against 37.0 ps | slice-49, decoder-61 |
| static IR drop | 3% per core rail (1% slice, 2% top), 2% VDDA/VSSA | slice 0.73% (VDD; VSS 0.72%) in sign-off (with the memories' Liberty power as well, so conservative); top 1.07% (VDD and VSS), VDDA/VSSA within 2%, in sign-off with each slice at 61.9 mW; slice plus top at the slices' pins: 0.71% (3.4 mV in the slice plus 1.1 mV at the top) in the project's own check | slice-49, decoder-61 |
| stream budgets | 370 ps syndromes, 330 ps corrections (against `synd_clk` and `corr_clk` at the pins), 590 ps AXI | met in sign-off; flat: syndrome in +93.7 ps, out +89.2 ps; corrections in +96.7 ps, out +110.8 ps at the slow corner | decoder-61 |
| slice port budgets | per interface (specification, Slice port budgets) | met inside the slice in sign-off; flat at the boundary: every interface within its budget, the `gmin_` inputs closest (435.7 ps against 444.42 ps) | slice-49, decoder-61 |

The slice's power at the top is its cells' power from its own sign-off
power run plus the specification's SRAM power for this analysis (29.1 +
32.8 = 61.9 mW), written into `signoff/decoder.power.toml` by
`flow/checks/slice_power.py` during `make signoff`. The slice's own drop
analysis keeps the memories' Liberty power on top of the specification's
figure, which makes its figure conservative.

## Status

Closed:

- The slice, from synthesis to GDS, signed off whole from a clean build
  (`SIGNOFF PASS`, slice-49).
- The top, from synthesis to GDS with the slices merged: every sign-off
  check passes, among them setup and hold in every mode at every corner,
  port skew, clock slew, routing, DRC on the windows that the command
  draws, LVS, the power grid and static drop, equivalence, crossings,
  gate-level runs, coverage and mutants.
- Insertion delay and skew across both levels (623.4 ps and 95.9 ps at
  the slow corner), after a clock ECO on the routed top that takes padding
  buffers out of the latest branches and delays the early port registers
  (`tools/clock_eco.tcl`, `runs/decoder-59.rst`).
- Every slice interface within its budget at the boundary, the `scan_`
  outputs at 338.1 ps since the top's stitch enters each slice chain where
  its pins lie.
- The stream budgets against the forwarded clocks, and hold across both
  levels in every mode (+9.7 ps at the fast corner).
- The project's own checks on the finished levels, all seven: scan shift
  through every chain of both levels (134,914 flops on 25 chains), SLVT
  share, partition utilization, flat timing, total static drop, the PLL
  keep-out.
- The hand-off views (`make views`), the integration notes
  (`doc/integration.rst`) and the PLL notes and views (`doc/pll.rst`,
  `views/`). `signoff/pending` holds no row.

Release 1.0 is **declared** at commit 78311de: the design is signed off
flat with the PLL in place (`SIGNOFF PASS` at both levels in the release
runs, every own check passing, no row in `signoff/pending`). It delivers
the RTL and testbench, the constraints by mode, the layout scripts that
rebuild both levels with `make signoff`, the hand-off views that
`make views` writes, the per-partition port budgets and flat timing
(`doc/integration.rst`) and the PLL views (`doc/pll.rst`, `views/`).
Its known weaknesses are listed below. The commits after 78311de change
documents and records only.

Open or weak, as found:

- Hold margins are small: +9.5 ps in the slice's sign-off, +7.6 ps in the
  top's, +9.7 ps flat. The syndrome inputs' hold at the fast corner fell
  from +47.6 to +32.5 ps with the clock ECO's delay buffers, and the top's
  setup in sign-off from +37.7 to +24.0 ps.
- The top's layout moves with any change of its inputs, and the clock ECO
  aims at fixed margins (insertion 630 ps, port registers within 20 ps of
  the mean) rather than at the limits, so a rebuilt top can land a few ps
  either way.
- The drop analysis feeds VDD and VSS over the whole of the top's M9 straps,
  which are the block's supply pins. The chip's bumps (16 um pads, 50 um
  apart per rail) sit on those straps, and their own share is the chip's.
- Mutation survivors that no port shows, each argued in `runs/mutants.rst`.
  The clock mux's select stuck at 0 needs a run with `test_mode` high and
  `test_clk` running, which the bench, at the command's limit of 12 runs,
  does not have.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface specification, design review, PLL views, integration notes |
| `rtl/` | SystemVerilog: package and wrappers; `slice/` the partition, `spine/` the merge network, sequencer and streams, `top/` clocking, AXI and load path |
| `model/` | bit-exact reference model, schedule generator and cycle model (Python) |
| `tests/` | case generator, unit tests of the model, generated cases in `tests/cases/` |
| `tb/` | top-level testbench, four-state reset check, simulation models of the macros and the PLL |
| `constraints/` | SDC for each level, by mode (func, shift, capture) |
| `flow/` | floorplan generation, placement, clock tree, power-grid and view scripts, flow settings, floorplan check, own checks in `flow/checks/` |
| `views/` | PLL abstract and timing views, with their generators |
| `signoff/` | sign-off configuration of each level, locked limits, pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools: the make include, the synthesis script, versions and which tool runs each step |

## Building and testing

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys,
Verilator, KLayout's Python module, Python 3 with numpy and pytest, and the
tools named in `tools/README.rst`. The test command is:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, synthesis and the flow
at full size through routing, the timing ECO and GDS at both levels,
`signoff run --early` on each level's placed DEF, the floorplan check, the
equivalence proof of the finished netlist of each level, and the
four-state reset check. The floorplan check of each placed level also
traces its scan chains (16 in the slice, 24 core chains and the AXI chain at
the top) from `scan_in` to `scan_out` of the same bit, each on one clock
root, with no scan flop or slice chain left off, and a step of its own shows
those items failing on damaged copies of both placed DEFs. A router
violation or negative slack after routing fails it unless `signoff/pending`
lists that level's routing or slack.
`.ci/run` installs what it needs and calls it. On the quiet machine, the
landing run of commit d8cdb9c took 31 minutes (1,872 s). On the present
machine a fresh clone of commit 84961cf, which holds the clock ECO and the
new scan stitch, passed all 12 steps in 48 minutes with an empty HOME; its
top routed with the same slacks as decoder-61 (+40.4 ps setup, +10.0 ps
hold after the ECO). Later commits change documents only.

    make signoff

rebuilds every level to GDS, runs the whole sign-off of the slice and then
of the top, and then the equivalence proof, the four-state reset check, the
project's own checks on the finished levels (scan shift through every
chain, SLVT share, partition utilization, flat timing across both levels,
total static drop, PLL keep-out) and `make views`. It runs outside CI and
took 2 h 34 min for the closing run of commit 20f40aa, whose steps were run one
by one on one build (`runs/decoder-43.rst`). The latest closing run took
45 minutes for synthesis, both layouts and the slice's sign-off, and
2 h 20 min for the top's new route stage, its sign-off, the checks and the
views (`runs/decoder-52.rst`). For the present closing run the top took
50 minutes from placement to GDS (with one redone route stage), and its
sign-off 81 minutes, with the own checks beside it (`runs/decoder-59.rst`).
A layout stage is redone only when the content of its inputs changes.

    make views

writes the hand-off views of both finished levels into `build/views/`: GDS
of the decoder with the six slices merged and of the slice, LEF abstracts,
Liberty at the slow, typical and fast corners (each written with one corner
loaded), the final netlists, SPEF at each corner and the SDC of each mode.
None of it is committed. `doc/integration.rst` describes them.

The specification and the run records refer to the tools by their step
(synthesis, the router, the simulator); `tools/README.rst` names the tools
and their versions.
