Stream pins and registers, row lanes and slice budgets (decoder-43 to decoder-48, slice-44 to slice-46)
=========================================================================================================

decoder-42 signed off, but flat timing across both levels missed two of the
specification's limits at the slow corner: 683.5 ps of insertion from the
PLL pin against 640 ps, and 157.9 ps of skew against 120 ps. Both came from
the 143 stream capture registers, which were clocked through two extra
buffers so that the streams met the forwarded clocks' pins. Flat timing
also read two slice budgets as exceeded at the boundary (``lmin_ready``
274.5 ps against 260 ps, ``hd_`` inputs 430.7 ps against 360 ps). These
runs remove the cause of the first and rework the second. Every decoder run
below started from decoder-42's synthesized netlist; decoder-43 to
decoder-46 used slice-43's views and decoder-47 and decoder-48 slice-44's
and slice-46's.

Stream pins and capture registers
---------------------------------

The stream capture registers had to be clocked late because their inputs
had no time left after the forwarded clock's 75 ps from the leaf to the pin.
That was a floorplan fault. The floorplan spread every pin of an edge
evenly along it in port order, so ``corr_clk`` and ``corr_ready`` stood at
x = 11.8 and 19.1 um, 180 um west of the spine, and the placer put the
capture registers beside the syndrome buffer and the correction queue:

.. code-block:: text

    u_spine.u_syndrome.synd_ready$_DFF_P_   ( 170.0 604.0 )   316 um below the north edge
    u_spine.u_syndrome.beat_valid$_DFF_P_   ( 157.8 469.0 )
    u_spine.u_readout.corr_valid$_DFFE_PP_  ( 172.4 211.7 )   212 um above the south edge

From decoder-43 each stream's pins stand within 48 um over the middle of
the spine, with its forwarded clock among them, and the registers that take
a stream input stand in a region 6 um deep under those pins. The extra
clock buffers are gone, and every register hangs on the tree alone.

decoder-43 routed with the stream inputs at +6.5 ps (``synd_valid`` to
``synd_ready``) and reached 604.0 ps of insertion and 86.1 ps of skew in
flat timing. In decoder-44 the same path missed by 204.5 ps after the route:
``synd_ready``'s logic takes the window state (``full``, ``fill_window``),
which the placer left some 200 um inside, and the path ran there and back
through 16 inverters. The window state now stands in the north region too
(70 registers there, 76 in the south one), and decoder-45 gave the stream
inputs +84.0 ps (syndromes) and +111.0 ps (corrections).

Row lanes
---------

decoder-43 moved the top's layout enough that three interfaces went over
their budgets: ``lmin_`` outputs 514.0 ps (budget 515), ``gmin_`` inputs
487.8 ps and ``hd_`` outputs 463.6 ps (budgets 444.42 and 440). Part of the
north and south rows' row lanes (C1 and C4) had gone to the middle row, as
the specification had already noted for decoder-35. From decoder-44 the row
lanes of the north and south rows stand in a region at their group's height
beside their row, as the centre lanes do at the middle row.

decoder-45 brought ``lmin_`` outputs to 480.3 ps and ``gmin_`` to 435.7 ps,
but put 671.5 ps of insertion on the centre: each row's lift gate clocks
the lift registers at the centre, and with the gate inside its row's region
it drove them through a tree of its own, 135 ps deep:

.. code-block:: text

    500.7 ^ clkbuf_leaf_16__12932_/Y
    518.8 ^ u_spine.u_merge.g_group[7].g_row[0].u_lift_gate.u_icg/GCLK
    555.4 ^ clkbuf_0_u_spine_u_merge__05066_/Y
    ...
    657.1 ^ u_spine.u_merge.g_group[7].g_centre[0].u_lane.north[4]$_DFF_P_/CLK

decoder-46 keeps the lift gates out of the row regions. decoder-47 also put
the middle row's row lanes in the centre's region, which widened it to 65 um;
the cells left outside crowded into the 7 um between it and the east slice,
and the detailed route stopped at 286 violations there, so that change was
dropped.

Slice budgets
-------------

