Scan shift and SLVT share on the placed layouts
===============================================

Both levels were placed with ``make -C flow place-slice place-decoder
PNR_THREADS=4`` from commit f1f3e65, with the flow changes then under way in
the working tree (``flow/decoder/config.mk`` and
``flow/scripts/place_decoder.tcl``). The two placements took 5 minutes
together. The checks in ``flow/checks/`` were then run on that result with
4 threads (``checks.mk``: ``scan-shift-slice``, ``scan-shift-decoder``,
``slvt-share`` and the two fault targets).

Scan shift
----------

The netlist is written from each level's ``3_place.odb`` by the
place-and-route tool. ``scan_shift.py`` traces every chain from its
``scan_out`` pin back to its ``scan_in`` pin and counts its flops and
inversions (one for each SDFH, which has only QN, and one for each inverter
the repair put on the chain). Verilator then simulates the netlist with the
kit's cell models, test_mode and scan_en at 1, and shifts a random pattern
for the longest chain plus 256 cycles. A chain passes when its scan_out
repeats its own scan_in at exactly one delay and polarity, and those are the
traced length and inversion count. At the top, each slice is replaced by a
model of the 16 chains traced in the slice's placed netlist.

The kit's models race in Verilator where the clock tree has buffers. In the
first slice run every chain showed about half its length (575 to 608), because
flops on later clock branches took their neighbour's new value. The models
are now built with a 10 ps clock-to-Q on every storage cell, and every chain
then shifted at its traced length.

====================  ================  ================  ================
item                  slice             decoder core      decoder AXI
====================  ================  ================  ================
chains                16                24 (0 to 23)      1 (24)
flops a chain         1,190 to 1,191    5,705 to 5,709    1,142
of which in slices    --                4 x 1,190/1,191   --
clock                 ``clk``           core clock mux    ``axi_aclk``
inversions            odd on 3 chains   odd on 12 chains  even
result                16 of 16 pass     24 of 24 pass     pass
====================  ================  ================  ================

The decoder run counts 138,126 flops on chains, which is the top's 23,868
and 6 x 19,043 of the slices, so no scan flop is left off a chain and none
is left without scan. The slice reads::

  chain  5: length  1191,  1191 inversions, clock clk, simulated 1191 inverted: pass
  chain  6: length  1190,  1196 inversions, clock clk, simulated 1190: pass

and the top::

  chain  0: length  5705,  5719 inversions via 4 slice chains, clock u_clocking.u_core_clock_mux.u_mux, simulated 5705 inverted: pass
  chain 24: length  1142,  1142 inversions, clock axi_aclk, simulated 1142: pass
  SCAN PASS

No chain ends on a synchronizer's first stage. Slice chain 0 ends on
``u_message.g_entry[2].value[7]``, the others on ``gmin_data_q``, every
core chain of the top on its last slice and the AXI chain on
``u_load_fifo.g_entry[10].entry[22]``. Every chain reaches its own output.
The core chains differ by at most four flops. The AXI chain is a fifth as
long as the core chains, which costs nothing because the tester shifts both
domains at once.

=========================  ===============  ==========  ==========
run                        Verilator build  simulation  whole run
=========================  ===============  ==========  ==========
slice, 1,447 cycles        305 s            51 s        358 s
decoder, 5,965 cycles      799 s            343 s       1,148 s
=========================  ===============  ==========  ==========

The slice figures are those of ``scan-shift-slice``. The decoder was run by
the script directly, built with 2 threads beside a fault run, and its
netlists were written as the target writes them.

Both faults were made on a copy of the slice netlist and both failed, as
they must. ``make scan-shift-fault`` repeats the first, and
``SCAN_FAULT=cut`` the second:

* The scan inputs of ``edge_table[12][25]`` (chain 0) and
  ``edge_table[15][15]`` (chain 1) exchanged. Chains 0 and 1 reach each
  other's ``scan_in`` and their outputs follow no pattern, while the other 14
  chains pass.
* The scan input of ``edge_table[12][25]`` tied low. Chain 0 ends after 596
  flops and its output follows no pattern, and 594 flops lie on no chain.

SLVT share
----------

``slvt_share.py`` counts the masters ending in ``_SL`` over all standard
cells of each placed DEF, leaving out macros, taps and fill. Where one DEF
places the other, it also gives the share of the whole chip.

=======================  ================  =======  =====
level                    SLVT cells        share    limit
=======================  ================  =======  =====
slice                    3,862 / 63,865    6.05%    35%
decoder top              13,656 / 98,034   13.93%   35%
decoder with six slices  36,828 / 481,224  7.65%    35%
=======================  ================  =======  =====

The figures agree with the repair step's own count in the placement log
(``repair: 3862 of 63865 cells SLVT``). ``make slvt-share-fault`` runs the
same count with a 5% limit, and all three lines failed.

Not checked
-----------

The shift was simulated without delays, so it shows the chains' order and
polarity and not their hold margins. ``test_clk`` and ``axi_aclk`` were driven
by one clock, so the two domains were never skewed against each other.
Capture (scan_en at 0) was not simulated. At the top the slices' own gates
were not simulated, only their traced chains.
