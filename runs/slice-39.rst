Memory grid in the floorplan generator (slice-39, slice-40)
===========================================================

The floorplan of slice-37, which routed with no violation but existed only
as hand-edited files in a build folder, is now written by ``floorplan.py``.
``make -C flow place-slice route-slice`` on it places, builds the tree and
routes with no violation left (slice-40).

What the generator does
-----------------------

The grid is read from the platform at run time, not typed in. The M3, M4
and M5 tracks come from the platform's track script, which the flow uses
too, and their pitches are checked against the technology LEF. Its M4
offset (0.003 um) is not the one the tracks are made with (0.012 um), so
the script is the source. The generator also fails if the pin tracks it
writes for the slice differ from the platform's. The memory LEFs give the
phase of the signal pins within an M4 pitch (0.012 um for all five
masters) and show that every pin sits on the west edge, which faces east once
mirrored.

=========================  ==============================================
rule                       value on this slice
=========================  ==============================================
memory origin in y         M4 track offset less the pin phase, modulo
                           the pitch (multiples of 0.048 um)
pin edge in x              check bank 0's edge (9.44 um) modulo the common
                           pitch of M3 and M5 (0.144 um), nearest point
stack pitch                the height if it is a whole number of M4
                           pitches (33.6 um), else the next grid point at
                           least 0.08 um above (28.08 um)
high prior                 at least 0.08 um above the low one (0.096 um)
core height                the drawn stacks (270 um) or the stacks on the
                           grid (270.12 um), whichever is taller, in rows
                           (270.27 um)
width, variable store      from the drawn height, as before
regions                    6.24 um beside the pin edge of the posteriors
                           and of each check bank
=========================  ==============================================

Soft blockages and regions now follow the memories' final positions.
The slice's pins follow the posterior stack as placed, so a lane is now
3.509 um high rather than 3.5 um, and ``lane k pins at lane k's height``
is judged against the same figures. Every item of the floorplan check
passed unchanged, so the taller outline needed no change to it.

First version and the fix
-------------------------

slice-39 derived the width and the variable store's place from the
taller core. The core came out 0.108 um narrower (121.986 um) and the
variable store 0.192 um lower (9.888 um) than on slice-37. It routed clean,
but the global route stage ended at -57.7 ps on a single path into
``u_forward_fine.data_out[395]``, through a pair of ``INVx1`` with 190 ps
of slew. Its column readout also showed a false 600% for a band of 0.11 um
under the variable store, which began just below a band edge::

  u_variable    88.5 to  96.8   2145  3429   63%        10 to 10    600%

slice-40 takes the width and the variable store's start from the drawn
height (270 um), so that the extra row only serves the grid. Every memory
then stands exactly where slice-37 had it. The same floorplan placed and
routed twice gave the same figures to the last digit.

Results
-------

==========================  ================  ================  ===============
figure                      slice-37          slice-39          slice-40
==========================  ================  ================  ===============
core (um)                   122.094 x 270.27  121.986 x 270.27  122.094 x 270.27
after placement (ps)        +30.0             +26.0             +23.8
tree, setup / hold (ps)     +24.1 / +9.9      +16.2 / +10.0     +25.4 / +8.6
global route, setup (ps)    +10.6             -57.7             +7.2
first route overflow        3,868             4,123             3,657
hold buffers of the tree    8,049             8,767             8,478
router violations           0                 0                 0
extracted, setup / hold     --                +28.4 / +8.9      +27.5 / +8.7
worst M6 band, posteriors   84%               83%               83%
==========================  ================  ================  ===============

The router closed slice-40 in ten rounds (6,923 violations after the
first, 52 after the sixth, none from the eighth on). The whole run took
2 minutes 36 seconds on 8 threads.
The routed slice is shown in ``pictures/slice-40.png``.

Timing after the route
----------------------

``route_report.tcl`` extracts the routed slice but never hands the result
to the timer, which gets parasitics only through ``write_spef`` and
``read_spef``. Its figures after the route are therefore those of a slice
without wires. On slice-40 it printed::

  route: 19043 registers clocked at 131.8 to 163.5 ps, mean 143.3, spread 31.7
  worst slack max 67.8
  worst slack min -27.4

With the extraction passed on, the same readout gives::

  route: 19043 registers clocked at 201.3 to 235.1 ps, mean 217.8, spread 33.7
  route: 32 memories clocked at 212.5 to 240.0 ps, mean 228.3, spread 27.6
  worst slack max 27.5
  worst slack min 8.7

with no slew, capacitance or fanout violation, so the routed slice meets
setup and hold. The faster tree and the failing hold that ``slice-31.rst``
reports after extraction for slice-37 (mean arrival 149 ps, hold
-27.4 ps) come from the same gap in the readout. On slice-40 no hold repair
after routing is needed.

Still open
----------

* ``route_report.tcl`` must pass the extraction to the timer before its
  route figures can be used. The figures above came from a copy of it with
  that change, run in the build folder.
* Routing without the check-bank regions was not tried.
* The global route's estimate stays the least stable figure. A core
  0.108 um narrower and a variable store 0.192 um lower took it from
  +7.2 to -57.7 ps, on one path.
* M6 over the posteriors still runs at 69% of its free tracks, 83% in the
  worst 10 um band, against the plan's 60%.
* The phase of the pin edges is check bank 0's, which routed clean. Why
  other phases fail was not worked out beyond the via landing of
  slice-31.
* The slice outline grew by 0.27 um in height (die 124.254 x 272.43 um), so
  the decoder's floorplan changes with the next slice views. Neither
  sign-off nor the equivalence check was run on the routed slice.
