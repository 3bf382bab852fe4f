Integration notes
=================

The controller carries four decoders, one for each group of logical
patches, and each is the same hardened block, ``qldpc_decoder``. These notes
give the chip team what it needs to place and connect one. Positions and
counts are read from the finished layout of the closing run, decoder-64
(``final.def`` and ``final.gds``), unless a table names another source. Coordinates are in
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
on an M5 track. Each stream's pins stand together within 48 um over the
middle of the spine (x = 195.4 um), in the netlist's port order with the
forwarded clock among the data bits, because the registers that take the
stream stand right under them (specification, Floorplan). The other pins
are spread evenly over every fourth track of the rest of their edge, in the
netlist's port order, so the bits of a bus run from bit 0 in the west to the
highest bit in the east. North pins start 2 um east of the PLL's keep-out
ring, and the pins on both edges end 10 um short of the die's east edge.

North edge, 216 pins, 0.576 to 2.304 um apart:

==================  ==========================================================  ==================
interface           pins, west to east                                          x (um)
==================  ==========================================================  ==================
clocks, resets      ``ref_clk``, ``axi_aclk``, ``test_clk``, ``rst_n``,         102.828 to 108.972
                    ``axi_aresetn``
AXI write address   ``s_axi_awvalid``, ``s_axi_awready`` (out),                 110.508 to 138.348
                    ``s_axi_awaddr[0:16]``
AXI write data      ``s_axi_wvalid``, ``s_axi_wready`` (out),                   139.884 to 169.260
                    ``s_axi_wdata[0:17]``
syndrome stream     ``synd_valid``, ``synd_ready`` (out), ``synd_data[0:30]``,  171.564 to 218.988
                    ``synd_clk`` (out) at 194.988, ``synd_data[31:63]``,
                    ``synd_last``
AXI write data      ``s_axi_wdata[18:31]``, ``s_axi_wstrb[0:3]``                220.908 to 247.020
AXI write response  ``s_axi_bvalid`` (out), ``s_axi_bready``,                   248.556 to 253.356
                    ``s_axi_bresp[0:1]`` (out)
AXI read address    ``s_axi_arvalid``, ``s_axi_arready`` (out),                 254.892 to 282.540
                    ``s_axi_araddr[0:16]``
AXI read data       ``s_axi_rvalid`` (out), ``s_axi_rready``,                   284.268 to 338.220
                    ``s_axi_rdata[0:31]`` (out), ``s_axi_rresp[0:1]`` (out)
test                ``test_mode``, ``scan_en``, ``scan_in[0:24]``               339.756 to 379.884
==================  ==========================================================  ==================

South edge, 102 pins, 0.576 to 14.016 um apart:

==================  ==========================================================  ==================
interface           pins, west to east                                          x (um)
==================  ==========================================================  ==================
scan                ``scan_out[0:12]``                                          16.380 to 170.172
correction stream   ``corr_valid``, ``corr_ready`` (in), ``corr_data[0:35]``,   171.708 to 219.132
                    ``corr_clk`` at 195.516, ``corr_data[36:63]``,
                    ``corr_last``, ``corr_converged``,
                    ``corr_iterations[0:7]``
scan                ``scan_out[13:24]``                                         233.148 to 374.268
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
``VDD``    M9     31 stripes, 1.6 wide, centres x = 9.28 + 12.5 k (k = 0 to 30),
                  y = 1.071 to 918.549
``VSS``    M9     31 stripes, 1.6 wide, centres x = 6.08 + 12.5 k, same height
``VDDA``   M9     one stripe, x = 55.016 to 57.016, y = 878.540 to 918.540
``VSSA``   M9     one stripe, x = 65.016 to 67.016, y = 878.540 to 918.540
=========  =====  ===========================================================

