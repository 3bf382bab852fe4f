Top routed clean, an ECO on the routed database, and sign-off (decoder-30 to decoder-36)
========================================================================================

decoder-29 ended its detailed route with 4,021 violations and signed off at
-171.2 ps of setup, with 178,904 instances after the global route where
synthesis had given 64,889 cells. These runs found where the extra cells came
from, took most of them out, and added a timing ECO after the route.

Where the cells came from
-------------------------

The worst sign-off path of decoder-29 ran from a slice's port register into
the C1 row merge, and most of its delay was hold buffers:

.. code-block:: text

    u_slice3/lmin_data[938] (qldpc_slice)         0.8178
    ... merge logic ...
    hold143943/Y .. hold143946/Y (4 buffers)      0.1584
    hold35809/Y .. hold35811/Y (3 buffers)        0.1040
    row_record[5]$_DFF_P_/D                       1.5732    slack -0.1712

At the fast corner the same C1 registers then met hold by 28 ps at the least
and 64 ps in the median, so the buffers were far more than the layout
needed. The flow's logs showed two sources:

* The global route's repair of slew and load put in 37,264 buffers, on
  31,043 nets "into or over blocks that need sharper edges" (RSZ-9972). That
  is the layout tool's own buffering against crosstalk, which no limit of
  the design asks for. It had also put 5,716 in after placement.
* The global route's estimates clocked the top's registers 130 ps late and
  the slice clock pins 70 ps late, against both the tree step and the
  extracted route (register means of 809.8 ps at the global route, 680.5
  after the tree and 682.3 after routing). Its hold repair then padded about
  60 ps of misses between the slices and the spine that were not there after
  routing, 20,189 hold buffers in all.

The crosstalk buffering is now off for the top (``tools/``), and the hold
repair after the global route pads only ends that miss by more than 40 ps.
The tree step keeps its margin of 10 ps.

Timing ECO
----------

decoder-30 routed with no violation. Its flow report after extraction read
setup +20.7 ps and hold -14.4 ps, and sign-off's timing checks on it read:

.. code-block:: text

    setup: met in every mode and corner, worst +36.0 ps
    hold/func/FF:  -14.2 ps, gmin[17] -> gmin[11]/SI (scan path), 20 endpoints
    hold/shift/SS: -36.6 ps, synd_data[35] -> beat_data[35], 41 endpoints
    slew/func/SS:  1 pin, clone_1_u_clocking_u_core_clock_mux_u_mux/A2 326 ps

The shift and capture misses come from the stream inputs' budgets, which in
the test modes count from the mean arrival of test_clk, while the flow is
timed in func mode only. A timing ECO now runs on the routed database before
the fill: the layout tool's repair on extracted wires in func mode, a hold
pass on the shift mode's constraints, and func mode again. The setup repair
had copied the core clock mux, whose copy broke the slew limit, so the mux
is now kept from repairs.

decoder-31 took the load path's word register in a first form, which let a
memory write leave the FIFO while mem_hold was high. The committed form takes
a memory write from the FIFO only while mem_hold is low. decoder-32 has that
RTL and the full ECO.

=================  ==============  ==============  ==============
figure             decoder-29      decoder-30      decoder-32
=================  ==============  ==============  ==============
instances, GRT     178,904         120,947         121,497
router violations  4,021           0               0
setup, flow        -187.0          +20.7           +3.4 (ECO)
hold, flow         +0.9            -14.4           +10.0 (ECO)
=================  ==============  ==============  ==============

Flow figures in ps, after extraction, both corners loaded.

Own checks on decoder-32
------------------------

These figures were read before the IR check took the workload's power (see
below), so the drop figures of this section rest on default activity.

Flat timing across both levels, with the slice's SPEF on each instance
(``make -f flow/checks/checks.mk flat-timing CHECK_STAGE=final``):

