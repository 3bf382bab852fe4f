# QLDPC syndrome decoder

This repository holds one block: the syndrome decoder of a fault-tolerant
quantum controller. It is a layered, normalized min-sum decoder for a
quasi-cyclic circuit-level detector graph with 64-bit circulants (24 block
rows, up to 384 block columns and 1,536 nonzero blocks), built in ASAP7 for
1.35 GHz at the slow corner. Six hardened copies of one slice partition hold
the memories and the per-column datapath (32 SRAMs each), and a spine of top
logic merges their minima, applies the syndrome, decides convergence, and
runs the syndrome and correction streams, an AXI4-Lite port and the PLL.

<img src="runs/pictures/decoder-50.png" alt="Routed decoder: two columns of three slices beside the spine, the PLL at the north-west corner" height="400">

The picture is the routed top of the closing run decoder-50 (`runs/`): two
columns of three slices (the east column mirrored) flank the spine. The
darker bands in the spine are the placement regions of the merge network:
the centre lanes at the middle row and the row lanes beside the north and
south rows. The PLL stands against the north edge. `runs/pictures/slice-47.png`
shows the routed slice.

## Targets and results

The closing run was built from a clean checkout of commit 20f40aa, from
synthesis to GDS at both levels (slice-47 and decoder-50). Each level's
whole sign-off ran with `--record`, followed by the equivalence proof, the
four-state reset check, the project's own checks and the hand-off views.
These are the steps of `make signoff`, run one by one
(`runs/decoder-43.rst` says why). Both levels gave `SIGNOFF PASS`. The
RTL is that of commit da768fe (RTL freeze).

| target (specification) | required | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 740.7 ps | slice: +31.9 ps setup, +4.8 ps hold; top: +31.3 ps setup, +3.3 ps hold; both over every mode (func, shift, capture) and corner in sign-off; flat across both levels: +27.8 ps setup, +4.1 ps hold (own check) | slice-47, decoder-50 |
| iteration at 64 lanes, full window | at most 450 cycles | 285 cycles on the hardest window that the schedule generator covers (cycle model 287); 549 in the cycle model on a random window outside the covered set (specification, Iteration bound) | bench runs `workload` and `bound` |
| lanes per slice (`LANES`) | 32 to 64, planned 64 | 64 | `rtl/qldpc_pkg.sv` |
| cells | about 335,000 (first estimate) | 6 x 54,621 + 65,318 = 393,044 after synthesis; the planned sizes are corrected in the specification | sign-off size, decoder-50 |
| SRAMs, PLL | 192 and one | 192 (32 a slice) and one | netlists |
| SLVT share | at most 35% | slice 10.5% (8,243 of 78,265 standard cells), top 16.4% (16,435 of 100,460), 11.6% over the whole block | own check, decoder-50 |
| partition utilization | 62% | 62.4% on the finished slice (cells, taps and macros over the core) | slice-47 |
| outline (fixed at RTL freeze) | slice 134.298 x 272.430 um, die 390.798 x 919.620 um | as required (sign-off goals), 10 um channels | slice-47, decoder-50 |
| routing layers | slices M1 to M6, top M1 to M7 | slice on M2 to M6, top on M2 to M7, no net above | sign-off routing |
| PLL keep-out | 10 um for cells, no signal or core strap over the PLL, VDDA/VSSA from two bumps on M8/M9 | no cell in the ring (nearest 10.0 um), no signal wire and no VDD/VSS shape over the PLL, one M9 bump each for VDDA and VSSA on the PLL's stripes, checked on the delivered DEF and GDS | own check `pll-keepout` |
| insertion delay, skew | 640 ps from the PLL pin, 120 ps, across both levels | **insertion missed at the slow corner**: 656.2 ps over every register of both levels (446.3 ps at the fast corner); skew 97.8 ps and 80.6 ps (flat timing); sign-off's own skew figure is 51.6 ps over the top's own clock pins | own check, flat timing |
| static IR drop | 3% per core rail (1% slice, 2% top), 2% VDDA/VSSA | slice 0.73% (VDD; VSS 0.72%) in sign-off (with the memories' Liberty power as well, so conservative); top 1.08% (VDD and VSS), VDDA/VSSA within 2%, in sign-off with each slice at 62.3 mW; slice plus top at the slices' pins: 1.08% + 0.73% = 1.81% from sign-off's figures, 0.71% in the project's own check (3.4 mV in the slice plus 1.1 mV at the top) | slice-47, decoder-50 |
| stream budgets | 370 ps syndromes, 330 ps corrections (against `synd_clk` and `corr_clk` at the pins), 590 ps AXI | met in sign-off; flat: syndrome in +51.2 ps, out +154.6 ps; corrections in +103.0 ps, out +115.1 ps at the slow corner, with every register clocked from the tree alone | decoder-50 |
| slice port budgets | per interface (specification, Slice port budgets) | met inside the slice in sign-off; flat at the boundary: every interface within its budget but the `hd_` outputs, **454.7 ps against 444.42 ps** (setup +54.0 ps through them) | slice-47, decoder-50 |

The slice's power at the top is its cells' power from its own sign-off
power run plus the specification's SRAM power for this analysis (29.5 +
32.8 = 62.3 mW), written into `signoff/decoder.power.toml` by
`flow/checks/slice_power.py` during `make signoff`. The slice's own drop
analysis keeps the memories' Liberty power on top of the specification's
figure, which makes its figure conservative.

