Core PLL
========

The core clock comes from ``core_pll`` (instance ``u_pll`` in
``qldpc_decoder``), an analog block that we treat as a black box. It
multiplies the 100 MHz ``ref_clk`` by ``cfg_fbdiv / cfg_refdiv``, and a
divider of 0 counts as 1. The reset value of ``PLL_CONFIG`` gives 27 / 2, so
1.35 GHz. The RTL holds a stub with ports only (``rtl/core_pll.sv``), layout
and timing use the abstract and Liberty views in ``views/``, and simulation
uses a behavioural model in ``tb/models/``.


Pins
----

==============  ===  ====  =====================================================
pin             dir  bits  function
==============  ===  ====  =====================================================
``ref_clk``     in   1     reference clock, 100 MHz
``cfg_fbdiv``   in   8     feedback divider
``cfg_refdiv``  in   4     reference divider
``clk_out``     out  1     output clock, ``ref_clk`` x fbdiv / refdiv, 50% duty.
                           It keeps running while ``locked`` is 0, with no runt
                           pulse and never faster than 1.35 GHz, because the
                           core's reset on a loss of lock acts on these edges.
``locked``      out  1     the output is at the configured frequency
``VDDA``        io   1     analog supply
``VSSA``        io   1     analog ground
==============  ===  ====  =====================================================

The dividers are quasi-static. They come from the ``PLL_CONFIG`` register, and
a change holds the core in reset until the PLL has locked again (in test mode
the core runs on ``test_clk`` instead), so no core logic times against them.
``locked`` is asynchronous to every clock and must pass a synchronizer before
it is used.


Abstract view
-------------

``views/core_pll.lef`` describes a 40 x 40 um block (``CLASS BLOCK``, origin
0 0). The block stands against the north edge of the die at x = 50 to 90 um,
so all signal pins are on its south edge, on M5, where the wires can leave
towards the spine. Every pin is 0.024 um wide (the M5 minimum) and 0.24 um
deep, and its centre lies on an M5 track of the ASAP7 grid (0.012 um plus a
multiple of 0.048 um).

==================  ================  =======================================
pin                 x of centre (um)  note
==================  ================  =======================================
``ref_clk``         20.172            40 tracks from its neighbour
``cfg_refdiv[i]``   22.092 + 0.96 i   every 20 tracks
``cfg_fbdiv[i]``    25.932 + 0.96 i   every 20 tracks
``locked``          34.572
``clk_out``         37.452            nearest the spine, 60 tracks from
                                      ``locked``
==================  ================  =======================================

The pins only land on tracks when the block is placed in R0 with its x origin
on a multiple of 0.048 um, so the floorplan places it at x = 50.016 um rather
than 50 um.

``VDDA`` and ``VSSA`` are 2 um stripes on M8 (horizontal) and M9 (vertical)
that run across the whole block, so the top can reach them from any side.
The M8 and M9 stripes are 2 um wide because that is the layers' maximum
width.

=========  ===============================  ===============================
supply     M8 stripes (y, um)               M9 stripes (x, um)
=========  ===============================  ===============================
``VDDA``   5 to 7, 23 to 25                 5 to 7, 23 to 25
``VSSA``   15 to 17, 33 to 35               15 to 17, 33 to 35
=========  ===============================  ===============================

M1 to M7 are obstructed over the whole block, so no signal route or core
strap crosses it. M8 and M9 are obstructed everywhere except the supply
stripes and a 1 um gap around each of them, which is the spacing that a
stripe of this width needs.

The abstract has no halo. The keep-out ring belongs to the floorplan
(Placement and keep-out, below).


Timing view
-----------

There is one Liberty file for each corner, with the units of the kit (ps, fF)
and the kit's operating conditions.

========================  ====================  =======  ===========
file                      library               voltage  temperature
========================  ====================  =======  ===========
``core_pll_slow.lib``     ``core_pll_slow``     0.63 V   100 C
``core_pll_typical.lib``  ``core_pll_typical``  0.70 V   25 C
``core_pll_fast.lib``     ``core_pll_fast``     0.77 V   0 C
========================  ====================  =======  ===========

The cell has area 1600, ``dont_touch`` and ``interface_timing``, with
``VDDA`` and ``VSSA`` as its power and ground pins. It has no timing arcs.
``ref_clk`` and ``clk_out`` are clock pins, the inputs load 1.0 fF
(``ref_clk``) and 0.5 fF (each divider bit), and both outputs allow at most
20 fF. The limit on ``clk_out`` keeps the clock mux close to the PLL and lets
the tree builder buffer right after it.

The core clock is created in the SDC at ``u_pll/clk_out``. Because the view
has no path from ``ref_clk``, the delay inside the PLL is given there as
source latency, with these figures:

==========  ======================
corner      source latency (ps)
==========  ======================
slow        120
typical     80
fast        60
==========  ======================

