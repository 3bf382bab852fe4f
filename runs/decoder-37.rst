Final grid, stream timing and slice budgets (decoder-37 to decoder-39, slice-43)
================================================================================

These runs close the three items left open by decoder-35: the top's static
drop, the stream budgets against the forwarded clocks, and the slice's port
budgets by interface. All of them were built from synthesis with the flow of
this record's commit; only the state named in each row differs.

Static drop at the top
----------------------

Sign-off had counted each slice at its own run's power, 287.8 mW, in which
the memories' Liberty power (226 mW) sits beside the specification's SRAM
power for this analysis (32.8 mW). The top now gives each slice under
``[power] macro_mw.qldpc_slice`` its cells' power from the slice's sign-off
power run plus the specification's 32.8 mW: 29.1 + 32.8 = 61.9 mW. The
figure is written by ``flow/checks/slice_power.py`` into
``signoff/decoder.power.toml``.

With that power, sign-off's drop check on decoder-36 (M8 and M9 at 12.5 um,
M7 at 10.8 um) read:

.. code-block:: text

    u_slice1  VDD  M1  312.5690  720.2610  0.619666   (10.3 mV, 1.64%)
    u_slice0  VDD  M1   78.2290  720.2610  0.621925   ( 8.1 mV, 1.29%)
    clkbuf_leaf_120 ...                   0.626589   ( 3.4 mV, spine)

The drop sits at the slices' feed points, where each slice's current enters
at the middle of its 50 M6 pins per rail, all at the slice's middle in x.
The east column was worse because its middle lay 4.8 um from the nearest M7
strap of each rail, against 1.5 to 2.6 um in the west. From decoder-37 the
M7 straps stand in VDD and VSS pairs centred on the slices' middles in both
columns, at a pitch of 10.652 um (22 pairs between the columns), so each
feed point lies 0.544 um from an M7 strap of its rail.

Stream budgets against the forwarded clocks
-------------------------------------------

The streams are now timed from ``synd_clk`` and ``corr_clk`` at the pins.
decoder-37 showed what that costs: the forwarded clock leaves a leaf of the
tree through its own buffer and the port's buffer and reaches the pin about
75 ps after the registers on that leaf, so every stream input lost that much.

.. code-block:: text

    synd_valid (input port clocked by synd_clk)
      clock network delay (propagated)   739.2
      input external delay               370.0   1109.2
    u_spine.u_syndrome.synd_ready$_DFF_P_/D      1401.4
      clock network delay (propagated)   597.2   (early, with 68.0 of CRPR)
    slack                                         -34.2

Feeding the forwarded clocks' buffers from one to four levels higher in the
tree, each placed beside the net's driver, was tried on decoder-37's tree
and gained nothing: the nets up there are far from the pins, and the wire
took back what the levels gave (71.1 ps after the leaf at best, against
78.5). The registers that capture a stream input (143, found by tracing
from the ports) are instead clocked through two extra buffers after the
tree is built. Their inputs had about 90 ps of hold to give and the
correction outputs, which the same registers launch, about 80 ps of setup.

decoder-38 did that with the test modes still timing the streams from the
mean clock arrival. The first func pass of the ECO reached +42.7 ps, but in
shift mode the delayed registers then missed hold on the stream inputs by
82.7 ps, and the hold repair that followed broke func setup by 253.7 ps. The
syndrome source and the tester drive the streams from the forwarded clocks
in every mode, so decoder-39 times them that way in the test modes too.

Slice budgets by interface
--------------------------

slice-43 takes its port budgets by interface from the specification (Slice
port budgets), where ``lmin_`` outputs get 515 ps instead of 444 ps. That
takes 70.6 ps from the slice's side of those paths and gives it to the row
merge at the top, whose paths from the slices missed by up to 27.2 ps on
decoder-37. The slice routed with no violation, and sign-off's timing
checks pass on it with less margin than slice-42's:

=========================  ============  ============
figure                     slice-42      slice-43
=========================  ============  ============
setup, sign-off            +37.3 ps      +9.2 ps
hold, sign-off             +8.0 ps       +8.5 ps
setup, flow after routing  --            +5.0 ps
=========================  ============  ============

Sign-off's drop check on decoder-39, with each slice at 61.9 mW, passes on
every rail:

.. code-block:: text

    ir   4 of 4 items passed
    VDD  u_slice0  78.2020  720.2610  0.623250   6.75 mV (1.07%)
    VSS  u_slice5 312.4880  155.0130  0.006772   6.77 mV (1.07%)