The four budgets below 60% of the period (``lmin_ready`` 260 ps, ``ctl_``
395 ps, ``hd_`` inputs 360 ps and outputs 440 ps) had been derived from
decoder-35's figures plus 30 ps. Each top build since moved them by more
than that (the ``hd_`` inputs read 328.5, 430.7, 285.1 and 371.3 ps in
decoder-35, decoder-42, decoder-43 and decoder-45), and they gave the slice
room it did not need. Every interface is now at 60% but the ``lmin_``
outputs, which keep 515 ps (specification, Slice port budgets).

slice-44 was the slice rebuilt with those budgets. The flow reached +40.9 ps
of setup, but sign-off's slew check failed:

.. code-block:: text

    fail slew/func/SS: 9 pins over; worst _23954_/A2 0.363 ns (at most 0.32),
         u_prior_0.read_data[135]$_DFF_P_/SI 0.351 ns (at most 0.32)

The nets run beside the prior memory, where the global route's repair had
met the limit on its estimate. Slew and load are now repaired with 20%
margin. slice-45 then passed slew, but missed hold at the fast corner on
three ``ld_data`` inputs after extraction:

.. code-block:: text

    fail hold/func/FF: -0.001835 ns (at least 0), ld_data[27] to ld_data_q[27]$_DFF_P_/D;
         3 of 40797 endpoints miss, by 0.002921 ns in all

The slice now gets the top's timing ECO on its routed database before the
fill, with 10 ps of margin for setup and hold. slice-46 reached +10.9 ps
setup and +10.5 ps hold after the ECO, and sign-off's timing checks
(``--only timing``) passed on it: parasitics, electrical, slack in every
mode and corner, and the corners.

Results
-------

Flat timing in func mode at the slow corner (``make -f flow/checks/checks.mk
flat-timing FLAT_MODES=func``), with the top's and slice's SPEF from the
flow, and the slice's SDC of each run's state:

=================================  ==========  ==========  ==========  ==========  ==========  ==========
figure (ps)                        decoder-42  decoder-43  decoder-44  decoder-45  decoder-46  decoder-47
=================================  ==========  ==========  ==========  ==========  ==========  ==========
stream pins over the spine         no          yes         yes         yes         yes         yes
stream registers under the pins    delayed     region      region      with state  with state  with state
row lanes beside their row         no          no          with gate   with gate   yes         all rows
setup after the route (flow)       +42.2       +6.5        -204.5      +31.7       +52.4       stopped
insertion, slow                    683.5       604.0       --          671.5       652.5       --
skew, slow                         157.9       86.1        --          124.3       106.2       --
stream inputs, setup               +62.1       +6.5        --          +84.0       +62.8       --
``lmin_ready``                     274.5       308.7       --          239.2       318.4       --
``lmin_`` outputs                  489.6       514.0       --          480.3       485.5       --
``gmin_`` inputs                   431.0       487.8       --          435.7       383.3       --
``hd_`` inputs                     430.7       285.1       --          371.3       235.6       --
``hd_`` outputs                    381.2       463.6       --          390.7       430.4       --
=================================  ==========  ==========  ==========  ==========  ==========  ==========

decoder-42's figures are from the closing run's own check, the others from
the flow's parasitics. decoder-44 stopped after the route on its negative
slack, and decoder-47 in the detailed route.

decoder-46 met every budget and the skew limit but missed the insertion
limit by 12.5 ps. Its latest register is behind the middle row's broadcast
gate (``g_group[6].g_row[1].g_lane[1].u_lane.gmin[7]``), and the tree's
depth grew from 18 levels in decoder-42 to 20.

decoder-48 is decoder-46's state on slice-46, and the closing run repeats it
exactly up to the tree (latency 335.8 to 604.0 ps in the tree step's own
report, depth 12 to 21). Flat timing read 656.2 ps of insertion and 97.8 ps
of skew, and the ``hd_`` outputs at 454.7 ps against their 444.42 ps
(setup +54.0 ps through them):

.. code-block:: text

    level          registers   earliest     latest  latest pin
    u_slice4          19043      608.3      645.8  u_slice4/write_data[393]$_DFF_P_/CLK
    qldpc_decoder     19514      593.0      656.2  u_spine.u_merge.g_group[6].g_row[1].g_lane[2].u_lane.row_record[9]$_DFF_P_/CLK