Sign-off and the flat timing check pick the figure by the role of the
corner. The layout flow runs without a role and takes the slow figure.

The view has no setup or hold check on the divider inputs, so the paths
into them end untimed and need no exception. ``locked`` has no arc either.
The SDC bounds the path from ``u_pll/locked`` to its synchronizers by one
core period and leaves out its hold check, and sign-off lists the pin among
the synchronized crossings.

The views carry no power. The PLL's 3 mW reach the analyses as a fixed
macro power, in the top's sign-off limits and in the project's own drop
check.


Placement and keep-out
----------------------

``u_pll`` is placed in R0 with its top on the core's north edge, 1.08 um
(the die margin) below the die edge:

==========================  ==========================================
item                        position (um, die coordinates)
==========================  ==========================================
PLL                         x 50.016 to 90.016, y 878.540 to 918.540
keep-out ring (10 um)       x 40.016 to 100.016, y 868.540 to the die
                            edge
==========================  ==========================================

The floorplan puts a hard placement blockage over the ring and cuts the
rows back from it, so that no tap or end cap lands inside. Wires may cross
the ring to reach the pins on the PLL's south edge. Over the PLL itself the
floorplan adds its own obstruction on M1 to M7 to the abstract's, and the
top routes nothing above M7. The core grid is built while a further
obstruction covers the PLL on M8 and M9, so it stops short of the PLL's
edge. Inside the ring the M5 to M9 straps still run.


Supplies
--------

``VDDA`` and ``VSSA`` connect to the PLL alone. Each is fed from one bump
point on the top, a pin drawn on the PLL's first M9 stripe of that net, and
the chip's analog bumps land over them:

=========  =====  ==================  ==================  ==============
net        layer  x (um)              y (um)              PLL stripe (x)
=========  =====  ==================  ==================  ==============
``VDDA``   M9     55.016 to 57.016    878.540 to 918.540  5 to 7
``VSSA``   M9     65.016 to 67.016    878.540 to 918.540  15 to 17
=========  =====  ==================  ==================  ==============

The PLL draws 3 mW, about 4.8 mA at 0.63 V. The top adds no metal between
bump and pin, so it takes none of the 2% drop allowed on ``VDDA`` and
``VSSA``.


Checks
------

The floorplan check holds the placed DEF to the PLL's position and the
placement blockage. The PLL check (``make pll-keepout``, one of the own
checks on the finished levels) reads the finished DEF and the merged GDS.
It fails when a cell stands in the ring,
when a shape of any net but ``VDDA`` and ``VSSA`` lies over the PLL (the
signal wires that end on the PLL's own pins aside), when a ``VDDA`` or
``VSSA`` bump does not reach the PLL's pin on M8 or M9, or when the PLL is
not at x = 50 um against the north edge. ``pll-keepout-fault`` runs it on a
damaged copy and passes only if it fails. On run decoder-35 it read:

====================================  =============================================
item                                  decoder-35
====================================  =============================================
PLL                                   x = 50.016 um, top 1.080 um below the die edge
nearest cell                          10.002 um (an end cap west of the ring)
nearest block                         20.126 um (``u_slice0``)
signal shapes over the PLL            none, and 15 pin-access shapes end at most
                                      0.028 um inside the PLL's edge
``VDD`` and ``VSS`` over the PLL      none, the nearest is an M7 strap 0.280 um east
shapes over the PLL in the GDS        the 15 pin-access shapes on M5 and the two
                                      bump pins on M9
bump points                           ``VDDA`` and ``VSSA`` on M9, one each
====================================  =============================================

The PLL comes as an abstract only, so the GDS holds ``core_pll`` as an
empty cell and the PLL's layout is merged at chip level.


Simulation model
----------------

``tb/models/core_pll.sv`` measures the time between rising edges of
``ref_clk`` and runs ``clk_out`` with a 50% duty cycle at the configured
ratio. Each half period is rounded to a whole picosecond, so 27 / 2 from
100 MHz gives 370 ps halves, a 740 ps period (0.1% short of 740.7 ps).
``clk_out`` starts after the second edge of ``ref_clk``, when the first
period is known, and it keeps running while the model is unlocked. A new
ratio takes effect from the next half period on.

``locked`` rises on the 32nd rising edge of ``ref_clk`` after power-up, and
after every change of the dividers. A change makes it fall at once, not at
the next reference edge. While a divider bit is unknown the model stays
unlocked and keeps the last known ratio, which is 27 / 2 at power-up.

A testbench can force a loss of lock through the package
``core_pll_model_pkg`` (``tb/models/core_pll_model_pkg.sv``). While
``hold_unlocked`` is 1, ``locked`` is 0, and 32 reference edges after it
returns to 0 the model locks again. For example, a bench that wants to see
the core reset on a loss of lock writes
``core_pll_model_pkg::hold_unlocked = 1`` for a few microseconds and then
clears it. The model reads nothing else from the bench.