=======  ======================  =======================
rail     decoder-36 (M7 10.8)    decoder-39 (M7 pairs)
=======  ======================  =======================
VDD      10.3 mV (1.64%)         6.8 mV (1.07%)
VSS      --                      6.8 mV (1.07%)
=======  ======================  =======================

Sign-off on decoder-39
----------------------

Sign-off's layout-independent timing checks and the drop check ran on
decoder-39 (``--only``). Slack passed in every mode and corner (setup
+45.0 ps, hold +4.1 ps at FF), and three items failed:

.. code-block:: text

    fail port_skew/func/SS/core_clk: 0.079524 ns (at most 0.037035),
         u_spine.u_syndrome.beat_data[26]$_DFF_P_/CLK at 0.7571, mean 0.6775
    fail slew/func/TT: 74.992 ps (at most 60), u_spine.u_syndrome.beat_data[48]$_DFF_P_/CLK
    fail uncertainty/func: corr_clk hold, synd_clk hold: 0 ns (at least 0.008)

The delayed stream registers are now listed under ``[[timing.offset]]`` in
the sign-off configuration, since they are clocked apart on purpose. Their
clock chain was two BUFx2, which moved them about 80 ps and left 75 ps of
slew at the typical corner, so it is now two BUFx4. The forwarded clocks had
been created after the uncertainty was set on every clock, so they now get
the core clock's 22 ps and 8 ps.

decoder-40 has those changes. Its first func pass of the ECO again reached
+42.2 ps, but the shift pass, which found a hold slack of 9.99 ps against
its margin of 10 ps, padded 2,361 endpoints of the centre merge that met
hold narrowly. Those buffers sit on func paths, which then missed setup by
65.4 ps, and the last func pass could not take them out again. The shift
pass now repairs only real misses (a margin just under 0), and decoder-41
routed clean at +42.2 ps of setup and +10.0 ps of hold.

decoder-40 and decoder-41 were built from inputs that differ before the ECO
only in comments, yet they differed from the clock tree on (-63.4 ps
against -45.0 ps after the tree's repair, +1.3 ps against +31.3 ps after
the detailed route). The closing run, from a clean checkout, repeated
decoder-41's figures exactly at every stage. We have not found the cause of
the difference.

Results
-------

==================================  ==========  ==========  ==========  ==========  ==========
figure (flow, after extraction)     decoder-37  decoder-38  decoder-39  decoder-40  decoder-41
==================================  ==========  ==========  ==========  ==========  ==========
slice                               slice-42    slice-43    slice-43    slice-43    slice-43
streams timed from the pins         func        func        every mode  every mode  every mode
stream registers delayed            no          2 x BUFx2   2 x BUFx2   2 x BUFx4   2 x BUFx4
setup after the ECO                 -34.2 ps    -253.7 ps   +42.6 ps    -65.6 ps    +42.2 ps
hold after the ECO                  +10.1 ps    +10.1 ps    +10.1 ps    +10.1 ps    +10.0 ps
router violations                   0           0           0           0           0
==================================  ==========  ==========  ==========  ==========  ==========

Closing run (slice-43 and decoder-42)
-------------------------------------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 27f92b2. It rebuilt both levels from synthesis (the slice repeated
slice-43 and the top repeated decoder-41 at every stage; the top's build is
named decoder-42 here), and both whole sign-off runs passed:

.. code-block:: text

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS decoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    drc   the deck ran on 736 of the die's 3680 windows; --seed draws others
          60535 markers lie in 11 rules that stock blocks break too, and are not judged

=========================  ==============  ==============
figure (sign-off)          slice-43        decoder-42
=========================  ==============  ==============
setup slack                +9.2 ps         +46.2 ps
hold slack                 +8.5 ps         +8.0 ps
static drop                0.73% (4.6 mV)  1.07% (6.8 mV)
power on the workload      287.7 mW        394.4 mW
clock latency, skew        198.3, 31.1 ps  682.3, 108.8 ps
port skew                  14.6 ps         16.9 ps
clock-pin slew             37.6 ps         41.5 ps
router violations          0               0
synthesized cells          54,621          65,318
=========================  ==============  ==============

The slice's drop counts the memories' Liberty power as well as the
specification's SRAM power, and the top's counts each slice at 61.8 mW.
The equivalence proof of both finished netlists and the four-state reset
check passed in the same run. The run then stopped in the project's own
checks, when the machine's disk filled with the scratch builds of the runs
above. The own checks and the views were run again on the same build once
space was freed (``make own-checks``, ``make views``).
