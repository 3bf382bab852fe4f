A stale netlist in the slice runs (slice-10)
============================================

A run in a new build folder placed 54,839 instances from the netlist, where
slice-9 had placed 54,707 from the same file. The flow's Makefile copies the
synthesized netlist and SDC in as the results of the synthesis step and
tells make not to rebuild those two files (-o), so that synthesis is not
run again. That also kept make from rebuilding the synthesized database
after them when the netlist changed. From slice-2 to slice-9 the slice was
therefore placed from the netlist of slice-2, while ``floorplan.py`` sized
the outline from the newer netlists of slice-4 and slice-8 (10,411 and
10,447 um2 against the 10,429 um2 that slice-2's netlist needs, so the
outline moved by less than 0.2 um). The decoder rebuilt its database at
every run in which the slice's views had changed, so it took each new
decoder netlist, but decoder-6 to decoder-10 share one.

The Makefile now removes the synthesized database before each run. slice-10
repeats the fresh run exactly (same instances, slack and overflow), so the
runs are repeatable across folders too.

The comparisons in ``slice-3.rst``, ``slice-5.rst`` and ``slice-9.rst`` were
all made on slice-2's netlist and stand. The current netlist is slower at
placement, its worst paths being ripple chains of full adders in
``u_message`` (Q = P - R, seven FAx1 carries, 735 ps of 688 ps allowed):

=========  =================  ================  ========  ==========
run        netlist            WNS (ps)          TNS (ps)  instances
=========  =================  ================  ========  ==========
slice-9    that of slice-2    -25.1 (-246.1)    -92       70,689
slice-10   current            -47.6 (-131.4)    -1,143    71,024
=========  =================  ================  ========  ==========