.. code-block:: text

    setup slack, slow                  4.5 ps     >= 0  PASS
    insertion delay, slow            625.6 ps   <= 640  PASS
    clock skew, slow                  91.6 ps   <= 120  PASS
    hold slack, fast                   8.3 ps     >= 0  PASS
    insertion delay, fast            427.1 ps   <= 640  PASS
    clock skew, fast                  77.1 ps   <= 120  PASS

Total static drop, the slice's own added to the top's at the slice pins
(``total-ir``): worst 12.04 mV (1.91%) on VDD at u_slice2 and u_slice4,
against 3%. The project's proof of the top's finished netlist against its
RTL passed, with the slices' scan_in pins tied low as the RTL ties them.

Sign-off of decoder-33
----------------------

decoder-33 is decoder-32 with 10 ps of setup margin in the ECO. Its flow
report read +11.6 ps setup and +10.1 ps hold after the ECO. The slice was
signed off first on the same build (``SIGNOFF PASS slice``, 28 checks), and
then the whole sign-off of the top ran for 76 minutes. Every check passed
but ir and record:

.. code-block:: text

    slack     setup/func/SS    +7.3 ps  synd_last to synd_ready$_DFF_P_/D
              hold/func/FF     +8.3 ps  merge centre north[6] to result[15]
    clocks    port_skew/func/SS/core_clk 23.8 ps (at most 37.0)
    electrical 0 pins over; worst slew 252 ps (at most 320)
    routing   0 violations, 0 opens of 106,732 signal nets, 0 shorts
    drc       ran 258 rules on 736 of the die's 3,680 windows; 457,177
              markers in 13 rules that stock blocks break too, not judged
    lvs       0 shorts, 0 of 106,736 nets open (ASAP7 has no LVS deck)
    gatesim   11 tests on the synthesized and the final netlist, all pass
    coverage  lines 99.6%, branches 99.2%; mutants 27 of 30, control 19 of 20
    power     1,750 mW on the workload at SS
    ir        drop/VDD 10.855 % (at most 2), 68.4 mV at u_slice1
              drop/VSS 10.398 % (at most 2), 65.5 mV at u_slice1

The other failures of that run were pending rows under which nothing failed
any more (gatesim, equiv, rtl, structure, crossings, routing, drc, lvs,
parasitics, slack, clocks, electrical, levels), and they were removed.

Static drop
-----------

The drop check at the top counts each slice at 287.8 mW, its own run's
power. Of that, the 32 memories draw 258.8 mW: their Liberty power on the
workload (7.4 mW a regfile, 3.8 mW a RAM, 226.0 mW in all) with the
specification's SRAM power for this analysis (1.0 mW a memory, 1.8 mW for
the 64x256, 32.8 mW in all) added to it. With the specification's SRAM
power a slice draws 61.9 mW, 29.1 mW of it in its cells.

Its current file also shows where each slice's current enters the top's
grid. It comes in at the middle of each of the slice's 50 M6 pin shapes
(x = 78.229 um on the west slices), and the M6 beside that point carries up
to 11.7 mA, so the worst node of each slice is that feed point:

.. code-block:: text

    M6,78.2290,733.7610,M6,79.7680,733.7610,1.169e-02
    M6,79.7680,733.7610,M7,79.7680,733.5000,9.870e-03
    u_slice0,VDD,M1,78.2290,720.2610,0.569846

The project's own check (``total-ir``) now gives every cell its power from
sign-off's power run and every memory the specification's figure. On
decoder-33 it read 0.54% in the slice, 0.63% at the slices' pins and 1.17%
in all, against 3%. The same inputs in the solver that sign-off runs read
13.2 to 14.3 mV (2.1 to 2.3%) at the slices' pins, since it feeds each
slice at those 50 points. The sign-off item stays open with a 'tool:'
reason.

A denser M8 and M9 mesh, at half the 25 um pitch, shortens the M7 and M8
segments next to the feed points. decoder-36 is decoder-35 with that mesh.
It routed with no violation, and the ECO stopped at +1.3 ps of setup, since
the placement moved with the mesh's vias (-127.4 ps at the global route
against -189.6). The solver that sign-off runs, with each slice at the
specification's 61.9 mW and the top's own cells left out, read at the
slices' pins:

