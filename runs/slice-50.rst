Edge-table admission after RTL freeze (slice-50, slice-51, decoder-62, decoder-63)
==================================================================================

The slice's read side wrote an edge's entry in the update table at its
layer's first slot plus its write rank, but admitted the edge when only its
own ring slot was free. An edge read early with a late rank could therefore
overwrite an older layer's entry before that layer's update had read it. A
64-edge layer at position 1 whose first read has rank 63, after a one-edge
layer at position 0, hung the decoder: the update of position 0 read "column
1, slot 1" from index 0, wrote column 1, and column 0's scoreboard bit was
never cleared. Two 32-edge layers with the same overlap lost the write-back
of one column instead. The bench's cases ``heavy``, ``overtake`` and
``shuffle`` (run ``cases``) show both on the RTL before the change::

    BENCH FAIL overtake window 0 beat 128: got data 1111111111131191 last 0
        converged 0 iterations 1, expected 0001010101120180 0 0 1
    BENCH FAIL watchdog: heavy window 0 gave no correction beat for 5801
        core cycles (0 beats of the frame taken)

A register now counts the slots from the open layer's first slot that no
older layer holds, and an edge waits while its rank reaches past them
(commit 8151a5a). The bench passes with the change, and the covered hard
window still takes 285 cycles an iteration. The slice gained 432 cells in
synthesis (55,053) and 7 registers.

Both levels were then rebuilt from the new RTL. Every run used 8 threads.

First rebuild (slice-50, decoder-62)
------------------------------------

slice-50 is ``make final-slice`` at commit 8151a5a, and decoder-62 the top
built on its views. ``make signoff`` then ran on them at commit c152b6a
(whose layout inputs are those of 8151a5a) until it was stopped. The slice's
sign-off failed two checks:

.. code-block:: text

    FAIL  clocks       12 of 15 items passed, 2468 s
            fail slew/func/TT: 75.151 ps (at most 60),
                 u_inverse_fine.data_out[383]$_DFF_P_/CLK; 1 of 19050 pins over
    FAIL  goals        1 of 3 items passed, 0 s
            fail die_width_um: 134.41 (at most 134.3)
            fail die_area_um2: 36616 (at most 36590)
    SIGNOFF FAIL slice (not signed off): 26 passed; failed: clocks, goals

- The floorplan derived the slice's width from its synthesized area at
  every run, so the new cells widened the core by two sites, past the
  outline frozen at RTL freeze. The core now keeps the frozen width of
  132.138 um, and the floorplan stops if its area estimate falls more than
  1% off it (commit fbc794d).
- One register, ``u_inverse_fine.data_out[383]``, stood 18 um from the 25
  others of its ``BUFx6f`` leaf, and read 89.8 ps of clock slew at the slow
  corner (75.2 ps at the typical one). The tree step had left every pin
  under 46.3 ps; the slew came with the global route. A clock slew ECO now
  runs on each routed level ahead of the timing ECO
  (``tools/clock_slew_eco.tcl``): it resizes the driver of every clock pin
  over 65 ps at the slow corner and gives a pin still over its own buffer.
  On slice-50's routed database it took that pin to 48.3 ps in 25 s.

Flat timing on decoder-62 (func mode, slow corner) passed every item but
the insertion delay:

.. code-block:: text

    insertion delay, func slow                   693.0 ps    <= 640  FAIL
    clock skew, func slow                         99.6 ps    <= 120  PASS
    u_slice4          19050      653.1      693.0  u_slice4/u_inverse_fine.data_out[383]$_DFF_P_/CLK
    qldpc_decoder     19514      609.7      678.2  u_spine...g_centre[1].u_lane.south[8]$_DFF_P_/CLK

The top's tree reached the south slices' ``clk`` pins at 427.4 ps before
the clock ECO, against 345 to 372 ps on decoder-61. The net of
``clkbuf_5_0_0`` in the middle row fed three trunk buffers over 304 um of
mostly M5, and reached the south one with 174 ps of slew. The clock ECO then
made it worse: its fourth round took out ``clkbuf_4_0_0``, a repeater of the
trunk between nets of 128 and 112 um, which moved the south and middle rows
19 ps later. The ECO now leaves in a buffer whose two nets hold more than
150 um of wire and stops once a round gains nothing; on decoder-62's
database it then stops at 659.3 ps for the spine's latest register.

Trials on decoder-62's routed database with the layout tool's interactive
session, none of them kept: a second ``BUFx12f`` for the two far loads of
``clkbuf_5_0_0`` brought the south slices' pins from 427.4 to 415.2 ps,
rerouting five trunk nets on M6 and M7 to 406.5 ps, and ``BUFx12f`` in place
of three ``BUFx6f`` below it to 402.9 ps. ``BUFx16f`` along the trunk made
them later (418.2 ps), and so did rerouting every net of the trunk on M6
and M7 (428.3 ps).

