Integration notes
=================

These notes are for the chip team that places the decoder. The controller
carries four decoders, one for each group of logical patches; each is the
same hardened block, ``qldpc_decoder``.

Clocks and streams
------------------

The block makes its own 1.35 GHz core clock from the 100 MHz ``ref_clk`` in
its PLL. The syndrome source and the correction sink must run on the
forwarded clocks ``synd_clk`` and ``corr_clk``, which leave the block beside
their streams: the reference clock is asynchronous to the core, and
1,350 / 100 = 13.5, so no second PLL on the reference can recover the core's
phase. The stream budgets (370 ps for syndromes, 330 ps for corrections) are
given against those clocks at the block's pins.

``axi_aclk`` (675 MHz) and ``ref_clk`` are asynchronous to each other and to
the core. In the scan modes ``test_mode`` is 1, the core runs on
``test_clk`` and the AXI domain on ``axi_aclk`` from the tester, both at
100 MHz and asynchronous to each other.

Bring-up
--------

After power-up both resets are applied for at least their minimum lengths
(interface specification, Resets). The PLL locks about 32 reference cycles
after its configuration settles, and the core stays in reset until it has.
Software then writes the column map, each slice's priors, schedule and edge
count, the layer order, the iteration limit and the column count, and last
sets ``CONTROL.enable``. ``tests/gen_cases.py`` and ``model/schedule.py``
show how a load image is built from a graph. STATUS bit 1 tells when the
load path is open.

Power and floorplan
-------------------

The block has core supplies VDD and VSS, fed from bumps over an M7 to M9
mesh, and the PLL's analog supplies VDDA and VSSA (3 mW), fed from their own
two bumps on M8 and M9. Nothing but VDDA and VSSA may cross the PLL or its
10 um keep-out ring, so the chip's own routing must avoid that area as well.
Syndromes, AXI, the reference clock, resets and scan enter on the north
edge; corrections leave on the south edge.

Hand-off views
--------------

The hand-off set is the GDS with the slices merged, the block's LEF
abstract and Liberty for each corner, the final netlist, SPEF for each
corner, the SDC by mode, and the slice's port budgets. None of it is built
yet, because the layout stops after placement; the README states what has
been built and checked at the commit it describes.