The six core stripes that would cross the PLL (``VDD`` at x = 59.28, 71.78
and 84.28, ``VSS`` at 56.08, 68.58 and 81.08) stop at y = 876.540, 2 um
below it. The mesh pitch is 12.5 um on M8 and M9, and M7 stands in pairs
over the slices' supply pins (``flow/scripts/pdn_decoder.tcl``). Sign-off's
drop analysis feeds the core rails over every M9 stripe, so which stripes
carry bumps is left to the chip team; with the bumps 50 um apart on a rail,
their own share of the drop is the chip's.

The PLL draws 3 mW (the top's sign-off limits). The static drop is shared as
3% on each core rail (1% in a slice, 2% at the top) and 2% on ``VDDA`` and
``VSSA`` (specification, Clock tree, power and test). The figures of the
closing run are in the README.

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

===================  ======  =====================================================
reset                domain  minimum length
===================  ======  =====================================================
``rst_n`` low        core    16 cycles of the core clock while the PLL is
                             locked; ``rst_n`` may rise before lock, because the
                             core stays in reset until the PLL has locked
``axi_aresetn`` low  AXI     16 cycles of ``axi_aclk``
===================  ======  =====================================================

The lengths come from the interface specification, Resets, which also gives
what each reset clears.

Outside test mode the core is also held in reset while the PLL is unlocked.
After power-up both resets are applied for at least their minimum lengths. In
the simulation model the PLL locks on the 32nd reference edge after its
configuration settles. Software then writes the column map, each slice's
priors, schedule and edge count, the layer order, the iteration limit and the
column count, and last sets ``CONTROL.enable``. STATUS bit 1 tells when the
load path is open. ``tests/gen_cases.py`` and ``model/schedule.py`` show how a
load image is built from a graph.


Test mode and scan
------------------

``test_mode`` is static. At 1 the core runs on ``test_clk`` through the core
test clock mux and the PLL is bypassed, and ``scan_en`` selects shift. The
two test clocks stay asynchronous to each other. The chain lengths below are
from the own scan shift check on the finished decoder-64.

==========  ======  ==================  ==========================================
chains      count   shift clock         flops in a chain
==========  ======  ==================  ==========================================
0 to 23     24      ``test_clk``        5,574 to 5,579, each through four slice
                                        chains
24          1       ``axi_aclk``        1,142
==========  ======  ==================  ==========================================

Every chain enters on ``scan_in`` on the north edge and leaves on
``scan_out`` on the south edge. A core chain takes its share of the spine's
flops row by row from north to south, and enters each slice chain of its
row where that chain's pins lie. A synchronizer's first stage is never
followed by a slice chain. 134,956 flip-flops are on chains.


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

``make views`` writes the hand-off views of both finished levels into
``build/views/``, and ``make signoff`` runs it last. None of them is
committed. Each timing view and each SPEF is written in a session of its own
with one corner loaded, and the Liberty views from an SDC without
``set_driving_cell``, so that no arc carries the clock port's driver.

======================================  =============================================
file (``build/views/``)                 contents
======================================  =============================================
``qldpc_decoder.gds``                   the block with the six slices merged, and
                                        ``core_pll`` and the memories as empty cells
``qldpc_slice.gds``                     the slice alone
``qldpc_decoder.lef``,                  abstracts: pins, obstructions, supply pins
``qldpc_slice.lef``                     on their layers and the PLL's cut-out
``qldpc_decoder_CORNER.lib``,           timing views at the slow, typical and fast
``qldpc_slice_CORNER.lib``              corners
``qldpc_decoder.v``, ``qldpc_slice.v``  final netlists
``qldpc_decoder_CORNER.spef``,          parasitics at each corner
``qldpc_slice_CORNER.spef``
``qldpc_decoder_MODE.sdc``,             constraints of the func, shift and capture
``qldpc_slice_MODE.sdc``                modes
======================================  =============================================

The PLL's own views are committed in ``views/`` (Core PLL).


Port budgets
------------

Every slice port is registered on both sides of the boundary, and the slice
is closed alone against an input or output delay on each interface, counted
from the mean clock arrival at its registers. Every interface has 60% of the
period (444.42 ps) but two outputs (QLDPC syndrome decoder specification,
Slice port budgets). The ``lmin_`` outputs have 515 ps because the row merge
sits in front of the register at the other end, and the ``hd_`` outputs
480 ps because the readout's answer registers stand at the middle row, up
to 440 um from the outer rows' pins. In the shift and capture modes
every port keeps 60% of the 10 ns ``test_clk`` period, and hold has no
outside delay at any port.

Flat timing of the closing run (decoder-64 on slice-51) measures each
interface at the slice's pins. The figure is the delay that the top takes
there, in the same terms as the budget, and the slacks are the worst
through the interface's pins (setup at the slow corner, hold at the fast
one). Clock is ``core_clk`` in func mode.

