Insertion delay and the ``hd_`` budget (slice-48, decoder-52 to decoder-55)
============================================================================

The closing run of commit 20f40aa left two of the project's own figures
open: 656.2 ps of insertion delay across both levels against 640 ps, and
the slice's ``hd_`` outputs at 454.7 ps against their budget of 444.42 ps.
These runs were made on a new machine. CI's build of commit 11b7e8b there
repeated slice-47 and decoder-50 exactly (the tree step's latency of 335.8
to 604.0 ps, flat insertion 656.2 ps, ``hd_`` outputs 454.7 ps), so it
served as the starting point. Every run below used 8 threads, as the
closing runs do, and started from the synthesized netlists of that commit
with the slice's new budget.

Where the insertion goes
------------------------

Flat timing at the slow corner with the path to the latest register of the
south-west slice printed stage by stage (late derate, times from the PLL's
source latency of 120 ps on):

.. code-block:: text

    120.0  u_pll/clk_out
    136.2  clkbuf_0__12930_/Y                  BUFx12f_ASAP7_75t_SL
    170.9  u_clocking.u_core_clock_mux.u_mux/Y AO22x2_ASAP7_75t_R     34.7
    192.8  clkbuf_0__12932_/Y                  BUFx6f_ASAP7_75t_SL
    224.1 ... 475.0                            seven BUFx12f, 31 to 50 ps each
    522.4  clkbuf_leaf_3__12932_/Y             (the slice's clk pin)
    748.2  u_slice4/clkbuf_leaf_162_clk/Y      seven levels inside the slice

The trunk runs from the mux at the north edge down the spine to the middle
row and on to the south row, about 780 um, with its buffers 90 to 145 um
apart. Its nets lie mostly on M7 already (``clknet_2_0_0`` 100 um on M7,
``clknet_6_1_0`` 153 um on M7 and 34 um on M6), and each stage spends about
25 ps in the buffer and 13 to 23 ps in the wire. The slices' registers read
558.4 to 645.8 ps and the top's 593.0 to 656.2 ps. The top's latest 150 or
so (645 to 656 ps) are row and centre lanes of the middle row behind their
merge and centre gates, whose branches the tree builder pads with chains
of small buffers and balances only coarsely.

``hd_`` budget (slice-48)
-------------------------

The ``hd_`` outputs go to the readout's answer registers at the middle row,
so an outer row's ``hd_data`` crosses up to 440 um of spine. Their figure
moved with every rebuilt top (381.2 to 463.6 ps over decoder-42 to
decoder-51), while the slice's side is a port register and its output
buffer (226.9 ps on decoder-46). The budget is now 480 ps (specification,
Slice port budgets), and slice-48 is the slice built to it. Its flow met
setup by +28.2 ps and hold by +10.0 ps after the ECO, with no router
violation.

Attempts at the insertion limit
-------------------------------

decoder-52 moves the test clock mux to SLVT before the tree is built
(``flow/scripts/cts_settings.tcl``). The mux then took 21.7 ps instead of
34.7 ps, and the tree step's latency fell from 335.8-604.0 to
316.4-567.8 ps. In flat timing the slices' registers came 40 to 45 ps
earlier (536.2 to 601.1 ps), but the top's own registers spread over 555.0
to 648.3 ps. Of the 1,238 at 630 ps or later, 1,106 are centre lanes
(behind each group's centre gate) and 132 row lanes. Insertion fell to
648.3 ps. The ``scan_`` outputs
read 450.7 ps against 444.42 ps: ``u_slice3/scan_out[14]`` continues its
chain in a row lane of the south row, some 300 um away, through four small
inverters of the hold repair (100 to 130 ps each), with +62.3 ps of setup.

decoder-53 gave the tree builder's own nets (256 of them, those with its
double-spacing rule) double width on M5 to M7 after the tree was built,
to halve their resistance. It made things worse: the slices' registers
came 15 ps later than in decoder-52 and the top's latest at 668.0 ps. The
tree had been balanced on the narrow wires, and the wider rule took more
tracks in the spine. It is not committed.

decoder-54 ran the layout tool's own tree repair with a skew limit of
60 ps after the tree. It estimated 89.4 ps of skew on the core clock and
took back its one round, which made hold worse, so the tree stayed as in
decoder-52. decoder-55 gave the tree builder the same limit, and it found
the tree balanced, with nothing to gain by skew on purpose. Both built
decoder-52's tree exactly and were stopped in the detailed route. The
same repair run on decoder-52's routed database, with extraction, evened
the tree by delaying its earlier branches: flat insertion rose to 708.0 ps
and setup and hold failed (-11.9 and -30.2 ps). None of these is
committed; the tool's log lines are in ``tools/logs``.

Results
-------

Flat timing in func mode with the flow's parasitics:

==============================  ============  ============  ============
figure (ps)                     decoder-50    decoder-52    decoder-53
==============================  ============  ============  ============
test clock mux                  RVT           SLVT          SLVT
trunk wires                     as built      as built      double width
tree step's latency             335.8-604.0   316.4-567.8   316.4-567.8
setup after the ECO (flow)      +47.1         +41.6         +42.2
insertion, slow                 656.2         648.3         668.0
insertion, fast                 446.3         448.1         458.6
skew, slow                      97.8          112.1         116.5
slices' registers, slow         558.4-645.8   536.2-601.1   551.6-613.2
top's registers, slow           593.0-656.2   555.0-648.3   571.3-668.0
flat setup, slow                +27.8         +34.5         +34.5
flat hold, fast                 +4.1          +0.8          +7.5
``hd_`` outputs (budget)        454.7 (444)   442.3 (480)   393.2 (480)
``scan_`` outputs (444.42)      431.7         450.7         436.4
``lmin_`` outputs (515)         476.7         502.9         480.9
==============================  ============  ============  ============

decoder-50's column is CI's repeat of it on this machine, whose fast-corner
figures were not read again; those are the closing run's.

With decoder-52 the limit has had eight attempts: the five of
``decoder-43.rst``, the SLVT mux (648.3 ps), the wide trunk (668.0 ps)
and the skew bounds (no change). What is left is the top's own spread of
some 90 ps behind its gates, against about 65 ps within each slice. The
next step is a tree built by hand for the spine, with the gated branches
of the centre and the middle row fed from taps of their own.

Closing run (slice-49, decoder-56, decoder-57)
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
4376f87 in an empty build folder. slice-49 repeated slice-48 and gave
``SIGNOFF PASS`` (28 passed) with +39.5 ps of setup and +9.5 ps of hold, and
decoder-56 repeated decoder-52 to the finished layout. The project's flat
timing, run on decoder-56 beside its sign-off, then read a hold miss in the
test modes:

.. code-block:: text

    hold shift fast: -0.23 scan_in[22] u_spine.u_syndrome.beat_data[45]$_DFF_P_/SI
    hold capture fast: -0.23 scan_in[22] u_spine.u_syndrome.beat_data[45]$_DFF_P_/SI

A scan input's delay counts from the mean clock arrival, which over both
levels' registers lies about 30 ps earlier than over the spine's alone
(572.5 against 604.4 ps at the slow corner), so the top alone met this path
with about 14 ps. The top's timing ECO now ends with a shift-mode pass that
repairs the scan inputs against a minimum input delay of -30 ps (commit
327e78c). decoder-56's sign-off was stopped, and the same build was taken
on at that commit: make redid only the top's route stage, whose key holds
the new pass, and the remaining steps of ``make signoff`` ran one by one
(``final-decoder``, ``signoff-decoder`` with ``--record``, ``equiv-final``,
``xcheck``, ``own-checks``, ``views``). slice-49's sign-off stands from the
first part of the run. The pass put 4 hold buffers on three scan inputs
(decoder-57), and the router left no violation.

decoder-57's sign-off failed one item, port skew on the core clock at the
slow corner:

.. code-block:: text

    fail port_skew/func/SS/core_clk: 0.041928 ns (at most 0.037035),
         u_spine.u_syndrome.beat_data[39]$_DFF_P_/CLK at 0.647, mean 0.6889;
         59 of 165 port registers over
    SIGNOFF FAIL decoder (not signed off): 28 passed; failed: clocks

The tree that the tree builder made around the SLVT mux clocks the stream
port registers under the north and south pins over a wider range than
decoder-50's did (17.8 ps). The figure passes at the typical and fast
corners (35.1 and 32.8 ps). Every other check passed, with +37.7 ps of
setup, +7.5 ps of hold and 1.07% of drop at the top. The row stands in
``signoff/pending``; the SLVT mux is the change to take back or to follow
with a tree that balances the port registers.

==========================  ==============  ==============
figure                      decoder-50      decoder-57
==========================  ==============  ==============
sign-off                    PASS            FAIL (port skew)
top setup, hold             +31.3, +3.3 ps  +37.7, +7.5 ps
port skew, core clock, SS   17.8 ps         41.9 ps
top drop (VDD, VSS)         1.08%, 1.08%    1.07%, 1.07%
top power                   397.5 mW        396.0 mW
slice at the top            62.3 mW         61.9 mW
slice setup, hold           +31.9, +4.8 ps  +39.5, +9.5 ps
flat insertion, slow        656.2 ps        648.3 ps
flat hold, fast             +4.1 ps         +8.5 ps
``hd_`` outputs (budget)    454.7 (444.42)  442.3 (480)
``scan_`` outputs (444.42)  431.7           450.7
==========================  ==============  ==============

decoder-58 tried the first of those: commit 327e78c with the SLVT mux taken
back, on slice-49. Its placement was that of the first decoder run on
slice-48, and the detailed route again left 8 violations (5 shorts on M2,
3 on M6), so the ECO's extraction refused the layout. With the slice built
to the new ``hd_`` budget, the old tree does not route clean, and the
mux stays in until a run with the port registers balanced is made.
