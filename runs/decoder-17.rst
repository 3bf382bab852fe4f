Merge network regions at the top (decoder-17 to decoder-24)
===========================================================

decoder-16 met setup within 37 ps after placement, but lost 235.8 ps at the
global route on the centre merge. Its worst paths ran from the outer rows'
row merge registers (C2, ``row_record``) to the centre merge (C3,
``g_centre[*].u_lane.result``), because placement had put each row's C2
beside its own row, so that a row pitch of wire and the 3-way merge fell
into one cycle. The plan puts C1 and C4 beside each row and C2 and C3 at the
middle of the spine, so that the row pitch lands on a register.

These runs place the merge network in regions, written by
``flow/scripts/place_decoder.tcl`` before global placement. The cells are
found by their hierarchical names, and the regions are sized from the cells'
area and from the heights of the slices' merge pins.

Regions
-------

The register of a stage is told apart by its name inside
``qldpc_spine_row_lane``, which holds three stages (``upper`` and ``lower``
are C1, ``row_record`` is C2, ``gmin`` is C4). Every other cell of a row lane
is row merge logic, which lies between C1 and C2.

=================  ===========================================  =======================
region             cells                                        size (um)
=================  ===========================================  =======================
``row<r>_west``    C1 of the west slice and its clock gates     4.1 x 223.8, spine edge
``row<r>_east``    C1 of the east slice and its clock gates     4.1 x 223.8, spine edge
``row<r>_middle``  C4, its clock gates and the row merge        7.8 x 223.8, middle
                   logic (north and south rows)
``centre<g>``      C2 of all rows with their clock gates, C3,   47.5 x 28.0, middle
                   and the middle row's C4 and row merge logic
=================  ===========================================  =======================

The C1 and C4 regions are filled to 50%, the centre to 35%. Each lane group
``g`` (lanes 8g to 8g + 7) has its own centre region at the height of its
pins in the middle row, so that the north row's lane k ends at lane k's
height. Lane 0 is at the south end of each row.

Results
-------

Slack in ps after placement with ideal clocks at the slow corner, after the
global route in brackets. Overflow and edges short of tracks are the global
router's last figures at an adjustment of 0.3. decoder-16 was run again on
the same netlist and slice views with the regions left out, and gave its
figures exactly, so the runs below differ from it only in their regions.

==========  ==================================  ================  ====================  ========  ======  ==========
run         regions                             WNS               TNS                   overflow  short   instances
==========  ==================================  ================  ====================  ========  ======  ==========
decoder-16  none                                -30.3 (-235.8)    -722 (-17,059)        831       269     118,370
decoder-17  C2 and C3 in one centre region,     -94.7 (-367.4)    -7,324 (-293,154)     83,197    470     124,763
            25.5 um wide, row merge logic free
decoder-18  row merge logic beside its row,     -147.8 (-223.8)   -18,398 (-96,298)     86,659    3,073   127,161
            centre across the spine
decoder-19  centre split by lane group, across  -197.1 (-320.1)   -56,836 (-212,892)    190,432   8,818   127,971
            the spine
decoder-20  lane group centres at 50% fill,     -197.2 (-273.4)   -37,645 (-228,976)    23,496    292     124,266
            33 um wide
decoder-21  the same at 35% fill, 47.5 um       -169.4 (-216.4)   -38,395 (-118,235)    6,045     264     124,152
            wide
decoder-22  decoder-21 with the outer rows'     -171.3 (-213.3)   -7,506 (-60,619)      28,402    289     124,557
            C2 and row merge logic free
decoder-23  decoder-21 with regions of the      -169.4 (-216.4)   -38,395 (-118,235)    6,045     264     124,152
            suggested type
decoder-24  decoder-21 at 28% fill, 59.6 um     --                --                    --        --      --
            wide
==========  ==================================  ================  ====================  ========  ======  ==========