With the row regions the whole tree is about 40 ps later than in
decoder-43, slices included, so the tree balances every branch to a later
one. We took that branch to be the lift gates', which stood between their
row and the centre. decoder-49 put them in the centre regions with the lift
registers that they clock, and the tree's own latency rose from 604.0 to
638.8 ps instead, so that was stopped at the tree.

The tree's trunk is a chain of six BUFx12f from the PLL at the north-west
corner down to the middle row, about 35 ps a stage, and reaches a slice's
``clk`` pin 317 to 334 ps after the PLL pin; the slice's own tree takes 241
to 278 ps more. decoder-51 routed the top's clock on M5 to M7 only, whose
upper layers have 40% less resistance than M5, and estimated it on M6 at
the tree step. The tree came out the same, and insertion fell only to
651.6 ps. Its ``hd_`` outputs read 388.9 ps, within their budget. It ran
beside the closing run, which was already built in decoder-48's state, and
its settings are not committed.

Five different attempts at the insertion limit have now missed it: the
delayed capture registers (683.5 ps), the floorplan without row regions
(604.0 ps, but the ``gmin_`` inputs and ``hd_`` outputs over
their budgets), the row regions (652.5 and 656.2 ps), the lift gates at
the centre (the tree 34.8 ps later) and the clock on the upper layers
(651.6 ps). The limit stays
open with its best figure on a layout that meets the budgets, 651.6 ps
(decoder-51, whose ``hd_`` outputs read 388.9 ps). A
tree built by hand for the spine (a trunk down the spine and taps at the
rows) is the next step. The ``hd_`` outputs come from the readout's answer
registers at the middle row, up to 440 um from the outer rows, and their
figure ranged over 381.2 to 463.6 ps across these builds; answer registers
beside each row, or a budget above 60% for that interface, is the choice
left for the next slice closure.

Closing run (slice-47, decoder-50)
----------------------------------

The closing run was built in a clean checkout of commit 20f40aa, with the
build folder empty. It was started as ``make signoff SIGNOFF_FLAGS="--record
--release"``, and the sign-off command refused the pair:

.. code-block:: text

    signoff run signoff/slice.toml --record --release
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layout steps had already run, so the remaining steps of ``make
signoff`` were run one by one on the same build, in its order:
``signoff-slice`` and ``signoff-decoder`` with ``SIGNOFF_FLAGS=--record``,
``slice-power``, ``equiv-final``, ``xcheck``, ``own-checks`` and ``views``.
The decoder's layout had been started by the first command and finished
under it.

slice-47 repeats slice-46 and decoder-50 repeats decoder-48 at every stage
that both logged. Both levels gave ``SIGNOFF PASS``:

.. code-block:: text

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=54621 ... power_mw=288.23 period_ns=0.7407 setup_slack_ns=0.031938 hold_slack_ns=0.004792
    SIGNOFF PASS decoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=65318 ... power_mw=397.48 setup_slack_ns=0.031259 hold_slack_ns=0.003292

    ir drop/VDD 1.0784 % (at most 2), 6.79 mV at u_slice0 (78.202, 720.261)
    ir drop/VSS 1.0819 % (at most 2), 6.82 mV at u_slice5 (312.488, 155.013)
    clocks port_skew/func/SS/core_clk 0.017761 ns (at most 0.037035), u_spine.u_syndrome.beat_data[27]$_DFF_P_/CLK

==========================  ==============  ==============
figure (sign-off)           closing run 42  closing run 50
==========================  ==============  ==============
slice setup, hold           +9.2, +8.5 ps   +31.9, +4.8 ps
slice drop (VDD)            0.73%           0.73%
top setup, hold             +46.2, +8.0 ps  +31.3, +3.3 ps
top drop (VDD, VSS)         1.07%, 1.07%    1.08%, 1.08%
top port skew, core_clk     passed          17.8 ps
top power                   394.4 mW        397.5 mW
slice at the top            61.8 mW         62.3 mW
==========================  ==============  ==============

decoder-42 passed port skew only with the delayed registers listed as
clocked apart on purpose. The equivalence proof of both finished netlists
and the four-state reset check passed.

After the record runs, ``signoff run --release`` ran on the same build at
each level, with the pending list of this commit:

.. code-block:: text

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The command's release bars do not judge the project's own checks, so release
1.0 is not declared while insertion and the ``hd_`` budget stay open.
