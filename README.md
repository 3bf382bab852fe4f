# QLDPC syndrome decoder

This repository holds one block: the syndrome decoder of a fault-tolerant
quantum controller. It is a layered, normalized min-sum decoder for a
quasi-cyclic circuit-level detector graph with 64-bit circulants (24 block
rows, up to 384 block columns and 1,536 nonzero blocks), built in ASAP7 for
1.35 GHz at the slow corner. Six hardened copies of one slice partition hold
the memories and the per-column datapath (32 SRAMs each), and a spine of top
logic merges their minima, applies the syndrome, decides convergence, and
runs the syndrome and correction streams, an AXI4-Lite port and the PLL.

<img src="runs/pictures/decoder-64.png" alt="Routed decoder: two columns of three slices beside the spine, the PLL at the north-west corner" height="400">

The picture is the routed top of the closing run decoder-64 (`runs/`): two
columns of three slices (the east column mirrored) flank the spine. The
darker bands in the spine are the placement regions of the merge network:
the centre lanes at the middle row and the row lanes beside the north and
south rows. The PLL stands against the north edge. `runs/pictures/slice-51.png`
shows the routed slice.

## Targets and results

The RTL is that of RTL freeze (commit da768fe) with one change after it:
the slice admits an edge only while its entry in the update table lies in
slots that no older layer holds (commit 8151a5a), which mends a hang and a
lost write-back on layers of more than about 32 edges in one slice. Both
levels were then laid out again (`runs/slice-50.rst`).

