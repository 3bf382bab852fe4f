Memory pins and routing (slice-30 to slice-38)
==============================================

``make -C flow route-slice`` runs the global route on the tree of
``cts-slice``, then the detailed route, fill and a readout. On the current
floorplan it stops before any wire is laid. Pin access finds no access
point for 6,158 memory pins (slice-30)::

  [ERROR DRT-0073] No access point for u_schedule.u_macro/wd_in[0] (fakeram7_256x32).

Cause
-----

Every signal pin of the five memory masters is an M4 square whose centre
lies 0.012 + 0.048 k um above the macro's origin, which is where the M4
tracks run when the origin is a multiple of 0.048 um. The floorplan's
memory origins (1.08, 10.08 and 47.08 um, for example) and its regfile
pitch of 28 um are not, so only 3 of the 32 memories have their pins on
tracks.

Two more faults showed once the pins were on tracks. The router reached
the pins of check bank 1 through a V4 via on the pin itself, whose M4
landing came within 9 nm of the macro's own M4 supply rails. Check bank 0,
with the same master and orientation, routed clean: its pin edge
(x = 9.44 um) lies on another phase of the M3 and M5 track grids (0.036 and
0.048 um) than check bank 1's (35.836 um). Regfiles stacked with a gap of
0.032 um, and the two prior RAMs with a gap of 0.048 um, broke the M4
spacing between the macros' edge shapes. Abutting check banks (33.6 um
apart) routed clean, but abutting priors left a wire of the high prior's
bottom pin too close to the low prior.

Trial floorplan
---------------

These runs changed the floorplan in the build folder only (``macros.tcl``,
``floorplan.mk`` and ``regions.tcl`` as ``floorplan.py`` writes them), to
find what the floorplan needs. The repository's floorplan is unchanged.
Since ``place-slice`` writes the floorplan afresh, these runs were placed
by the flow's ``place`` target on the changed files, with the settings
that ``place-slice`` passes, and went on with the Makefile's targets for
the tree and the route.

===========  =============================================================
run          floorplan, from the current one
===========  =============================================================
slice-31     memory origins rounded up to 0.048 um in y, regfile stacks
             28.032 um apart, core one row taller (270.27 um), because the
             stack of check banks and priors fills exactly 270 um and the
             core starts at 1.08 um, half an M4 pitch off the grid
slice-32     slice-31 with the memories' power grid at a halo of 0
slice-33     slice-31 with the delay cells ``HB*xp67`` freed for the hold
             repair after the tree
slice-34     slice-31 with placement regions of 6.24 um beside the pins of
             each check bank for its wrappers (``u_check_0_*``,
             ``u_check_1_*``), as the posteriors have
slice-35     slice-34 with every memory's pin edge (x + width, the memories
             being mirrored) at 9.44 um modulo 0.144 um, as check bank 0
             has: check bank 1 and both priors 0.044 um west, the
             posteriors and the schedule RAM 0.056 um east, the variable
             store 0.012 um east
slice-36     slice-35 with the regfile stacks 28.08 um apart, the posterior
             stack starting at 46.752 um so that it stays in the core, and
             the high prior 0.048 um above the low one
slice-37     slice-36 with the high prior 0.096 um above the low one
slice-38     slice-37 with each memory's clock buffer fed one tree level
             higher
===========  =============================================================

Results
-------

=========  ================  =============  ========  ============  ==========
run        WNS (ps)          hold (ps)      overflow  hold buffers  violations
=========  ================  =============  ========  ============  ==========
slice-30   +27.9             +9.7           --        8,279         no access
slice-31   +26.9 (+12.7)     +9.9 (+9.9)    5,589     8,276         753
slice-32   +27.0 (+10.5)     +8.8 (+9.1)    5,051     8,691         752
slice-33   +9.9 (+8.3)       +9.5 (+10.0)   5,506     5,104         822
slice-34   +17.5 (+30.0)     +9.9 (+10.0)   4,085     8,517         867
slice-35   +26.0 (+16.2)     +10.0 (+9.8)   2,817     8,800         16
slice-36   +22.3 (+35.9)     +10.0 (+8.1)   2,703     8,983         1
slice-37   +24.1 (+10.6)     +9.9 (+10.0)   3,868     8,049         0
slice-38   +32.7 (+0.4)      +9.5 (+10.1)   3,750     6,448         0
=========  ================  =============  ========  ============  ==========

