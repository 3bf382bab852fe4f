# QLDPC syndrome decoder

This repository holds one block: the syndrome decoder of a fault-tolerant
quantum controller. It is a layered, normalized min-sum decoder for a
quasi-cyclic circuit-level detector graph with 64-bit circulants (24 block
rows, up to 384 block columns and 1,536 nonzero blocks), built in ASAP7 for
1.35 GHz at the slow corner. Six hardened copies of one slice partition hold
the memories and the per-column datapath (32 SRAMs each), and a spine of top
logic merges their minima, applies the syndrome, decides convergence, and
runs the syndrome and correction streams, an AXI4-Lite port and the PLL.

<img src="runs/pictures/decoder-15.png" alt="Placed decoder: six slices in two mirrored columns around the spine, PLL at the north edge" height="400">

The picture is the placed top level of run decoder-15 (`runs/`): six hard
slices in two columns around the spine, the PLL against the north edge.

## Targets and results

Each figure names the run that made it. The layout runs (slice-28,
slice-40, decoder-16) used the RTL of commit cd2fbf6, slice-40 the slice
floorplan of commit 80e33ef, and decoder-16 the top's flow of commit 12a9c4a;
the bench, mutation and synthesis figures were measured on commit cd2fbf6.
`runs/README.rst` has the run table. The slice is routed; the top has
reached placement and a trial global route. No whole sign-off run has been
made, so the design is **not signed off**.

| target (specification) | required | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 740.7 ps, setup WNS within 37 ps at placement | slice +23.8 ps placed, +27.5 ps routed and extracted (hold +8.7 ps at the fast corner); top -30.3 ps placed, -235.8 ps at a trial global route | slice-40, decoder-16 |
| iteration at 64 lanes, full window | at most 450 cycles | 285 cycles (cycle model: 283) | bench run `workload` |
| lanes per slice (`LANES`) | 32 to 64, planned 64 | 64 | `rtl/qldpc_pkg.sv` |
| cells | about 335,000 (first estimate) | 6 x 54,980 + 66,761 = 396,641 after synthesis, before layout; the planned sizes are corrected in the specification | `runs/synthesis.rst` |
| SRAMs, PLL | 192 and one | 192 (32 a slice) and one | netlists |
| SLVT share | at most 35% | slice 6.0%, top 12.0% after setup repair | slice-28, decoder-16 |
| partition utilization | 62% | 63% placed (cells, taps and macros over the core) | slice-28 |
| outline | about 1 : 2.2, channels at most 12 um | 370.6 x 919.1 um (1 : 2.48), 10 um channels; slice 124.2 x 272.2 um | `flow/README.rst` |
| routing layers | slices M1 to M6, top M1 to M7 | set in the flow; checked on the placed DEFs | `flow/check_floorplan.py` |
| PLL keep-out | 10 um, no signal or core strap over it | placement blockage and grid cut-out, checked on the placed DEF | `flow/check_floorplan.py` |
| insertion delay, skew | 640 ps from the PLL pin, 120 ps, across both levels | slice alone: 201 to 235 ps at the registers (budget 250 ps, 60 ps); no top tree yet | slice-40 |
| static IR drop | 3% per core rail (1% slice, 2% top), 2% VDDA/VSSA | not measured; a placement estimate gave 1.26% in the slice | `runs/README.rst` |
| stream budgets | 370 ps syndromes, 330 ps corrections, 590 ps AXI | constrained against the core clock as the locked limits ask; against the forwarded clocks unchecked | `constraints/decoder.sdc` |


## Status

Closed:

- Specification (`doc/specification.rst`), interface specification with
  every port, register, reset and conflict outcome (`doc/interface.rst`),
  and the review table (`doc/design_review.rst`).
- Bit-exact reference model, schedule generator, cycle model and seven
  generated cases; their unit tests pass.
- Full-size RTL of both levels: six slices with 32 macros each, the merge
  network, sequencer, streams, AXI4-Lite, the load FIFO and its reset
  handshake, clocking and the PLL black box with its abstract, timing views
  and model.
- The top-level testbench: its eleven runs pass in `signoff run --only
  lock,design,bench,mutants` at both levels (the slice is tested where it
  stands in the top). The mutation check catches 27 of 30 mutants over all
  modules and 19 of 20 in control logic at the top, and passes at the slice.
  The four-state reset check passes.
- Synthesis of both levels, each netlist proved equal to its RTL.
- Both levels floorplanned and placed at full size, within 37 ps of the
  period after placement, with scan flops swapped and chains stitched; the
  slice clock tree and detailed routing (below).

Open (each stands in `signoff/pending` with its figure):

- Mutation survivors that no port shows, each explained in `runs/mutants.rst`.
- The slice is routed in CI from the committed scripts: clock tree with 201
  to 235 ps of insertion and 34 ps of spread at the registers, clock-pin
  slew at most 46.3 ps, no router violation, and +27.5 ps setup and +8.7 ps
  hold after extraction (slice-40; the slow corner for setup, the fast one
  for hold, in the flow's own timing, not the sign-off command's). M6 over
  the posterior column runs at 69% of its free tracks against the plan's
  60%. The top has no clock tree or routing yet; its trial global route
  misses by 235.8 ps on the centre merge and is short of tracks on 269
  gcell edges beside the middle row.
- GDS, hand-off views, and every sign-off check that needs a routed level. The top's global route is short of tracks on 269 gcell edges
  in the spine beside the middle row, and M6 over the slice's posterior
  column runs at 67% against the plan's 60%.
- Project checks not written yet: flat timing across both levels, total IR
  drop, and the stream budgets against the forwarded clocks. The scan shift
  simulation (every chain of both placed levels) and the SLVT share pass
  (`runs/own-checks.rst`), outside CI.
- RTL freeze has not been declared.


## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface specification, design review, PLL views, integration notes |
| `rtl/` | SystemVerilog: package and wrappers; `slice/` the partition, `spine/` the merge network, sequencer and streams, `top/` clocking, AXI and load path |
| `model/` | bit-exact reference model, schedule generator and cycle model (Python) |
| `tests/` | case generator, unit tests of the model, generated cases in `tests/cases/` |
| `tb/` | top-level testbench, four-state reset check, simulation models of the macros and the PLL |
| `constraints/` | SDC for each level, by mode (func, shift, capture) |
| `flow/` | floorplan generation, placement and power-grid scripts, flow settings, floorplan check |
| `views/` | PLL abstract and timing views, with their generators |
| `signoff/` | sign-off configuration of each level, locked limits, pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools: the make include, the synthesis script, versions and which tool runs each step |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, Python 3 with numpy, and the tools
named in `tools/README.rst`. The test command is:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants` at both levels, synthesis and the flow at full
size at both levels as far as it goes (placement now), `signoff run
--early` on each level's placed DEF, the floorplan check, the equivalence
proof of both synthesized netlists and the four-state reset check.
`.ci/run` installs what it needs and calls it. A `make signoff` target that
rebuilds every level to GDS and runs the whole sign-off comes with the
routed layout; it does not exist yet.

The specification and the run records refer to the tools by their step
(synthesis, the router, the simulator); `tools/README.rst` names the tools
and their versions.
