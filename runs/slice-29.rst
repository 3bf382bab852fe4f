Clock tree of the slice (slice-29, slice-30)
============================================

``make -C flow cts-slice`` builds the tree on the placed database that
``place-slice`` leaves and repairs setup and hold after it. The stage loads
both corners (SS and FF of the LVT, RVT and SLVT cells, with the memories'
one typical view in each), so setup is repaired at the slow corner and hold
at the fast one, with a hold margin of 10 ps. Placement itself still runs
at the slow corner alone and gives the result of slice-28 bit for bit (the
same database checksum after ``3_5_place_dp``).

The flow's own repair after the tree is skipped. Instead
``flow/scripts/cts_repair.tcl`` marks the tree as built, reads
``constraints/slice.sdc`` again, so that the port budgets count from the
mean arrival of the built tree, and then repairs and legalizes.

Memories on the register tree
-----------------------------

Left to itself, the tree builder puts the 32 memories on a macro tree of
their own and clocks them apart from the registers around them.
``flow/scripts/cts_settings.tcl`` takes their 61 clock pins off ``clk``
before the tree is built, and ``cts_repair.tcl`` hangs them back on.

In slice-29 each memory clock pin went straight onto the nearest leaf net.
A memory clock pin loads 25 fF, as much as about 40 registers, so the leaf
nets that took one slowed down badly::

  cts: clock pin slew at most 282.2 ps (write_data[504]$_DFF_P_/CLK), 758 pins over 60 ps

The late memory clocks opened up to 123 ps of hold skew into the
memories, and the hold repair stopped at its cap of 20% of the instances
after 14,505 buffers, still 70.7 ps short.

From slice-30 each memory has a ``BUFx16f`` SLVT buffer of its own beside
its clock pins, driven from the net above the leaf whose registers lie
nearest. The memory is then clocked one buffer level down from that net,
as its neighbours are. Two trials in a scratch session settled this: a
``BUFx6f`` buffer hung below the leaf net gave 111 ps of slew at the
regfiles and clocked them about 100 ps after their registers.

Tree buffers
------------

The tree was built from the libraries' buffers (RVT) in slice-29, which
gave 299 to 322 ps of insertion. Trials with LVT and SLVT buffer lists gave
262 to 282 ps and 220 to 237 ps, so ``CTS_BUF_LIST`` now names
``BUFx4f``, ``BUFx6f`` and ``BUFx12f`` in SLVT. That is about 900 cells,
and the SLVT share of the slice stays near 5%.

Results
-------

========================  ==================  ==================
figure                    slice-29            slice-30
========================  ==================  ==================
tree (builder's report)   299 to 322 ps,      201 to 225 ps,
                          skew 23 ps          skew 24 ps
registers, late arrival   --                  211 to 244 ps
memories, late arrival    up to 468 ps        220 to 253 ps
clock pin slew            282 ps              49.5 ps
hold buffers              14,505 (capped)     8,279
WNS / hold (ps)           +19.9 / -70.7       +27.9 / +9.7
instances                 87,034              80,766
area                      22,295 um2 (68%)    21,756 um2 (66%)
========================  ==================  ==================

Arrivals are read at the slow corner with the late derate, on the
registers' clock pins (clock gates left out), from the placement estimate
with clock wires priced on M5. The builder's own report has no derate.
WNS is at the slow corner and hold at the fast one.

After the hold repair, 28 pins on ``scan_en`` and clock gate enable
branches saw up to 520 ps of slew against the limit of 320 ps. Slew and
load are now repaired once more after it, which takes 19 buffers and
leaves setup and hold as they were.

Hold needs many buffers because the memories want about 50 ps of hold on
every input at every corner. Before the repair, 4,928 endpoints failed hold
by up to 58 ps. Of the endpoints under the 10 ps margin, about 1,470 were
memory inputs, 1,330 registers behind input ports (against the tree's mean
arrival, with a minimum input delay of 0) and 2,950 scan hops between
neighbouring flops. The cap on hold buffers was raised to 40% of the
instances. Freeing the platform's delay cells (``HB*xp67``) for the repair
cut the buffers to 5,104 but cost 17 ps of setup, and did not help routing
(slice-33 in ``slice-31.rst``), so they stay barred.

Open
----

The port budgets count from a reference register near the mean arrival,
so at the fast corner the registers behind the 1,280 ``gmin_data`` inputs
and the other input ports need hold buffers of their own, which sit near
the pins. Whether the top sees these ports the same way is unchecked,
because no timing views were written after the tree.
