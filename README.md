# QLDPC syndrome decoder

This repository holds one block: the syndrome decoder of a fault-tolerant
quantum controller. It is a layered, normalized min-sum decoder for a
quasi-cyclic circuit-level detector graph with 64-bit circulants (24 block
rows, up to 384 block columns and 1,536 nonzero blocks), built in ASAP7 for
1.35 GHz at the slow corner. Six hardened copies of one slice partition hold
the memories and the per-column datapath (32 SRAMs each), and a spine of top
logic merges their minima, applies the syndrome, decides convergence, and
runs the syndrome and correction streams, an AXI4-Lite port and the PLL.

<img src="runs/pictures/decoder-35.png" alt="Routed decoder: two columns of three slices beside the spine, the PLL at the north-west corner" height="400">

The picture is the routed top of run decoder-35 (`runs/`): two columns of
three slices (the east column mirrored) flank the spine, whose darker middle
is the centre merge, and the PLL stands against the north edge.
`runs/pictures/slice-42.png` shows the routed slice.

## Targets and results

Each figure names the run that made it. slice-42 and decoder-35 were built
with the flow of commit 7f1a030 on the RTL of commit da768fe (RTL
freeze); slice-42 was rebuilt at that state and signed off again with the
same figures, and the sign-off figures of the top come from the whole run
recorded in `runs/decoder-30.rst`. The slice is signed off (`SIGNOFF PASS`). The top passes every
check of the sign-off command but the static drop, which stays open with a
'tool:' reason (below), so the design is **not signed off**.

| target (specification) | required | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 740.7 ps | slice: +37.3 ps setup, +8.0 ps hold over every mode and corner in sign-off; top: +7.0 ps setup, +8.3 ps hold over every mode and corner in sign-off; flat across both levels: +13.6 ps setup, +8.3 ps hold | slice-42, decoder-35 |
| iteration at 64 lanes, full window | at most 450 cycles | 285 cycles (cycle model: 283) | bench run `workload` |
| lanes per slice (`LANES`) | 32 to 64, planned 64 | 64 | `rtl/qldpc_pkg.sv` |
| cells | about 335,000 (first estimate) | 6 x 54,980 + 65,212 = 394,092 after synthesis; the planned sizes are corrected in the specification | `runs/synthesis.rst` |
| SRAMs, PLL | 192 and one | 192 (32 a slice) and one | netlists |
| SLVT share | at most 35% | slice 6.2%, top 10.3%, both levels 6.9% of standard cells | own check, decoder-35 |
| partition utilization | 62% | 62.2% on the finished slice (cells, taps and macros over the core) | slice-42 |
| outline (fixed at RTL freeze) | about 1 : 2.2, channels at most 12 um | slice 134.298 x 272.430 um; die 390.798 x 919.620 um (1 : 2.35), 10 um channels | slice-42, decoder-35 |
| routing layers | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6, top on M2 to M7, no net above | sign-off routing |
| PLL keep-out | 10 um for cells, no signal or core strap over the PLL | placement blockage on the ring, obstruction and grid cut-out over the PLL, checked on the placed DEF | `flow/check_floorplan.py` |
| insertion delay, skew | 640 ps from the PLL pin, 120 ps, across both levels | 625.7 ps and 91.3 ps at the slow corner, 427.2 ps and 77.0 ps at the fast one (flat timing) | decoder-35 |
| static IR drop | 3% per core rail (1% slice, 2% top), 2% VDDA/VSSA | slice 0.73% in sign-off; top: sign-off reads 10.9% (open, 'tool:'); own check with the specification's SRAM power: 0.54% in the slice plus 0.63% at the slices' pins, 1.17% in all (VDD; VSS 1.13%) | slice-42, decoder-35 |
| stream budgets | 370 ps syndromes, 330 ps corrections, 590 ps AXI | met against the core clock, as the locked limits ask; against the forwarded clocks unchecked | sign-off slack |

## Status

The RTL is frozen at commit da768fe (see the specification, section RTL
freeze). The outline is fixed there too: slice 134.298 x 272.430 um, die
390.798 x 919.620 um.

Closed:

- Specification (`doc/specification.rst`), interface specification with
  every port, register, reset and conflict outcome (`doc/interface.rst`),
  and the review tables (`doc/design_review.rst`).
- Bit-exact reference model, schedule generator, cycle model and eight
  generated cases; their unit tests pass.
- Full-size RTL of both levels and the top-level testbench. Its 11 runs
  pass on RTL and on the synthesized and final netlists of both levels,
  from three random starts and from all ones.
- The slice, from synthesis to GDS, signed off whole (`runs/slice-42.rst`).
- The top, from synthesis to GDS with the slices merged: routed with no
  violation, a timing ECO on the routed database, and every sign-off check
  passed but the static drop (`runs/decoder-30.rst`): setup and hold in
  every mode at every corner, clocks and port skew, slew and load, routing,
  DRC (on the windows that the command draws), LVS, equivalence, crossings,
  gate-level runs, coverage (99.6% of lines, 99.2% of branches) and mutants
  (27 of 30).
- The project's own checks on the finished levels: flat timing across both
  levels with each slice's SPEF, scan shift through every chain, the SLVT
  share, partition utilization and the total static drop. The project's
  proof of both finished netlists against the RTL passes in CI.

Open (each stands in `signoff/pending` with its figure):

- Static drop at the top (`decoder:ir`, 'tool:'). The command counts each
  slice at 287.8 mW, which adds the specification's SRAM power for this
  analysis to the memories' Liberty power (258.8 mW of memories where the
  specification gives 32.8 mW), and its solver feeds each slice's current
  in at the middle of each of its 50 M6 pin shapes. It reads 10.9% at those
  points. The project's own check stands in: with the specification's SRAM
  power it reads 1.17% in all (0.54% in the slice, 0.63% at the
  slices' pins). The solver that sign-off runs reads 2.1 to
  2.3% at the slices' pins on the same power, above the top's 2% share,
  because of those feed points. M8 and M9 at half the pitch brought that to
  1.6% in run decoder-36, which routed clean but is not signed off yet.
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
at full size through routing, the timing ECO and GDS at both levels,
`signoff run --early` on each level's placed DEF, the floorplan check, the
equivalence proof of the finished netlist of each level, and the
four-state reset check. A router violation or negative slack after routing
fails it unless `signoff/pending` lists that level's routing or slack.
`.ci/run` installs what it needs and calls it. A run on a fresh clone of
commit 5b81cb9 passed all 12 steps in 48 minutes, while a sign-off run
shared the machine.

    make signoff

rebuilds every level to GDS, runs the whole sign-off of the slice and then
of the top, and then the project's own checks on the finished levels (scan
shift through every chain, SLVT share, partition utilization, flat timing
across both levels, total static drop). It runs outside CI.

The specification and the run records refer to the tools by their step
(synthesis, the router, the simulator); `tools/README.rst` names the tools
and their versions.