Second rebuild (slice-51, decoder-63, decoder-64)
-------------------------------------------------

slice-51 is the slice that ``make signoff`` built from a clean checkout of
commit fbc794d in an empty build folder, with the frozen core width and the
clock slew ECO. Its worst clock pin read 52.6 ps at the slow corner after
the route, so the ECO had nothing to do. Its sign-off passed:

.. code-block:: text

    PASS  clocks       15 of 15 items passed, 1996 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

The top built on its views, decoder-63, came out far better than decoder-62:
the tree reached the slices' ``clk`` pins at 372.8 to 390.5 ps, the clock
ECO took out three padding buffers (653.5 to 626.4 ps), and flat timing read
627.8 ps of insertion and 58.8 ps of skew at the slow corner. Its sign-off
failed on one crossing:

.. code-block:: text

    fail synchroniser/u_clocking.core_rst: u_pll.locked to
         u_clocking.u_lock_sync.meta: stage 1 of 2 (u_clocking.u_lock_sync.meta)
         must feed one flip-flop of its own clock and nothing else, and feeds
         u_clocking.u_lock_sync.q, u_slice0.scan_in[12]

The stitch that lets slice chains join the spine's flops at the height of
their pins had put the lock synchronizer's first stage right ahead of a
slice chain. The crossing check can't see inside the hardened slice that
``scan_in`` is read only in shift, so it counts a second load. Such a first
stage now moves to just ahead of the next flop of its chain (commit
8032790), and the run was stopped.

decoder-64 is the top rebuilt from placement at commit 8032790 on
slice-51, which the same commit rebuilt to an identical DEF (sha256
16bce99c...). ``make signoff`` at that commit ran ``final-slice``,
``signoff-slice`` (``SIGNOFF PASS`` again) and ``slice-power``. Its
``final-decoder`` step started while a ``make final-decoder`` run beside it
was still in the same build, and was stopped six minutes in. That stopped
route had overwritten the stage's DRC report, so the route stage's report
read 237 violations that the finished database doesn't have. The report was
written again with the router's own check on the filled database
(``detailed_route -check_only``, 0 violations; the same check reads 1,023 on
a copy with 20 registers moved by 540 nm), and the route stage's last two
steps (its report and key) and the final stage were run by hand and by
make on that build. The later steps of ``make signoff`` ran one by one.

The clock ECO found the insertion at 615.1 ps and took nothing out. It put
17 delay buffers ahead of 84 port registers, which left two router
violations and setup at -19.0 ps for the timing ECO; its first pass took
13 minutes of the router's repair and ended clean at +41.7 ps.

Sign-off of the top with ``--record``:

.. code-block:: text

    PASS  crossings    8 of 8 items passed, 257 s
    PASS  clocks       24 of 24 items passed, 2648 s
            port_skew/func/SS/core_clk pass 0.018318 ns (at most 0.037035)
            slew/func/TT pass 43.162 ps (at most 60)
    PASS  ir           4 of 4 items passed, 2922 s
    PASS  routing      5 of 5 items passed, 5169 s
    SIGNOFF PASS decoder: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record

The equivalence proof of both finished netlists, the four-state reset
check, all seven own checks and the views passed. Flat timing read:

.. code-block:: text

    setup slack, func slow                        17.1 ps      >= 0  PASS
    hold slack, func fast                         10.1 ps      >= 0  PASS
    insertion delay, func slow                   615.3 ps    <= 640  PASS
    clock skew, func slow                         98.3 ps    <= 120  PASS
    gmin input budget, func slow                 429.4 ps <= 444.42  PASS
    sts output budget, func slow                 432.1 ps <= 444.42  PASS

====================================  ==============  ==============
figure                                decoder-61      decoder-64
                                      on slice-49     on slice-51
====================================  ==============  ==============
sign-off, slice and top               PASS, PASS      PASS, PASS
setup, slice / top sign-off (ps)      +39.5 / +24.0   +23.7 / +42.9
hold, slice / top sign-off (ps)       +9.5 / +7.6     +8.3 / +6.7
port skew, slice / top (ps)           16.2 / 15.8     30.7 / 18.3
flat insertion, slow / fast (ps)      623.4 / 441.0   615.3 / 436.7
flat skew, slow (ps)                  95.9            98.3
flat setup / hold (ps)                +34.5 / +9.7    +17.1 / +10.1
syndrome input hold, fast (ps)        +32.5           +25.2
IR drop, top (%)                      1.07            1.08
cells after synthesis                 393,044         395,444
scan flops on chains                  134,914         134,956
====================================  ==============  ==============

Not run: the release runs (``signoff run --release``) on slice-51 and
decoder-64, and CI on the commits after 8587a79.
