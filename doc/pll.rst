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
``clk_out``     out  1     output clock, ``ref_clk`` x fbdiv / refdiv, 50% duty
``locked``      out  1     the output is at the configured frequency
``VDDA``        io   1     analog supply
``VSSA``        io   1     analog ground
==============  ===  ====  =====================================================

The dividers are quasi-static. They come from the ``PLL_CONFIG`` register,
and a change holds the core in reset until the PLL has locked again, so no
core logic times against them. ``locked`` is asynchronous to every clock and
must pass a synchronizer before it is used.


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
on a multiple of 0.048 um. The floorplan should therefore use x = 50.016 um
rather than 50 um.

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
