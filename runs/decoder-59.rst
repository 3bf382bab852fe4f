Clock ECO and the scan stitch (decoder-59 to decoder-61)
========================================================

decoder-57 left three figures open: port skew on the core clock at the top
(41.9 ps against 37.0 ps in sign-off), the insertion delay across both
levels (648.3 ps against 640 ps) and the slice's ``scan_`` outputs at the
boundary (450.7 ps against 444.42 ps). All three are fixed at the top
alone, so these runs reuse slice-49 and its views, and every one used
8 threads.

Where the clock goes after routing
----------------------------------

The tree step balances the top on estimated wires. We compared each
register's clock arrival at the tree step (decoder-57's ``4_cts.odb``,
estimated) with flat timing on the finished layout, at the slow corner.
The routed arrivals came 0.7 to 78 ps later than the estimate, 44.9 ps on
average, and the error grew with the padding on the way:

==========================================  ==============  ==============
registers                                   routed - tree   routed (ps)
==========================================  ==============  ==============
reset synchronizer at the PLL               0.7             556.9
syndrome input registers (north strip)      10 to 17        565 to 575
correction port registers (south strip)     about 41        597
centre lanes behind their gates             61 to 78        607 to 648
==========================================  ==============  ==============

The path to the latest register, ``g_group[1].g_centre[3]...result[15]``,
runs the trunk down to the middle row, turns back north 185 um and passes a
chain of four buffers at one spot (``clkbuf_10_3_0`` to ``clkbuf_13_9_0``,
BUFx4f and BUFx6f, 13 to 48 ps each) before the centre gate. The tree
builder put that chain in to balance the gated branches on the estimate,
and routed it is what makes them late. The syndrome input registers sit
beside the root and had the least error, so they ended 37 to 42 ps before
the mean that port skew is judged against.

The layout tool's extraction with ``-for_timing`` on the routed database
gave every register's arrival within 0.4 ps of the flow's final SPEF,
so a correction made there hits what flat timing and sign-off read.

Clock ECO (decoder-59)
----------------------

``tools/clock_eco.tcl`` works on the routed database before the timing ECO.
While the insertion delay from the PLL pin is over its aim, it walks up
from the latest register to the first padding buffer (a buffer between two
buffers on nets with no other load) and takes it out. It then gives every
port register of the stream and core scan ports that is more than 20 ps
before the register mean a delay buffer on its leaf net, one buffer for the
port registers of each leaf. The layout tool places, routes and extracts
each edit in seconds.

decoder-59 ran it on decoder-57's routed database, with an aim of 625 ps,
and then the four passes of the timing ECO:

.. code-block:: text

    clock eco: insertion 648.2 ps at ...g_group[1].g_centre[3].u_lane.result[15]$_DFF_P_/CLK
    clock eco: taking out clkbuf_12_6_0__12932_ (BUFx6f_ASAP7_75t_SL)
    clock eco: taking out clkbuf_11_4_0__12932_ (BUFx6f_ASAP7_75t_SL)
    clock eco: taking out clkbuf_10_0_0__12932_ (BUFx12f_ASAP7_75t_SL)
    clock eco: insertion 621.7 ps at ...g_group[5].g_centre[7].u_lane.result[5]$_DFF_P_/CLK
    clock eco: 165 port registers, mean 713.5 ps, 15 leaf nets with registers over 20 ps early
    clock eco: port registers from -5.8 to 23.6 ps of the mean

The timing ECO after it ended at +41.1 ps of setup and +10.0 ps of hold, as
on decoder-57 (+41.6 and +10.0 ps). Log lines are in
``tools/logs/clock_eco.txt``.

Scan stitch (decoder-60)
------------------------

A core chain took each row's spine flops from north to south and then that
row's slice chains. A slice chain's ``scan_in`` and ``scan_out`` pins lie
together at the chain's height on the slice's edge, so its ``scan_out``
could lead a whole row pitch to the next row's first flop, through a string
of repair buffers (``u_slice3/scan_out[14]``, 450.7 ps). Each slice chain
now joins the row's flops at the height of its pins
(``flow/scripts/scan_stitch_decoder.tcl``), and the stitch fails if a core
chain would end on a synchronizer's first stage.

decoder-60 is the top rebuilt from placement with the new stitch and the
clock ECO in the flow (aim 630 ps, a ``BUFx2`` as the delay cell). The
tree came out much as before (654.0 ps before the ECO), and the ECO took
out two buffers to reach 623.3 ps. Flat timing in func mode passed every
item: insertion 624.6 ps, skew 97.2 ps, and the ``scan_`` outputs at
339.0 ps. But the ``BUFx2`` drove up to 21 syndrome registers with
105.6 ps of clock slew at the slow corner and 69.1 ps at the typical one,
where sign-off allows 60 ps, and the port registers spread from -14.6 to
+34.6 ps of the mean. A ``BUFx4f`` on decoder-60's routed database gave
about 30 ps of delay and at most 55.8 ps of slew:

=======  ================================  ===============
corner   port registers from the mean      worst slew
=======  ================================  ===============
slow     -14.7 to +11.0 ps                 55.8 ps
typical  -14.0 to -4.7 ps                  42.2 ps
fast     -21.2 to -6.5 ps                  40.0 ps
=======  ================================  ===============

