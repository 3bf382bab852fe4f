Port logic in the north strip, tried and dropped (decoder-8)
============================================================

On decoder-6 the worst paths start at the north pins, and most of their
delay is buffering along the spine::

  core_clk -278.9 synd_valid u_spine.u_syndrome.synd_ready$_DFF_P_
  axi_clk  -125.0 s_axi_awaddr[16] u_load_fifo.g_entry[10].entry[3]$_DFF_P_

Three runs put the port logic into an inclusive region in the north strip,
east of the PLL ring:

=========  ==========================================  ==========  ==========  ========
run        fenced                                      WNS (ps)    TNS (ns)    overflow
=========  ==========================================  ==========  ==========  ========
decoder-6  nothing                                     -278.9      -77.3       --
decoder-7  u_axi, u_load_fifo, u_clocking, u_syndrome  -1,465      -142.4      --
decoder-8  u_axi, u_load_fifo, u_clocking              -553.1      -74.7       42,498
decoder-9  an empty region                             -348.1      -126.2      329
=========  ==========================================  ==========  ==========  ========

The syndrome buffer feeds the centre merge in the middle row through logic
(``read_window`` to ``g_centre[*].u_lane``), so moving it north cost 1.2
ns. With the AXI side alone the AXI group barely moved (-125.0 to -135.1),
and vertical overflow on M3, M5 and M7 rose a hundredfold. An empty region
alone moved the result by 70 ps, which again shows how much single runs
scatter here. The fence was taken out, and decoder-10 repeats decoder-6.

The core group's worst paths are design paths that no floorplan of this
shape shortens. The centre merge compares the capture tags of all three
rows in one cycle, across about 560 um of spine::

  Startpoint: u_spine.u_merge.capture_tag[2][1]$_DFFE_PP_
  Endpoint: u_spine.u_merge.syndrome_index[4]$_DFFE_PP_
   536.8 ^ max_length33397/Y (BUFx2_ASAP7_75t_R)
  1000.2 ^ rebuffer29636/Y (BUFx2_ASAP7_75t_SL)
                -553.1   slack (VIOLATED)

and the syndrome and correction stream controls span the spine as well.
These need a register stage in the RTL rather than placement.
