Setup repair at the top after placement (decoder-16)
====================================================

decoder-15 left the top at -203.8 ps after placement, with the worst
paths on the syndrome input stage, the centre merge (C2 to C3, over 200
endpoints at about -100 ps) and the capture acknowledgement. Up to then the
top's flow repaired only slew and load before the clock tree, as the slice's
had until slice-28. The top now takes the slice's two hooks: the platform's
barred cells are set before the floorplan's resizing, and setup is repaired
after legalization, with the SLVT share held under 20% of the cells.

=============  ================  ================  =====  ========  =====
run            WNS (ps)          TNS (ps)          hold   overflow  SLVT
=============  ================  ================  =====  ========  =====
decoder-15     -203.8 (-278.3)   -70,793           17.0   742       --
decoder-16     -30.3 (-235.8)    -722 (-17,059)    18.1   831       12.0%
=============  ================  ================  =====  ========  =====

Slack is after placement with ideal clocks at the slow corner, after the
global route in brackets. The run used the netlist of the current RTL and
the slice's views from the slice-28 floorplan, built in the same run
(``make -C flow place-slice place-decoder``), which gave the slice +29.9 ps
(-3.2 ps after the global route) again.

Placement is now within 37 ps of the period at both levels. The global
route is not: its wire estimate adds about 200 ps on the long spine paths,
and 269 gcell edges are short of tracks, all in the spine beside the middle
row, where the merge network's C2 and C3 logic sits. That congestion, and
the spread of each row's C1 and C4 registers away from their row, are the
next work at the top; nothing after the global route was run.

Worst endpoints after placement and after the global route
(``timing_setup.rpt`` and ``timing_setup_grt.rpt``, slow corner)::

  u_spine.u_readout.corr_valid       -> corr_valid (output port)            -30.3
  u_spine.u_merge.capture_tag[2][3]  -> u_spine.u_merge.syndrome_index[1]   -29.8
  corr_ready (input port)            -> u_spine.u_readout.corr_iterations[0] -27.3
  after the global route:
  g_row[0].g_lane[5].u_lane.row_record[7] -> g_centre[5].u_lane.result[9]  -235.8

The placed misses are the correction port stage and the syndrome index.
After the global route the north row's C2 records (``row_record``) reach the
centre merge (``result``, C3) a row pitch away, as the plan expects, but with
the wire and the merge logic in one cycle; this path is the first to fix.