=========  =====  ======  ===========  ===========  =====  =====
interface  dir    budget  figure slow  figure fast  setup  hold
=========  =====  ======  ===========  ===========  =====  =====
``lmin_``  in     444.42  243.0        123.2        276.6  93.2
``lmin_``  out    515     488.6        281.0        42.0   10.2
``gmin_``  in     444.42  429.4        258.4        91.3   71.3
``ld_``    in     444.42  405.9        250.2        136.0  74.1
``ctl_``   in     444.42  270.7        136.9        217.0  103.6
``sts_``   out    444.42  432.1        237.2        60.8   24.8
``hd_``    in     444.42  306.9        156.8        158.3  68.1
``hd_``    out    480     432.1        273.5        67.9   10.3
``scan_``  in     444.42  329.7        258.4        155.8  68.9
``scan_``  out    444.42  324.2        233.8        200.9  10.7
=========  =====  ======  ===========  ===========  =====  =====

All figures are in ps. ``rst`` and ``slice_id`` keep 60%. Every interface
is within its budget. The ``sts_`` outputs (12.3 ps left) and the ``gmin_``
inputs (15.0 ps left, on the tag bits, where one broadcast tag register of
a row drives the tag pins of both its slices) come closest. The ``scan_``
outputs read 450.7 ps on decoder-57, when a slice chain could lead a row
pitch to the next flop; the stitch now enters each slice chain where its
pins lie.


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
* Hold inside a slice with the top's tree in front of its clock pin.
* Scan chains from one slice to another and through top flops, which the
  slice alone meets only as ports.
* Insertion delay from the PLL pin (``u_pll/clk_out``) and skew over every
  register of both levels, against 640 ps and 120 ps. Sign-off's clock
  figures count only one level's own registers.
* The streams against ``synd_clk`` and ``corr_clk``, whose delay to the
  block's pins comes from the whole tree.
* Whether each interface's figure at the slice's pins fits its budget, which
  sign-off does not compare between the levels.

Flat timing of the closing run (decoder-64 on slice-51), with the flow's
parasitics of both levels, read:

==========================  ==============  ==============  =========================================
figure (ps)                 slow            fast            worst path or pin
==========================  ==============  ==============  =========================================
setup, func                 +17.1           +211.4          inside ``u_slice1`` (slow); ``synd_valid``
                                                            to ``synd_ready`` (fast)
hold, func                  +18.5           +10.1           scan inputs of the load path (slow) and
                                                            of a centre lane (fast)
setup, shift and capture    +7,145.0        +7,510.8        the AXI chain's last flop to
                                                            ``scan_out[24]``
hold, shift and capture     +18.5           +10.1           as in func mode
syndrome stream in, out     +91.8, +101.6   +25.2, +83.4    setup at slow, hold at fast:
                                                            ``synd_valid`` to ``synd_ready`` and
                                                            ``beat_valid``, then ``synd_ready``
correction stream in, out   +94.3, +111.5   +69.4, +68.8    ``corr_ready`` into the port registers,
                                                            ``corr_data`` and ``corr_iterations``
insertion from the PLL pin  615.3           436.7           a row lane register of the spine
skew                        98.3            90.4            over 133,814 registers
==========================  ==============  ==============  =========================================

The stream rows give setup at the slow corner and hold at the fast one.
Every figure is within the specification's limits.
