Scan pins at their chains (slice-3)
===================================

With the project's SDC (slice-2) the worst paths ran from chain ends to
``scan_out``. Every output has 60% of the period as external delay in func
mode, and the chains, cut from one serpentine over the whole slice, ended
anywhere, while all scan pins sat in the control band below lane 0::

  Startpoint: u_prior_0.read_data[33]$_DFF_P_
  Endpoint: scan_out[11] (output port clocked by core_clk)
   493.6  149.9  428.6 ^ scan_out[11] (out)
                -154.4   slack (VIOLATED)

``floorplan.py`` now puts ``scan_in[i]`` and ``scan_out[i]`` on M4 at the
height of the i-th of 16 stripes, on free tracks among the lane pins. The
stitch cuts the flops by height into the same stripes and runs each chain
west along the upper half of its stripe and back east along the lower half,
so both ends lie near the pin edge.

=========  ================  ===============  ======================
run        WNS (ps)          TNS (ps)         worst path
=========  ================  ===============  ======================
slice-2    -154.4            -729             chain end to scan_out
slice-3    -55.0             -173             datapath
=========  ================  ===============  ======================

The figures after a global route moved the other way (-144.9 to -277.5),
but those paths are full-adder sum outputs in ``u_message`` driving long
wires without repair, and they vary a lot from run to run (slice-6 and
slice-7 below). They are not scan paths.
