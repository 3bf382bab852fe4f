The variable store as the height (slice-5)
==========================================

The specification lets the variable store (9 x 28 = 252 um) set the slice
height at about 260 um. slice-4 had 270 um, set by the check banks with both
priors stacked over them (201.6 + 46.8 + 21.6 um). For slice-5 the high
prior moved over the posterior column (224 + 21.6 um) and the schedule
beside the low prior at the north end of slab 3, which gave a core of
130.3 x 252.2 um at the same 62%.

Routing got much worse. All horizontal traffic between slabs crosses the
memory columns on M6, the only horizontal layer over the regfiles, and the
shorter, wider slice has fewer M6 tracks and longer crossings::

  M6              510016        264229           51.81%             4 /  0 / 22342
  Total          3038728       1340738           44.12%            13 /  4 / 23303

=========  ================  ================  ==================  ==========
run        outline (um)      WNS (ps)          TNS (ps)            overflow
=========  ================  ================  ==================  ==========
slice-4    121.8 x 270.0     -22.8 (-58.4)     -64 (-1,133)        9,946
slice-5    130.3 x 252.2     -74.5 (-363.4)    -1,165 (-30,622)    23,303
=========  ================  ================  ==================  ==========

The 270 um outline was restored. Rebuilding it moved the control pins below
lane 0 slightly, and slice-6 and slice-7 came out at -33.4 and -9.7 ps on
the same netlist. Runs repeat exactly on the same inputs (slice-7 twice),
but a shift of a few pins moves placement slack by some 25 ps and the
global-route figure by 100 ps or more, so single runs are only a rough
guide at this stage.
