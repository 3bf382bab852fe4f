First clock tree and routing at the top (decoder-26 to decoder-29)
==================================================================

These runs took the top past placement for the first time: the clock tree
with its repair, the global route, and the detailed route. Timing is the
flow's own report with propagated clocks, setup at the slow corner and hold
at the fast one, with the slices' finished views (slice-41 for decoder-26
and decoder-27, slice-42 after).

Pin access
----------

decoder-26 stopped at the global route with DRT-0073: 10,522 slice pins had
no access point. The slices stood on y = 21.25, 303.68 and 586.11 um, which
puts their M4 pins (0.048 um pitch) and M6 pins (0.064 um) between the top's
tracks. ``floorplan.py`` now places each slice on a multiple of 0.192 um,
and decoder-27 found access to every slice pin. decoder-28 then stopped in
the detailed route on the PLL's 15 pins, for two reasons: its origin at
x = 50 um put its M5 pins between tracks, and the signal obstruction over the
keep-out ring shut them in. The PLL now stands at x = 50.016 um, and the
obstruction covers only the PLL, as the specification asks (the ring keeps
out cells).

Timing
------

=============  ===========================  ==================  ==================
run            change                       after the tree      global route
=============  ===========================  ==================  ==================
decoder-26     first tree                   +2.0 / +9.2         stopped
decoder-27     slices on the pin tracks     --                  -140.5 / -2.9
decoder-28     broadcast enable, regions    -186.1 / +9.7       -215.1 / -59.8
decoder-29     PLL on the M5 tracks         -98.5 / +10.0       -211.5 / -18.7
=============  ===========================  ==================  ==================

Setup and hold in ps. decoder-26's figures after the tree are the repair's
own (estimated wires), since its report stopped on a division by zero (the
top has no memories), which is mended.

decoder-27's worst paths were:

.. code-block:: text

    u_spine.u_sequencer.epoch$_DFFE_PP_ -> g_group[7].g_row[0].u_broadcast_gate.u_icg   -140.5
    g_group[7].g_centre[7].u_lane.south[1]$_DFF_P_ -> g_centre[7].u_lane.result[7]      -81.6

The first ran from the epoch register through the broadcast decision to the
far row's broadcast clock gates, which the tree clocks about 160 ps ahead of
the registers (launch at 733 ps, gate at 575 ps). The broadcast registers now
load the centre's result in the cycle after each centre merge through an
enable registered beside each gate (RTL, commit 03897e2). The second came
from the lift registers, which global placement put halfway up the row pitch
(the south lift of group 6 stood at y = 411 um, its centre logic at 556 um).
From decoder-28 on, each lane group's centre lanes are held in a region at
their height in the middle row, and those paths left the worst list.

decoder-28 and decoder-29 miss by about 210 ps at the global route on three
kinds of path:

.. code-block:: text

    g_group[0].g_row[0].g_lane[1].u_lane.gmin[6]$_DFF_P_ -> u_slice0            -215.1
    u_spine.u_sequencer.epoch$_DFFE_PP_ -> g_group[0].g_row[1].u_merge_gate.u_icg   -205.9
    u_spine.u_sequencer.epoch$_DFFE_PP_ -> u_spine.u_merge.lmin_ready[3]         -199.1

The C4 to C5 path into the slices is hurt by the clock: at the global route
the broadcast registers' clock pins reach 283 ps of slew (decoder-28) and
94 ps (decoder-29), against the 60 ps that the tree met after its own step,
so the clock nets' routes are far longer than the tree builder assumed. The
epoch register feeds the tag compares of all three rows' C1 capture enables
(design review item M1), about 600 um of wire in one cycle into a clock gate
that the tree clocks early. Both call for RTL changes that are not made yet:
a copy of the epoch register beside each row, and the capture enable computed
in each lane group.

The clock tree itself is too deep. After the tree the top's registers are
clocked up to 756 ps after the PLL's source latency of 120 ps is added
(decoder-29), so up to about 636 ps from the PLL pin, and the global route
moves that to about 830 ps, against 640 ps for insertion from the PLL pin.

Detailed route
--------------

decoder-29's detailed route ran 12 minutes on 8 threads and stopped with
4,021 violations and unrouted nets. The global route had 376 gcell edges
over capacity, most on M5 in the spine. The unfinished route is kept and
taken on to the GDS only while the top's routing stands in the pending list
(``flow/scripts/route_keep.tcl``), so that every later check can run on it.
