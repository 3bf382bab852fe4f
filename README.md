# QLDPC syndrome decoder

This repository holds one block: the syndrome decoder of a fault-tolerant
quantum controller. It is a layered, normalized min-sum decoder for a
quasi-cyclic circuit-level detector graph with 64-bit circulants (24 block
rows, up to 384 block columns and 1,536 nonzero blocks), built in ASAP7 for
1.35 GHz at the slow corner. Six hardened copies of one slice partition hold
the memories and the per-column datapath (32 SRAMs each), and a spine of top
logic merges their minima, applies the syndrome, decides convergence, and
runs the syndrome and correction streams, an AXI4-Lite port and the PLL.

<img src="runs/pictures/decoder-42.png" alt="Routed decoder: two columns of three slices beside the spine, the PLL at the north-west corner" height="400">

The picture is the routed top of the closing run decoder-42 (`runs/`): two
columns of three slices (the east column mirrored) flank the spine, whose
darker middle is the centre merge, and the PLL stands against the north
edge. `runs/pictures/slice-43.png` shows the routed slice.

## Targets and results

The closing run is one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 27f92b2, which rebuilt both levels from synthesis to
GDS (slice-43 and decoder-42) and ran the whole sign-off of each level, the
equivalence proof, the four-state reset check, the project's own checks and
the hand-off views. Both levels gave `SIGNOFF PASS`. The RTL is that of commit da768fe (RTL
freeze). The run stopped in the project's own checks when the machine's disk
filled with scratch builds; the own checks and `make views` were run again
on the same build. The bench changes of commit 7be76ea came after that run,
and `signoff run --only lock,design,bench,gatesim,mutants,coverage --record`
passed on them at both levels on the closing build.

| target (specification) | required | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 740.7 ps | slice: +9.2 ps setup, +8.5 ps hold; top: +46.2 ps setup, +8.0 ps hold; both over every mode (func, shift, capture) and corner in sign-off; flat across both levels: +5.0 ps setup, +5.5 ps hold (own check) | slice-43, decoder-42 |
| iteration at 64 lanes, full window | at most 450 cycles | 285 cycles on the hardest window that the schedule generator covers (cycle model 287); 549 in the cycle model on a random window outside the covered set (specification, Iteration bound) | bench runs `workload` and `bound` |
| lanes per slice (`LANES`) | 32 to 64, planned 64 | 64 | `rtl/qldpc_pkg.sv` |
| cells | about 335,000 (first estimate) | 6 x 54,621 + 65,318 = 393,044 after synthesis; the planned sizes are corrected in the specification | sign-off size, decoder-42 |
| SRAMs, PLL | 192 and one | 192 (32 a slice) and one | netlists |
| SLVT share | at most 35% | slice 6.2% (4,722 of 76,583 standard cells), top 8.9% (9,638 of 108,683) | own check, decoder-42 |
| partition utilization | 62% | 62.0% on the finished slice (cells, taps and macros over the core) | slice-43 |
| outline (fixed at RTL freeze) | slice 134.298 x 272.430 um, die 390.798 x 919.620 um | as required (sign-off goals), 10 um channels | slice-43, decoder-42 |
| routing layers | slices M1 to M6, top M1 to M7 | slice on M2 to M6, top on M2 to M7, no net above | sign-off routing |
| PLL keep-out | 10 um for cells, no signal or core strap over the PLL, VDDA/VSSA from two bumps on M8/M9 | no cell in the ring (nearest 10.0 um), no signal wire and no VDD/VSS shape over the PLL, one M9 bump each for VDDA and VSSA on the PLL's stripes, checked on the delivered DEF and GDS | own check `pll-keepout` |
| insertion delay, skew | 640 ps from the PLL pin, 120 ps, across both levels | **missed at the slow corner**: 683.5 ps and 157.9 ps over every register of both levels, because the 143 stream capture registers are clocked about 80 ps late on purpose; 456.1 ps and 113.3 ps at the fast corner (flat timing); sign-off's own skew figure is 108.8 ps | own check, flat timing |
| static IR drop | 3% per core rail (1% slice, 2% top), 2% VDDA/VSSA | slice 0.73% in sign-off (with the memories' Liberty power as well, so conservative); top 1.07% (VDD and VSS), VDDA/VSSA within 2%, in sign-off with each slice at 61.8 mW; slice plus top at the slices' pins: 0.73% + 1.07% = 1.80% from sign-off's figures, 0.74% in the project's own check (3.6 mV in the slice plus 1.1 mV at the top) | slice-43, decoder-42 |
| stream budgets | 370 ps syndromes, 330 ps corrections (against `synd_clk` and `corr_clk` at the pins), 590 ps AXI | met in sign-off; flat: syndrome in +62.1 ps, out +68.7 ps; corrections in +56.5 ps, out +46.0 ps at the slow corner | decoder-42 |

The slice's power at the top is its cells' power from its own sign-off
power run plus the specification's SRAM power for this analysis (29.0 +
32.8 = 61.8 mW), written into `signoff/decoder.power.toml` by
`flow/checks/slice_power.py` during `make signoff`. The slice's own drop
analysis keeps the memories' Liberty power on top of the specification's
figure, which makes its 0.73% conservative.

