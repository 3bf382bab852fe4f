Integration notes
=================

The controller carries four decoders, one for each group of logical
patches, and each is the same hardened block, ``qldpc_decoder``. These notes
give the chip team what it needs to place and connect one. Positions and
counts are read from the finished layout of run decoder-35 (``final.def``
and ``final.gds``) unless a table names another source. Coordinates are in
um from the block's south-west corner.


Outline
-------

Two columns of three slices stand on either side of the spine. The east
column is the same slice mirrored (MY), so every slice has its pins on the
edge that faces the spine. The PLL stands against the north edge.

=====================  ==========================================================
item                   size and position (um)
=====================  ==========================================================
die                    390.798 x 919.620, core 1.08 in from each edge
slice                  134.298 x 272.430
west slices (R0)       x = 11.080, with ``u_slice0``, ``u_slice2`` and ``u_slice4``
                       at y = 585.984, 303.552 and 21.120
east slices (MY)       x = 245.420, with ``u_slice1``, ``u_slice3`` and ``u_slice5``
                       at the same heights
spine                  x = 155.378 to 235.420 (80.042 wide), channels 10
PLL                    40 x 40 at x = 50.016, y = 878.540, with a 10 um keep-out
                       ring
=====================  ==========================================================

Signals are routed on M2 to M7, and the top's power mesh adds M7 to M9.


Pins
----

Every signal pin is an M5 shape of 0.024 x 0.084 um on a die edge, centred
on an M5 track. The floorplan spreads each edge's pins evenly over every
fourth track in the netlist's port order, so the bits of a bus run from
bit 0 in the west to the highest bit in the east. North pins start 2 um east
of the PLL's keep-out ring, and the pins on both edges end 10 um short of the
die's east edge.

North edge, 216 pins, 1.152 to 1.344 um apart:

==================  ==========================================================  ==================
interface           pins, west to east                                          x (um)
==================  ==========================================================  ==================
clocks, resets      ``ref_clk``, ``axi_aclk``, ``test_clk``, ``rst_n``,         102.636 to 107.820
                    ``axi_aresetn``
syndrome stream     ``synd_clk`` (out), ``synd_valid``, ``synd_ready`` (out),   108.972 to 195.564
                    ``synd_data[0:63]``, ``synd_last``
AXI write address   ``s_axi_awvalid``, ``s_axi_awready`` (out),                 196.908 to 220.140
                    ``s_axi_awaddr[0:16]``
AXI write data      ``s_axi_wvalid``, ``s_axi_wready`` (out),                   221.292 to 269.100
                    ``s_axi_wdata[0:31]``, ``s_axi_wstrb[0:3]``
AXI write response  ``s_axi_bvalid`` (out), ``s_axi_bready``,                   270.444 to 274.284
                    ``s_axi_bresp[0:1]`` (out)
AXI read address    ``s_axi_arvalid``, ``s_axi_arready`` (out),                 275.628 to 298.860
                    ``s_axi_araddr[0:16]``
AXI read data       ``s_axi_rvalid`` (out), ``s_axi_rready``,                   300.012 to 345.324
                    ``s_axi_rdata[0:31]`` (out), ``s_axi_rresp[0:1]`` (out)
test                ``test_mode``, ``scan_en``, ``scan_in[0:24]``               346.476 to 380.076
==================  ==========================================================  ==================

South edge, 102 pins, 3.456 to 3.648 um apart:

==================  ==========================================================  ==================
interface           pins, west to east                                          x (um)
==================  ==========================================================  ==================
correction stream   ``corr_clk``, ``corr_valid``, ``corr_ready`` (in),          11.772 to 288.252
                    ``corr_data[0:63]``, ``corr_last``, ``corr_converged``,
                    ``corr_iterations[0:7]``
scan                ``scan_out[0:24]``                                          291.708 to 379.068
==================  ==========================================================  ==================

The tables mark the outputs on the north edge and the inputs on the south
edge. The east and west edges carry no pins. Directions and functions are
given in the interface specification, Top-level ports.


Supplies and bumps
------------------

The block has two supplies. The core rails ``VDD`` and ``VSS`` run on an M7,
M8 and M9 mesh above the cells' rails and straps, and every M9 stripe of the
mesh is a pin, so the chip's bumps can land on any of them. The PLL has its own ``VDDA`` and ``VSSA``,
each with a single bump point on the PLL's M9 pin.

=========  =====  ===========================================================
net        layer  bump points (um)
=========  =====  ===========================================================
``VDD``    M9     16 stripes, 1.6 wide, centres x = 9.28 + 25 k (k = 0 to 15),
                  y = 1.071 to 918.549
``VSS``    M9     16 stripes, 1.6 wide, centres x = 6.08 + 25 k, same height
``VDDA``   M9     one stripe, x = 55.016 to 57.016, y = 878.540 to 918.540
``VSSA``   M9     one stripe, x = 65.016 to 67.016, y = 878.540 to 918.540
=========  =====  ===========================================================