(the layout tool's figures with the late derate; sign-off's bound is 5% of
the period, 37 ps). That is the flow's setting (commit 0893dc7), and
decoder-61 is decoder-60 with the route stage redone at it.

Closing run (decoder-61)
------------------------

decoder-61 is the top that make built at commit 0893dc7 on slice-49's
views (only its route stage was redone after decoder-60). The detailed
route repeated decoder-60's exactly, and the ECOs gave:

.. code-block:: text

    clock eco: insertion 654.0 ps at ...g_group[4].g_centre[5].u_lane.result[14]$_DFF_P_/CLK
    clock eco: taking out clkbuf_12_2_0__12932_ (BUFx6f_ASAP7_75t_SL)
    clock eco: taking out clkbuf_8_2_0__12932_ (BUFx12f_ASAP7_75t_SL)
    clock eco: insertion 623.3 ps at ...g_group[4].g_centre[5].u_lane.result[14]$_DFF_P_/CLK
    clock eco: 176 port registers, mean 709.9 ps, 12 leaf nets with registers over 20 ps early
    clock eco: port registers from -14.6 to 11.1 ps of the mean
    route: 0 violations left by the router
    route: worst slack max 40.4, worst slack min 10.1

The remaining steps of ``make signoff`` then ran one by one on the same
build: ``signoff-decoder`` with ``--record``, ``equiv-final``, ``xcheck``,
``own-checks`` and ``views``. The slice's steps stand from slice-49.
Sign-off passed every check of the top but one, which failed only because
its pending row no longer held:

.. code-block:: text

    fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row
         decoder:clocks:port_skew/func/SS/core_clk: remove the row
    SIGNOFF FAIL decoder (not signed off): 28 passed; failed: clocks

    port_skew/func/SS/core_clk pass 0.015766 ns (at most 0.037035),
         u_spine.u_syndrome.beat_data[26]$_DFF_P_/CLK at 0.6875, mean 0.6718;
         0 of 176 port registers over

The row was taken out (commit 78311de), with the two rows of the project's
own checks that now pass. The equivalence proof of both finished netlists,
the four-state reset check and all seven own checks passed, and the views
were written.

====================================  ==============  ==============
figure                                decoder-57      decoder-61
====================================  ==============  ==============
sign-off                              FAIL            FAIL (stale row)
port skew, core clock, SS / TT / FF   41.9 / 35.1 /   15.8 / 8.7 /
                                      32.8 ps         15.7 ps
clock pin slew, typical               45.8 ps         41.2 ps
top setup, hold (sign-off)            +37.7, +7.5 ps  +24.0, +7.6 ps
top drop (VDD, VSS)                   1.07%, 1.07%    1.07%, 1.07%
top power                             396.0 mW        395.6 mW
flat insertion, slow / fast           648.3 / 448.1   623.4 / 441.0
flat skew, slow / fast                112.1 / 88.1    95.9 / 92.6
flat setup, slow                      +34.5 ps        +34.5 ps
flat hold, fast (every mode)          +8.5 ps         +9.7 ps
``scan_`` outputs (444.42)            450.7           338.1
``gmin_`` inputs (444.42)             421.2           435.7
``hd_`` outputs (480)                 442.3           443.4
``lmin_`` outputs (515)               502.9           494.9
syndrome input hold, fast             +47.6 ps        +32.5 ps
own checks                            6 of 7          7 of 7
====================================  ==============  ==============

The top's setup in sign-off fell from +37.7 to +24.0 ps: the clock ECO
moved many registers, and the timing ECO repairs to its own extraction
with 40 ps of margin (it reached +40.8 ps there). The delay buffers cost
the syndrome inputs 15 ps of hold at the fast corner. Both are well inside
their limits, but they are the figures that this change made smaller.

Release runs
------------

With the row removed, ``signoff run signoff/decoder.toml --release`` ran
on decoder-61's build at commit 78311de, in a build folder of its own, and
``signoff run signoff/slice.toml --release`` on slice-49's build from a
clean worktree of commit 9a3788b, whose slice inputs are those of 78311de.
Both passed, the top's record check against the figures that the
``--record`` run had written among them:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  bench        17 of 17 items passed, 136 s
    PASS  placement    4 of 4 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  crossings    8 of 8 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 880 s
    PASS  rtl          6 of 6 items passed, 889 s
    PASS  grid         11 of 11 items passed, 1041 s
    PASS  parasitics   3 of 3 items passed, 1207 s
    PASS  electrical   19 of 19 items passed, 1208 s
    PASS  slack        54 of 54 items passed, 1224 s
    PASS  corners      14 of 14 items passed, 1230 s
    PASS  power        4 of 4 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  macros       11 of 11 items passed, 1668 s
    PASS  exceptions   3 of 3 items passed, 1865 s
    PASS  clocks       24 of 24 items passed, 1866 s
    PASS  constrained  26 of 26 items passed, 1866 s
    PASS  sdc          31 of 31 items passed, 1866 s
    PASS  ir           4 of 4 items passed, 1968 s
    PASS  lvs          7 of 7 items passed, 2383 s
    PASS  drc          3 of 3 items passed, 3877 s
    PASS  routing      5 of 5 items passed, 3935 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is declared on these two runs. The slice's sign-off with
``--record`` stands from slice-49 (the closing run of commit 4376f87); the
top's is decoder-61's above.