Hold after placement stayed between 15.9 and 19.8 ps, and the SLVT share
between 11% and 17% of the cells. decoder-23 gave decoder-21's figures
exactly, so the region type makes no difference to this placer. In
decoder-24 the setup repair after legalization took 21.6% of the cells to
SLVT and stopped the run at the limit of 20%. Every other run ended with
the floorplan check met. The state left in the flow is decoder-21.

Causes
------

The row merge is logic, not wire. In decoder-18 the C1 to C2 path of the
south row's lane 0 spends about 350 ps in eight levels of the 2-way merge
and 290 ps in four buffers along the row pitch::

  244.4 v g_row[2].g_lane[0].u_lane.upper[0]/QN
  635.0 ^ rebuffer25182/Y        (after _139_ to _156_, the row merge)
  923.7 ^ g_row[2].g_lane[0].u_lane.row_record[8]/D
         -147.8   slack (VIOLATED)

So the plan's C1 to C2 step holds the row merge and the row pitch in one
cycle, as decoder-16's C2 to C3 step held the 3-way merge and the pitch.
Moving the logic to either end of the pitch does not help, because the
logic and the wire share the cycle wherever the logic stands. decoder-22
let placement put the outer rows' C2 where timing pulls it, and the worst
path moved back to C2 to C3 (-213.3 after the global route).

Regions keep every other cell out, including the buffers that repair puts on
the long merge wires. In decoder-19 the centre filled the spine between the
middle row's capture strips, and about 14,000 cells of no spine module
(buffers and glue logic) and 1,650 cells of the syndrome buffer were pushed
into the 10 um channels beside the middle row, through which the slice pins
are reached. Vertical overflow there reached 13,450 tracks in a
20 x 40 um bin. A centre sized by its cells (decoder-20 and decoder-21)
leaves room on both sides, and the overflow fell to 6,045 tracks, nearly
all horizontal at the side edges of the centre regions.

The global route's wire estimate adds about 200 ps on any path that crosses
a row pitch, also on C3 to C4, which holds no logic at all. In decoder-19
that path lost 320 ps, with 820 ps in an inverter and four buffers over
one pitch::

  273.2 v g_centre[7].u_lane.result[14]/QN
  467.8 ^ u_spine.u_merge._07992_/Y (INVx1)
  924.5 ^ load_slew43133/Y          (BUFx3, 223 ps)
 1094.6 ^ g_row[2].g_lane[7].u_lane.gmin[14]/D
         -320.1   slack (VIOLATED)

The repair after placement buffers these wires against the platform's
average wire values, while the estimate after the global route takes the
layers and detours of the route. The layers of these nets were not read.

Centre lanes spread over the middle row also stretch the syndrome row read:
in decoder-21 the worst path after the global route runs from
``syndrome_index`` through the buffer's row select to the centre of lane 63
(-216.4).

Open
----

* None of the region runs beats decoder-16 on TNS or overflow. decoder-21
  gains 19 ps of WNS after the global route and has fewer edges short of
  tracks (264 against 269), but seven times the TNS and seven times the
  overflow. The plan's five-cycle loop needs the row merge out of the C1 to
  C2 cycle (a change to the RTL) before the regions can pay off.
* Setup is not repaired after the global route, so the wire estimate of the
  repair step and of the global route disagree by about 200 ps on a row
  pitch.
* The syndrome buffer, the merge control and the stream port registers are
  in no region. Their paths (``synd_ready`` at -169.4, ``fetch_slice`` at
  -153.1 after placement in decoder-21) are longer than in decoder-16,
  because the regions take the middle of the spine from them.
* Nothing was run past the global route.

Decision
--------

The regions are not kept: the top's flow places the merge network freely
again, as in decoder-16, which is within 37 ps of the period after
placement. The region script of these runs is not part of the flow, so
decoder-17 to decoder-24 cannot be rebuilt from the repository; their
figures stand as the record of the attempt. The next step is in the RTL: a
row pitch and a merge stage must not share a cycle, and the five-cycle loop
leaves no stage for a bare wire hop in each direction with both merges, so
the loop's stage list has to be revisited with the wire delays measured
here (about 200 ps a row pitch after the global route).