Slack is read after the tree and its repair, and in brackets after the
global route stage and its repair, at the slow corner for setup and the
fast one for hold. Overflow is the first global route's, at an adjustment
of 0.3 on M2 to M6, nearly all on M6 (3,785 of 3,868 on slice-37). No run
had a gcell edge short of real tracks. Hold buffers are those of the tree's
repair. Violations are the detailed router's after its last round (7 to 11
rounds, under a minute on 8 threads).

On slice-31 728 of the 753 violations lay on check bank 1's pin edge, and
on slice-34 852 of 867, so neither the power grid's halo, the delay cells
nor the regions moved them. On slice-35 the 16 left were the gaps between
stacked regfiles and between the priors.

slice-37 is the first routed slice. Its DEF is
``/var/cache/coho-build/sliceroute/snap7/slice/layout/final.def``, outside
the flow's own build folder, because its floorplan is not the
repository's. Run again with the slew repair after the tree's hold repair
(``slice-29.rst``), which found nothing to do on this floorplan, it gave
the same figures at every stage. After extraction the readout gives::

  route: 0 violations left by the router
  route: 19043 registers clocked at 131.7 to 165.3 ps, mean 149.4, spread 33.6
  route: 32 memories clocked at 149.3 to 166.4 ps, mean 159.9, spread 17.1
  route: clock pin slew at most 35.8 ps (u_minimum.lmin_data[957]$_DFF_P_/CLK), 0 pins over 60 ps

Setup is met by 81.9 ps, but hold fails at the fast corner by up to
27.4 ps (TNS -5,577 ps), on 671 memory inputs, 16 register inputs and 3
scan inputs. No slew, capacitance or fanout limit is broken. The
extracted tree is about 100 ps faster than the placement and global-route
estimates (149 against 248 ps of mean register arrival). The memories are
clocked 10 ps after their registers on average and 21 ps after them on the
worst path, while the paths into them carry only the hold buffers that the
estimates asked for. The worst path runs from
``u_message.message[229]`` through one inverter into
``u_check_1_3.u_macro/wdata_in[37]``.

slice-38 clocked the memories one tree level earlier to win that hold
back. It halved the hold TNS (-2,728 ps, worst -30.3 ps) and saved 1,600
hold buffers, but left only 0.4 ps of setup at the global route, so the
buffer stays fed from the net above the leaf.

Still open
----------

* The floorplan changes of slice-37 belong in ``floorplan.py``: memory
  origins on the 0.048 um grid in y, pin edges at 9.44 um modulo 0.144 um
  in x, regfile stacks 28.08 um apart, 0.096 um between the priors, and a
  core one row taller. slice-37, with the regions of slice-34 as well,
  placed at +30.0 ps (slice-28: +29.9 ps). The regions alone gave
  +47.6 ps after placement and less overflow. Routing without them was
  not tried once the pin edges were fixed.
* Hold after routing needs a repair on extracted parasitics and an
  incremental route of the touched nets. The flow has no step for it yet.
* The global route moves the registers' clock arrivals apart (spread of
  23 ps after the tree, 39 ps after the global route on slice-37, 62 ps on
  slice-31). Extraction reads 34 ps. Whether the global route's estimate of
  the tree is too pessimistic is unchecked.
* On the global route's estimate 38 pins break the slew limit of 320 ps,
  up to 669 ps on ``scan_en`` branches into ``u_inverse_fine`` and a few
  hold buffers, after the stage's own repair. Extraction after the
  detailed route finds none.
* M6 over the posterior column still runs at 70% of its free tracks, 84%
  in the worst 10 um band, against the plan's 60%.
* No timing views were written after the tree, and neither sign-off nor
  the equivalence check was run on a routed slice.

Correction
----------

The readout after the route extracted the wires but did not hand them to
the timer, so the routed figures above (+67.8 ps setup, -27.4 ps hold, and a
clock tree 100 ps faster than estimated) are for a slice with no wire
parasitics. The readout now passes ``-for_timing``; on slice-40, the same
floorplan written by ``floorplan.py``, the extracted slice meets setup by
27.5 ps and hold by 8.7 ps (``slice-39.rst``), so no hold repair after
routing was needed there.