## Status

Closed:

- Both levels, from synthesis to GDS with the slices merged, signed off
  whole from one clean build (`SIGNOFF PASS` at both levels,
  `runs/decoder-43.rst`): setup and hold in every mode at every corner,
  clocks and port skew, slew and load, sign-off constraints and exceptions,
  routing, DRC (on the windows that the command draws), LVS, the power grid
  and static drop, equivalence, crossings, gate-level runs, coverage and
  mutants.
- The stream budgets against the forwarded clocks, met with the stream pins
  over the spine and their registers under them, and no register clocked
  apart (specification, Clock tree, power and test, and Floorplan).
- Skew across both levels (97.8 ps against 120 ps).
- The hand-off views (`make views`), the integration notes
  (`doc/integration.rst`) and the PLL notes and views (`doc/pll.rst`,
  `views/`).
- The project's own checks on the finished levels, six of seven: scan shift
  through every chain of both levels (134,914 flops on 25 chains), SLVT
  share, partition utilization, total static drop and the PLL keep-out
  pass. Flat timing meets setup and hold in every mode and corner, the
  stream paths and the skew limit, but not the insertion limit and one
  budget (below).

Open, each in `signoff/pending` with its figure, so the design is **not
signed off as a whole**, although both levels give `SIGNOFF PASS`:

- Insertion delay across both levels at the slow corner: 656.2 ps against
  640 ps. Five different attempts missed it (`runs/decoder-43.rst`); the
  best on a layout that meets the budgets is 651.6 ps (decoder-51). The top's
  tree reaches a slice's `clk` pin 317 to 334 ps after the PLL pin through a
  chain of BUFx12f, and the slice's tree adds up to 278 ps. A tree built by
  hand down the spine is the next step.
- The slice's `hd_` outputs, whose figure at the boundary (454.7 ps) exceeds
  their budget of 444.42 ps by 10.3 ps, with +54.0 ps of setup left. The
  readout's answer registers stand at the middle row, up to 440 um from the
  outer rows' pins.

Release 1.0 is **not declared**. On the closing build, after the record
runs, `signoff run signoff/slice.toml --release` gave `SIGNOFF PASS` (29
passed, the comparison with the record included) and
`signoff run signoff/decoder.toml --release` gave `SIGNOFF PASS` (30
passed). The command's release bars do not judge the project's own checks. The insertion
limit has had five attempts, but the `hd_` budget has not had three, so the
release waits for that item (or for three attempts at it).

Open or weak, as found:

- The slice's hold margin in sign-off is +4.8 ps at the fast corner, and
  flat timing reads +4.1 ps on a scan path into a row lane of the top.
- decoder-40 and decoder-41 differed from the clock tree on although their
  inputs before the ECO differed only in comments. The closing run repeated
  slice-46 and decoder-48 exactly, so the flow was repeatable this time. The
  cause is not known (`runs/decoder-37.rst`).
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
took 2 h 34 min for the closing run of commit 20f40aa, whose steps were run one
by one on one build (`runs/decoder-43.rst`). A layout stage is redone only when the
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
