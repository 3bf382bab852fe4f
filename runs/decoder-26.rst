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

decoder-29's detailed route ran 14 minutes on 8 threads and stopped with
4,021 violations and unrouted nets. The global route had 376 gcell edges
over capacity, most on M5 in the spine. The unfinished route is kept and
taken on to the GDS only while the top's routing stands in the pending list
(``flow/scripts/route_keep.tcl``), so that every later check can run on it.
After extraction of what was routed, the flow's report read:

.. code-block:: text

    route: 4021 violations left by the router
    route: 20607 registers clocked at 200.0 to 783.4 ps, mean 682.3, spread 583.4
    route: 6 slice clock pins clocked at 422.2 to 465.0 ps, mean 455.9, spread 42.9
    route: negative slack after extraction, setup -187.0 ps, hold 0.9 ps, listed as pending

The flow's final report then stopped on the route's faults (RCX-0577,
1,219 faults, no parasitics kept) after writing the final database, so the
top has no SPEF of its own, and flat timing across both levels could not
run. The GDS was written from that database with the slices' GDS merged
in; its picture is ``pictures/decoder-29.png``.

Whole sign-off run on decoder-29
--------------------------------

The sign-off command was run whole on decoder-29 (the layout of commit
69a2ef8, judged against that commit's pending list). Its checks that had ended when
the run was stopped (the router check, DRC, LVS, static drop and the clock
checks were still running after 55 minutes, and were stopped to free the
machine for a CI run):

.. code-block:: text

    PASS  design, bench (16 of 16), coverage, mutants
    pass  size, antenna, placement, grid, macros, power, corners (their pending rows removed)
    OPEN  structure    fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    OPEN  crossings    fail unlisted/func: 22274 crossings with no [[crossing]] entry
    OPEN  equiv        fail macros: 96 of 8197 macro inputs differ: u_slice5/scan_in[0] ...
    OPEN  rtl          error registers: 3 of 20607 undecided: u_spine.u_readout.fetch_slice[0..2]
    OPEN  gatesim      fail final/test=both_resets: fails from seed1, seed2, seed3, ones:
                       BENCH FAIL core in reset: synd_ready 1 corr_valid 0 (at 1215.841 ns)
    OPEN  slack        setup/func/SS: -0.17116 ns, u_slice3/lmin_data[938] to
                       g_group[6].g_row[1].g_lane[4].u_lane.row_record[5]; 1024 of 49458 endpoints miss
                       hold/func/FF: -0.008858 ns, synd_data[57] to u_spine.u_syndrome.beat_data[57]
                       hold/shift/SS: -0.031676 ns, synd_data[56] to u_spine.u_syndrome.beat_data[56]
    OPEN  electrical   slew/func/SS: 114 pins over; worst 0.4837 ns (at most 0.32)
    OPEN  parasitics   2 of 160239 loaded nets have no parasitics (two clock leaf nets)

The unread inputs are the byte offsets of an AXI4-Lite port of whole words,
and are now listed under ``[[allow]]``; the crossings now have entries for
the synchronizers, both resets and the load FIFO's words. Neither has been
judged by a whole run since. The worst setup path in sign-off is the C0 to
C1 row merge (design review item M2), which the flow's own report had not
shown first. The gate-level failure of ``both_resets`` on the top's final
netlist is new, is seen from every start, and has no diagnosis yet; the same
run passes on RTL and on the synthesized netlist. It stays in as a listed
miss.