## Status

Closed:

- Both levels, from synthesis to GDS with the slices merged, signed off
  whole from one clean build (`SIGNOFF PASS` at both levels, closing run in
  `runs/decoder-37.rst`): setup and hold in every mode at every corner,
  clocks and port skew, slew and load, sign-off constraints and exceptions,
  routing, DRC (on the windows that the command draws), LVS, the power grid
  and static drop, equivalence, crossings, gate-level runs, coverage and
  mutants. `signoff/pending` holds no row.
- The stream budgets against the forwarded clocks, with the syndrome and
  correction capture registers clocked to meet them (specification, Clock
  tree, power and test; interface specification, Ports).
- The slice's port budgets by interface (specification, Slice port budgets;
  `doc/integration.rst`).
- The hand-off views (`make views`), the integration notes
  (`doc/integration.rst`) and the PLL notes and views (`doc/pll.rst`,
  `views/`).
- The project's own checks on the finished levels, six of seven: scan shift
  through every chain of both levels, SLVT share, partition utilization,
  total static drop and the PLL keep-out pass. Flat timing meets setup and
  hold in every mode and corner, including the stream paths.

Open, each in `signoff/pending` with its figure, so the design is **not yet
signed off as a whole**, although both levels give `SIGNOFF PASS`:

- Insertion delay and skew across both levels at the slow corner (683.5 ps
  and 157.9 ps against 640 ps and 120 ps), from the deliberately delayed
  stream capture registers. A tree that meets the pins without that offset,
  or a limit that the specification states for it, is the next step.
- Two slice budgets that the closing layout exceeds at the boundary
  (`lmin_ready` 274.5 ps against 260 ps, `hd_` inputs 430.7 ps against
  360 ps), with positive slack on every path through them.

Open or weak, as found:

- Release 1.0 is not declared: `signoff run --release` has not been run at
  either level.
- The slice closes with little margin: +9.2 ps of setup in sign-off, and
  the layout tool's timer reads its worst `lmin_` output path 25 ps lower
  than sign-off's. The `lmin_` budget of 515 ps gives the row merge at the
  top the time it needs (specification, Slice port budgets).
- decoder-40 and decoder-41 differed from the clock tree on although their
  inputs before the ECO differed only in comments; the closing run repeated
  decoder-41 exactly. The cause is not known (`runs/decoder-37.rst`).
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
four-state reset check. A router violation or negative slack after routing
fails it unless `signoff/pending` lists that level's routing or slack.
`.ci/run` installs what it needs and calls it. On the quiet machine, the
landing run of commit d8cdb9c took 31 minutes (1,872 s). A run on a fresh
clone of commit 3b17492 passed all 12 steps in 35 minutes while other runs
shared the machine.

    make signoff

rebuilds every level to GDS, runs the whole sign-off of the slice and then
of the top, and then the equivalence proof, the four-state reset check, the
project's own checks on the finished levels (scan shift through every
chain, SLVT share, partition utilization, flat timing across both levels,
total static drop, PLL keep-out) and `make views`. It runs outside CI and
took about 2 h 10 min to the end of the sign-off runs for the closing run. A layout stage is redone only when the
content of its inputs changes.

    make views

writes the hand-off views of both finished levels into `build/views/`: GDS
of the decoder with the six slices merged and of the slice, LEF abstracts,
Liberty at the slow, typical and fast corners (each written with one corner
loaded), the final netlists, SPEF at each corner and the SDC of each mode.
None of it is committed. `doc/integration.rst` describes them.

The specification and the run records refer to the tools by their step
(synthesis, the router, the simulator); `tools/README.rst` names the tools
and their versions.