The closing run is one uninterrupted `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit de79d83 in an empty build folder
(`runs/decoder-65.rst`). It rebuilt the slice to the same final DEF as
slice-51 and the top to the same routed DEF as decoder-64, so the run
names slice-52 and decoder-65 stand for the layouts of slice-51 and
decoder-64, and the pictures above are theirs. The figures below come from
this run.

Both sign-off runs with `--record` gave `SIGNOFF PASS`: the slice with 28
checks passed, the top with 29. Every own check passed, and the views were
written.

| target (specification) | required | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 740.7 ps | slice: +23.7 ps setup, +8.3 ps hold; top: +42.9 ps setup, +6.7 ps hold; both over every mode (func, shift, capture) and corner in sign-off; flat across both levels: +17.1 ps setup, +10.1 ps hold (own check) | slice-52, decoder-65 |
| iteration at 64 lanes, full window | at most 450 cycles | 285 cycles on the hardest window that the schedule generator covers (cycle model 287); 549 in the cycle model on a random window outside the covered set (specification, Iteration bound) | bench runs `workload` and `bound` |
| lanes per slice (`LANES`) | 32 to 64, planned 64 | 64 | `rtl/qldpc_pkg.sv` |
| cells | about 335,000 (first estimate) | 6 x 55,021 + 65,318 = 395,444 after synthesis; the planned sizes are corrected in the specification | sign-off size, slice-52 and decoder-65 |
| SRAMs, PLL | 192 and one | 192 (32 a slice) and one | netlists |
| SLVT share | at most 35% | slice 7.0% (5,396 of 76,762 standard cells), top 18.1% (18,567 of 102,846), 9.0% over the whole block | own check, decoder-65 |
| partition utilization | 62% | 62.3% on the finished slice (cells, taps and macros over the core) | slice-52 |
| outline (fixed at RTL freeze) | slice 134.298 x 272.430 um, die 390.798 x 919.620 um | as required (sign-off goals), 10 um channels | slice-52, decoder-65 |
| routing layers | slices M1 to M6, top M1 to M7 | slice on M2 to M6, top on M2 to M7, no net above | sign-off routing |
| PLL keep-out | 10 um for cells, no signal or core strap over the PLL, VDDA/VSSA from two bumps on M8/M9 | no cell in the ring (nearest 10.0 um), no signal wire and no VDD/VSS shape over the PLL, one M9 bump each for VDDA and VSSA on the PLL's stripes, checked on the delivered DEF and GDS | own check `pll-keepout` |
| insertion delay, skew | 640 ps from the PLL pin, 120 ps, across both levels | 615.3 ps over every register of both levels at the slow corner (436.7 ps at the fast corner); skew 98.3 ps and 90.4 ps (flat timing) | own check, flat timing |
| port skew (sign-off) | 5% of the period at the port registers | slice 30.7 ps; top 18.3 ps on the core clock at the slow corner (19.4 and 21.1 ps at the typical and fast corners), against 37.0 ps | slice-52, decoder-65 |
| static IR drop | 3% per core rail (1% slice, 2% top), 2% VDDA/VSSA | slice 0.73% in sign-off (with the memories' Liberty power as well, so conservative); top 1.08% (VDD and VSS), VDDA/VSSA within 2%, in sign-off with each slice at 62.4 mW; slice plus top at the slices' pins: 0.73% (3.5 mV in the slice plus 1.1 mV at the top) in the project's own check | slice-52, decoder-65 |
| stream budgets | 370 ps syndromes, 330 ps corrections (against `synd_clk` and `corr_clk` at the pins), 590 ps AXI | met in sign-off; flat: syndrome in +91.8 ps, out +101.6 ps; corrections in +94.2 ps, out +111.5 ps at the slow corner | decoder-65 |
| slice port budgets | per interface (specification, Slice port budgets) | met inside the slice in sign-off; flat at the boundary: every interface within its budget, the `sts_` outputs and the `gmin_` inputs closest (432.1 and 429.4 ps against 444.42 ps) | slice-52, decoder-65 |

The slice's power at the top is its cells' power from its own sign-off
power run plus the specification's SRAM power for this analysis (29.6 +
32.8 = 62.4 mW), written into `signoff/decoder.power.toml` by
`flow/checks/slice_power.py` during `make signoff`. The slice's own drop
analysis keeps the memories' Liberty power on top of the specification's
figure, which makes its figure conservative.

## Status

Closed:

- Sign-off as the requirements define it: one `make signoff` from a clean
  checkout gave `SIGNOFF PASS` at both levels, and every own check passed
  (commit de79d83, slice-52 and decoder-65).
- The slice, from synthesis to GDS, with the edge-table change in its RTL.
- The top, from synthesis to GDS with the slices merged: every sign-off
  check passes, among them setup and hold in every mode at
  every corner, port skew, clock slew, routing, DRC on the windows that the
  command draws, LVS, the power grid and static drop, equivalence,
  crossings, gate-level runs, coverage and mutants.
- Insertion delay and skew across both levels (615.3 ps and 98.3 ps at
  the slow corner). A clock ECO on the routed top takes padding buffers out
  of the latest branches while the insertion is over 630 ps (none on
  decoder-65) and delays the early port registers, and a clock slew ECO on
  each routed level holds every clock pin to 65 ps at the slow corner
  (`tools/clock_eco.tcl`, `tools/clock_slew_eco.tcl`, `runs/slice-50.rst`).
- Every slice interface within its budget at the boundary.
- The stream budgets against the forwarded clocks, and hold across both
  levels in every mode (+10.1 ps at the fast corner).
- The project's own checks on the finished levels, all seven: scan shift
  through every chain of both levels (134,956 flops on 25 chains), SLVT
  share, partition utilization, flat timing, total static drop, the PLL
  keep-out.
- Decoding of layers with up to 64 edges in one slice in any write-rank
  order (bench cases `heavy`, `overtake` and `shuffle`), and the scan
  chains' structure in CI.
- The hand-off views (`make views`), the integration notes
  (`doc/integration.rst`) and the PLL notes and views (`doc/pll.rst`,
  `views/`). `signoff/pending` holds no row.

Release 1.0 was declared at commit 78311de, on slice-49 and decoder-61.
Release 1.1, with the edge-table change, is declared at commit af5e270:
both levels were built again there to the layouts of slice-52 and
decoder-65 (slice-53 and decoder-66), and `signoff run --release` gave
`SIGNOFF PASS` at both (`runs/decoder-65.rst`).

Open or weak, as found:

- Hold margins are small: +8.3 ps in the slice's sign-off, +6.7 ps in
  the top's, +10.1 ps flat. The slice's port skew is 30.7 ps against
  37.0 ps (16.2 ps on slice-49).
- The top's layout moves with any change of its inputs. The same flow gave
  693.0 ps of insertion on slice-50's views (decoder-62) and 615.3 ps on
  slice-51's, because the routed trunk to the south row came out 55 ps
  slower on the first. A rebuilt top can therefore miss the insertion
  limit, which the flow does not steer beyond the clock ECO's padding
  buffers.
- CI takes 102 minutes against the aim of 30. The top's route stage takes
  55 of them, 42 in the clock and timing ECOs, nearly all of that the
  router's repair after their edits.
- The top's detailed route ends with 50 violations (17 shorts), and the
  ECOs' reroutes clear them. The stage checks the finished route, so a
  layout in which they stay fails, but the flow has no step of its own
  that cures them.
- The bench case `overtake` reaches its fault only because position 0's
  update waits for the 64-cycle prior copy at window start; `heavy` does
  not depend on that.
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
those items failing on damaged copies of both placed DEFs. A design-rule
violation left in a level's finished route (after its ECOs and fill), or
negative slack after routing, fails it unless `signoff/pending` lists that
level's routing or slack.
`.ci/run` installs what it needs and calls it. On this machine it passed
13 of 13 steps in 102 minutes on a clean clone of commit de79d83 with an
empty `HOME`, beside the closing run; the top's route stage took 55 of
them, 42 in its ECOs (`runs/decoder-65.rst`). That is well over the aim of
30 minutes.

    make signoff

rebuilds every level to GDS, runs the whole sign-off of the slice and then
of the top, and then the equivalence proof, the four-state reset check, the
project's own checks on the finished levels (scan shift through every
chain, SLVT share, partition utilization, flat timing across both levels,
total static drop, PLL keep-out) and `make views`. It runs outside CI. For
the present closing run the slice took 8 minutes from synthesis to GDS and
its sign-off 40 minutes, with a CI run beside it. The top took 63 minutes
from synthesis to GDS and its sign-off 106 minutes, and the whole run 263
minutes (`runs/decoder-65.rst`).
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
