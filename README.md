# QLDPC syndrome decoder

This repository holds one block: the syndrome decoder of a fault-tolerant
quantum controller. It is a layered, normalized min-sum decoder for a
quasi-cyclic circuit-level detector graph with 64-bit circulants (24 block
rows, up to 384 block columns and 1,536 nonzero blocks), built in ASAP7 for
1.35 GHz at the slow corner. Six hardened copies of one slice partition hold
the memories and the per-column datapath (32 SRAMs each), and a spine of top
logic merges their minima, applies the syndrome, decides convergence, and
runs the syndrome and correction streams, an AXI4-Lite port and the PLL.

<img src="runs/pictures/slice-42.png" alt="Routed slice: memory columns alternating with datapath slabs, pins on the east edge" height="400">

The picture is the routed slice of run slice-42 (`runs/`), which passed the
whole sign-off: four columns of register files alternate with datapath
slabs, the three larger memories stand at the ends, and the pins face the
spine on the east edge. `runs/pictures/decoder-29.png` shows the placed top.

## Targets and results

Each figure names the run that made it. slice-42 was made with the slice
flow of commit afb01db (unchanged since) and decoder-29 with the flow of
commit 69a2ef8, both on the RTL of commit 03897e2; the bench, mutation and
coverage figures come from the whole sign-off run of slice-42. `runs/README.rst` has the
run table. The slice is signed off (`SIGNOFF PASS`). The top has a clock
tree, a global route and a GDS, but its detailed route is unfinished and it
misses timing, so the design is **not signed off**.

| target (specification) | required | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 740.7 ps | slice: +37.3 ps setup and +8.0 ps hold over every mode and corner in sign-off; top: -98.5 ps after the clock tree, -211.5 ps at the global route | slice-42, decoder-29 |
| iteration at 64 lanes, full window | at most 450 cycles | 285 cycles (cycle model: 283) | bench run `workload` |
| lanes per slice (`LANES`) | 32 to 64, planned 64 | 64 | `rtl/qldpc_pkg.sv` |
| cells | about 335,000 (first estimate) | 6 x 54,980 + 65,178 = 394,058 after synthesis; the planned sizes are corrected in the specification | `runs/synthesis.rst`, slice-42 |
| SRAMs, PLL | 192 and one | 192 (32 a slice) and one | netlists |
| SLVT share | at most 35% | slice 6.1%, top 13.9% after placement | `runs/own-checks.rst` |
| partition utilization | 62% | 62.2% on the finished slice (cells, taps and macros over the core) | slice-42 |
| outline | about 1 : 2.2, channels at most 12 um | slice 134.3 x 272.4 um; die 390.8 x 919.6 um (1 : 2.35), 10 um channels | slice-42, decoder-29 |
| routing layers | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6; top set to M2 to M7 | slice-42 |
| PLL keep-out | 10 um for cells, no signal or core strap over the PLL | placement blockage on the ring, obstruction and grid cut-out over the PLL, checked on the placed DEF | `flow/check_floorplan.py` |
| insertion delay, skew | 640 ps from the PLL pin, 120 ps, across both levels | slice alone: 237.0 ps and 31.6 ps (flat timing); top: registers up to about 830 ps from the PLL pin at the global route | slice-42, decoder-29 |
| static IR drop | 3% per core rail (1% slice, 2% top), 2% VDDA/VSSA | slice 0.73% VDD, 0.72% VSS in sign-off; top not measured | slice-42 |
| stream budgets | 370 ps syndromes, 330 ps corrections, 590 ps AXI | constrained against the core clock as the locked limits ask; against the forwarded clocks unchecked | `constraints/decoder.sdc` |

## Status

Closed:

- Specification (`doc/specification.rst`), interface specification with
  every port, register, reset and conflict outcome (`doc/interface.rst`),
  and the review tables (`doc/design_review.rst`), including the review of
  the changed merge loop.
- Bit-exact reference model, schedule generator, cycle model and eight
  generated cases; their unit tests pass.
- Full-size RTL of both levels and the top-level testbench. Its runs pass
  at both levels, on RTL and on the slice's synthesized and routed netlists.
- The slice, from synthesis to GDS, signed off whole (`runs/slice-42.rst`):
  every check passes, with 0.73% static drop, coverage of 99.4% of lines and
  98.9% of branches, and 28 of 30 mutants caught. The routed slice netlist
  is also proved equal to its RTL by the project's own proof.
- CI (`make ci`) runs the benches with mutants and coverage at both levels,
  both levels' flows through routing to GDS, the early checks, the
  floorplan check, the equivalence proof of the finished slice netlist and
  of the top's synthesized netlist, and the four-state reset check. `make signoff` rebuilds every level to GDS
  and runs the sign-off command and the own checks.

Open (each stands in `signoff/pending` with its figure):

- The top misses timing by about 210 ps at the global route
  (`runs/decoder-26.rst`): the epoch register into the C1 capture enables
  of all rows (design review item M1), the broadcast registers into the
  slices, and a clock tree whose insertion exceeds 640 ps. These call for
  RTL changes (a copy of the epoch register beside each row, the capture
  enable computed in each lane group) and regions for the outer rows' merge
  logic, so RTL freeze is not declared.
- The top's detailed route leaves 4,021 violations and unrouted nets. The
  unfinished route is carried on to the GDS while it stands in the pending
  list, so that the later checks run on it.
- The top reached a GDS (decoder-29), and a whole sign-off run on it is
  recorded in `runs/decoder-26.rst` as far as it got: its worst setup path
  is the C0 to C1 row merge (-171.2 ps, design review item M2), and the
  gate-level bench fails run `both_resets` on the top's final netlist
  (`synd_ready` high while the core is in reset), a miss with no diagnosis
  yet. Flat timing across both levels and the total static drop need a
  finished top with its own SPEF. On the finished slice alone, flat timing
  passes (setup +35.7 ps, hold +8.3 ps, insertion 237.0 ps, skew 31.6 ps).
- The stream budgets against the forwarded clocks are not checked.
- Mutation survivors that no port shows, each explained in `runs/mutants.rst`.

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
OpenROAD-flow-scripts, Yosys, Verilator, Python 3 with numpy and pytest, and
the tools named in `tools/README.rst`. The test command is:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, synthesis and the flow
at full size through routing to GDS at both levels, `signoff run --early`
on each level's placed DEF, the floorplan check, the equivalence proof of
the finished slice netlist and of the top's synthesized netlist, and the
four-state reset check. The top's finished netlist is not proved yet (see
`signoff/pending`). A router
violation or negative slack after routing fails it unless
`signoff/pending` lists that level's routing or slack. `.ci/run` installs
what it needs and calls it. A run on a fresh clone took about 70 minutes,
most of it in the benches' mutation checks and the top's detailed route.

    make signoff

rebuilds every level to GDS, runs the whole sign-off of the slice and then
of the top, and then the project's own checks on the finished levels (scan
shift through every chain, SLVT share, partition utilization, flat timing
across both levels, total static drop). It runs outside CI.

The specification and the run records refer to the tools by their step
(synthesis, the router, the simulator); `tools/README.rst` names the tools
and their versions.