The four core stripes that would cross the PLL (``VDD`` at x = 59.28 and
84.28, ``VSS`` at 56.08 and 81.08) stop at y = 876.540, 2 um below it. The
mesh pitch is 25 um on M8 and M9 (``flow/scripts/pdn_decoder.tcl``). Run
decoder-36 halves it to 12.5 um, which would double the stripes, but it is
not signed off. The sign-off configuration names no power sources, so which
stripes carry bumps is left to the chip team.

The PLL draws 3 mW (the top's sign-off limits). The static drop is shared as
3% on each core rail (1% in a slice, 2% at the top) and 2% on ``VDDA`` and
``VSSA`` (specification, Clock tree, power and test). The top's share on the
core rails is not signed off at decoder-35.

Nothing but ``VDDA`` and ``VSSA`` may cross the PLL (x = 50.016 to 90.016,
y = 878.540 to 918.540), and the chip's routing and grid must keep off it as
well. The PLL's views and keep-out ring are described in Core PLL,
Placement and keep-out.


Clocks
------

The block makes its own core clock in the PLL. The syndrome source and the
correction sink cannot recover the core clock's phase from ``ref_clk``, so
they must run on the forwarded clocks ``synd_clk`` and ``corr_clk``, which
leave the block beside their streams.

==============  ===================  ==============================  ===================================
clock           where                frequency                       source and use
==============  ===================  ==============================  ===================================
``core_clk``    ``u_pll/clk_out``    1.35 GHz (740.7 ps)             PLL, ``ref_clk`` x 27 / 2 at reset,
                                                                     source latency 120, 80 and 60 ps at
                                                                     the slow, typical and fast corners
``ref_clk``     input                100 MHz                         PLL reference, asynchronous to the
                                                                     other clocks
``axi_aclk``    input                675 MHz (1,481.5 ps), 100 MHz   AXI4-Lite port and the AXI scan
                                     in the scan modes               chain, asynchronous to the core
``test_clk``    input                100 MHz                         core clock in the scan modes,
                                                                     through the core test clock mux
``synd_clk``    output               core clock                      forwarded through one fixed buffer
                                                                     from the tree, for the syndrome
                                                                     stream
``corr_clk``    output               core clock                      as ``synd_clk``, for the correction
                                                                     stream
==============  ===================  ==============================  ===================================

The periods are those of the SDC (``constraints/decoder.sdc``), and the
source latency is the PLL's (Core PLL, Timing view). The stream budgets are
370 ps (syndromes) and 330 ps (corrections) against the forwarded clocks at
the block's pins, and AXI has 590 ps against ``axi_aclk`` (interface
specification, Top-level ports). The SDC drives every input from a
``BUFx2_ASAP7_75t_R`` and loads every output with 10 fF.


Resets and bring-up
-------------------

Both resets are asynchronous and active low, and each enters a three-stage
synchronizer. The flip-flops have no asynchronous reset, so the clock of a
domain must run while its reset is applied.

=================  ======  =====================================================
reset              domain  minimum length
=================  ======  =====================================================
``rst_n`` low      core    16 cycles of the core clock, once the PLL is locked
``axi_aresetn``    AXI     16 cycles of ``axi_aclk``
low
=================  ======  =====================================================

The lengths come from the interface specification, Resets, which also gives
what each reset clears.

The core is also held in reset while the PLL is unlocked. After power-up
both resets are applied for at least their minimum lengths. In the
simulation model the PLL locks on the 32nd reference edge after its
configuration settles. Software then writes the column map, each slice's
priors, schedule and edge count, the layer order, the iteration limit and
the column count, and last sets ``CONTROL.enable``. STATUS bit 1 tells when
the load path is open. ``tests/gen_cases.py`` and ``model/schedule.py``
show how a load image is built from a graph.


Test mode and scan
------------------

``test_mode`` is static. At 1 the core runs on ``test_clk`` through the core
test clock mux and the PLL is bypassed, and ``scan_en`` selects shift. The
two test clocks stay asynchronous to each other. The chain lengths below are
from the own scan shift check on the finished decoder-35.

==========  ======  ==================  ==========================================
chains      count   shift clock         flops in a chain
==========  ======  ==================  ==========================================
0 to 23     24      ``test_clk``        5,572 to 5,575, each through four slice
                                        chains
24          1       ``axi_aclk``        1,142
==========  ======  ==================  ==========================================

Every chain enters on ``scan_in`` on the north edge and leaves on
``scan_out`` on the south edge. 134,914 flip-flops are on chains.


At the boundary
---------------

Integration must provide:

* ``ref_clk`` at 100 MHz, and ``axi_aclk`` at 675 MHz in use and at 100 MHz
  from the tester.
* ``test_clk`` at 100 MHz in the scan modes, and ``test_mode`` and
  ``scan_en`` tied to 0 in use.
* ``rst_n`` and ``axi_aresetn`` for at least their minimum lengths, with the
  clocks running.
* A syndrome source clocked by ``synd_clk`` and a correction sink clocked by
  ``corr_clk``, within the stream budgets.
* ``VDD`` and ``VSS`` bumps on the M9 stripes, and ``VDDA`` and ``VSSA`` from
  their own analog bumps over the PLL's two M9 pins.