=======  =====================  =====================
rail     decoder-35 (25 um)     decoder-36 (12.5 um)
=======  =====================  =====================
VDD      14.3 mV (2.28%)        10.2 mV (1.62%)
VSS      13.8 mV (2.19%)         9.4 mV (1.50%)
=======  =====================  =====================

decoder-36 was not signed off, so decoder-35 stays the current state. A
first start of decoder-36 was stopped during placement and gave no figures.

Flat port timing (decoder-33 to decoder-35)
-------------------------------------------

Flat timing on decoder-33 failed on one endpoint:

.. code-block:: text

    u_spine.u_syndrome.synd_ready$_DFF_P_/CLK   708.8
    ... 5 inverters over 430 um ...
    synd_ready (out)                           1015.1
    output external delay                      -370.0   required 990.4
    slack                                       -24.7

The port budgets count from the mean clock arrival at the registers. Timed
flat, that mean takes in the slices' registers, which the tree clocks
earlier than the top's, so the reference lies about 35 ps earlier than at
the top alone, where the same path met by 17.8 ps.

decoder-34 put the synd_ready register in a region beside its pin. The
path from the pin got short, but the register's D input comes from
synd_valid through the buffer's fill logic in the middle row and back, and
it missed by 88.8 ps after the ECO. The region was taken out again.

decoder-35 keeps the placement of decoder-33 and gives the ECO 40 ps of
setup margin, which covers the difference. The ECO reached +14.8 ps at the
top, and flat timing passed:

=======================  ==========  ==========
figure                   decoder-33  decoder-35
=======================  ==========  ==========
setup, flow after ECO    +11.6       +14.8
hold, flow after ECO     +10.1       +10.1
flat setup, slow         -24.7       +13.6
flat hold, fast          +8.3        +8.3
insertion, slow          625.5       625.7
skew, slow               91.5        91.3
=======================  ==========  ==========

Own checks on decoder-35
------------------------

``make own-checks`` ran on slice-42 and decoder-35 (the total drop after
sign-off's power run of decoder-35, whose instance power it reads):

.. code-block:: text

    flat timing          setup +13.6 ps, hold +8.3 ps, insertion 625.7 ps
                         (slow) and 427.2 ps (fast), skew 91.3 and 77.0 ps
    scan shift           slice 16 of 16 chains; top 25 of 25 chains,
                         134,914 flops, 1,142 to 5,575 a chain
    SLVT share           slice 6.15%, top 10.30%, both levels 6.88%
    partition use        62.2%
    total static drop    VDD 3.40 + 3.94 = 7.34 mV (1.17%), VSS 1.13%

The project's proof of each finished netlist against the RTL (``make
equiv-final``) passed at both levels.

Sign-off of decoder-35
----------------------

The whole sign-off of decoder-35 ran with ``--record`` for 70 minutes and
ended ``SIGNOFF OPEN decoder (not signed off): 28 passed; open: ir``. Its
figures are in ``runs/signoff.csv``:

.. code-block:: text

    slack     setup/func/SS        +7.0 ps  synd_valid to synd_ready$_DFF_P_/D
              output_setup/func/SS +59.6 ps synd_ready$_DFF_P_/QN to synd_ready
              hold, worst of all   +8.3 ps
    clocks    port skew 23.8 ps, top registers' skew 67.8 ps
    routing   0 violations; drc 0 judged markers (457,709 in stock rules)
    lvs       pass; gatesim, equiv, rtl, crossings pass
    coverage  lines 99.6%, branches 99.2%; mutants 90% (27 of 30)
    ir        drop/VDD 10.855 % at u_slice1, open with its 'tool:' row

Two earlier whole runs of decoder-35 did not count. In the first, size,
equiv and gatesim found no synthesized netlist, because a make of the
equivalence target in the same build folder was writing it again at the
run's start. The second was stopped by the kernel's out-of-memory killer
during routing, while two drop analyses of the side experiment ran beside
it.