* The layout of ``core_pll`` from the analog team and of the kit's memories,
  since the block's GDS holds them as empty cells.
* No chip wire or strap over the PLL but ``VDDA`` and ``VSSA``.


Hand-off views
--------------

======================  =========================================================
view                    state at decoder-35
======================  =========================================================
GDS                     ``build/decoder/layout/final.gds``, slices merged, with
                        ``core_pll`` and the memories as empty cells
DEF                     ``build/decoder/layout/final.def``
netlist and SPEF        ``6_final.v`` and ``6_final.spef`` in
                        ``build/decoder/layout/work/results/asap7/decoder/base``
SDC                     ``constraints/decoder.sdc``, one file for the func, shift
                        and capture modes
PLL views               ``views/core_pll.lef`` and one Liberty file for each corner
LEF abstract and        not written yet, since the flow writes these views only
Liberty of the block    for the slice
======================  =========================================================


Port budgets
------------

Every slice port is registered on both sides of the boundary, and the slice
is closed alone against an input or output delay on each interface, counted
from the mean clock arrival at its registers. The delays are derived in the
specification (QLDPC syndrome decoder specification, Slice port budgets).
slice-42 was closed with 444.42 ps (60% of the period) at every port, and the
budgets below hold from its next closure. Only the ``lmin_`` outputs ask
more of the slice than slice-42 was closed to.

Flat timing of slice-42 in decoder-35 measures each interface at the slice's
pins. The figure is the delay that the top takes there, in the same terms as
the budget, and the slacks are the worst through the interface's pins (setup
at the slow corner, hold at the fast one). Clock is ``core_clk`` in func
mode. In the shift and capture modes every port keeps 60% of the 10 ns
``test_clk`` period.

=========  =====  ======  ===========  ===========  =====  =====
interface  dir    budget  figure slow  figure fast  setup  hold
=========  =====  ======  ===========  ===========  =====  =====
``lmin_``  in     260     226.4        115.9        288.0  87.0
``lmin_``  out    515     484.6        279.0        17.9   28.9
``gmin_``  in     444.42  412.0        270.4        98.1   85.6
``ld_``    in     444.42  415.2        231.3        135.4  67.6
``ctl_``   in     395     363.7        186.4        150.2  77.1
``sts_``   out    444.42  419.2        211.9        87.7   30.0
``hd_``    in     360     328.5        149.9        198.2  57.3
``hd_``    out    440     409.1        215.2        102.0  29.4
``scan_``  in     444.42  430.6        222.3        91.1   71.0
``scan_``  out    444.42  415.2        308.8        64.9   40.9
=========  =====  ======  ===========  ===========  =====  =====

All figures are in ps. ``rst`` and ``slice_id`` keep 60%, and hold has no
outside delay at any port.

Under these budgets the finished slice-42 reads +23.5 ps of setup in func
mode at the slow corner, on ``lmin_data[496]``, with the timer and parasitics
that sign-off uses (+37.3 ps at 60% everywhere, on ``gmin_data[943]``). The
layout tool's own timer reads the same path 25 ps lower, at -1.5 ps. Hold and
the test modes do not change.

=========  =====  ============  ==========  =====
interface  dir    setup at 60%  setup, new  hold
=========  =====  ============  ==========  =====
``lmin_``  in     98.4          282.8       20.0
``lmin_``  out    94.1          23.5        42.5
``gmin_``  in     37.3          37.3        13.1
``ld_``    in     56.6          56.6        10.5
``ctl_``   in     91.8          141.2       11.0
``sts_``   out    116.3         116.3       57.7
``hd_``    in     79.3          163.7       11.6
``hd_``    out    102.2         106.6       53.3
``scan_``  in     42.6          42.6        18.2
``scan_``  out    104.8         104.8       44.5
=========  =====  ============  ==========  =====

Setup is at the slow corner and hold at the fast one, in ps, on slice-42 alone.


Flat timing
-----------

Each level is signed off alone, and neither sees the whole of a path that
crosses the boundary. The top is timed with the slice's Liberty view in
place of each slice, and the slice with its budgets in place of the top. The
project's own flat timing reads the top's netlist and SPEF with each slice's
netlist and SPEF on all six instances and the PLL's view, in every mode and
at the slow and fast corners, and judges what neither level can:

* Setup and hold of every path between a slice and the spine, with both
  levels' clock trees, their OCV and the reconvergence credit of the trunk
  and row taps they share. The top alone sees the slice's registers through
  the view's arcs, the slice alone sees a budget.
* Hold inside a slice with the top's tree in front of its clock pin. The
  worst hold path of the fast corner lies inside ``u_slice4`` (8.3 ps flat,
  8.0 ps on the slice alone).
* Scan chains from one slice to another and through top flops, which the
  slice alone meets only as ports.
* Insertion delay from the PLL pin (``u_pll/clk_out``) and skew over every
  register of both levels, against 640 ps and 120 ps. Sign-off's clock
  figures count only one level's own registers.
* The streams against ``synd_clk`` and ``corr_clk``, whose delay to the
  block's pins comes from the whole tree.
* Whether each interface's figure at the slice's pins fits its budget, which
  sign-off does not compare between the levels.
