Flat timing by mode, with the streams and the slice boundary
============================================================

Flat timing now runs every mode (func, shift and capture) at the slow and
fast corners, times the syndrome and correction streams against their
forwarded clocks, and measures each slice interface at the slice's pins next
to the slice's budget. It read the last build, slice-42 and decoder-35: the
final netlist and SPEF of each level from the layout's results, the PLL's
Liberty views, and the top's SDC of the working tree, in which the streams
count from ``synd_clk`` and ``corr_clk`` at the block's pins instead of from
the core clock's mean arrival. decoder-35 was routed and repaired with the
older streams, so only the stream paths differ from its own figures.

The build folder was a copy whose slice and decoder layouts link to the last
build, so that the check wrote its own folders apart from it::

    make -f flow/checks/checks.mk flat-timing CHECK_STAGE=final BUILD_DIR=... FLAT_THREADS=4

Each of the six sessions took about 25 s and 2.8 GB with 4 threads, and the
whole run 3 minutes. The check passed.

Results
-------

=============================  ===================  ===================
figure                         decoder-35, before   now
=============================  ===================  ===================
setup, func slow               +13.6                +1.9 (``corr_ready``)
hold, func fast                +8.3                 +8.3
setup and hold, shift          not run              +7,217.9 and +8.3
setup and hold, capture        not run              +7,217.9 and +8.3
insertion, slow and fast       625.7 and 427.2      625.7 and 427.2
skew, slow and fast            91.3 and 77.0        91.3 and 77.0
syndrome stream, setup slow    +13.6 on core_clk    in +2.2, out +119.7
correction stream, setup slow  not reported         in +1.9, out +203.4
stream hold, fast              not reported         at least +33.3
=============================  ===================  ===================

Figures are in ps. In the test modes the worst setup path is the AXI chain's
last flop to ``scan_out[24]``, and the worst hold path is the func one, since
hold does not depend on the period. Insertion is judged in func mode only,
where it counts from ``u_pll/clk_out``.

Both stream inputs keep only 2 ps. ``corr_clk`` reaches its pin 790 ps
after the PLL pin at the slow corner, late in the tree, and the input budget
counts from there, so ``corr_ready`` reaches the readout's registers through
eight inverters and three gates with 1.8 ps left:

.. code-block:: text

    0.0    0.0   clock corr_clk (rise edge)
    790.4  790.4   clock network delay (propagated)
    330.0 1120.4 ^ input external delay
     11.4 1131.8 ^ corr_ready (in)
    ...
     20.3 1362.7 v remap52285/Y (AO21x1_ASAP7_75t_SL)
    606.0 1346.7   clock network delay (propagated)
     52.7 1377.4   clock reconvergence pessimism
    -12.8 1364.6   library setup time
                1.8   slack (MET)

The slice boundary, from the check's summary (budgets from the slice's SDC
of the working tree):

.. code-block:: text

    interface  dir     mode corner     budget  outside    setup     hold  widest pin
    lmin       input   func slow          260    226.4    288.0    215.8  u_slice0/lmin_ready
    lmin       output  func slow          515    484.6     17.9     71.8  u_slice2/lmin_data[217]
    gmin       input   func slow       444.42    412.0     98.1    208.8  u_slice0/gmin_data[821]
    sts        output  func slow       444.42    419.2     87.7     79.9  u_slice1/sts_iter_done
    scan       input   func slow       444.42    430.6     91.1    191.1  u_slice3/scan_in[11]
    lmin       output  func fast          515    279.0    326.1     28.9  u_slice0/lmin_tag[0]

Every interface fits its budget. The ``lmin_`` outputs take 484.6 ps, above
the 444.42 ps that slice-42 was closed to, which is why their budget is
515 ps. The slice's own figures under the new budgets, on its finished
database with sign-off's parasitics, are +23.5 ps of setup at the slow corner
on ``lmin_data[496]`` with the timer that sign-off runs, and -1.5 ps with the
layout tool's timer. Every other interface reads the same as at 60% or
better, and the test modes read exactly as before.

Faults
------

Each fault runs func mode at the slow corner and must fail on its own figure.
All three did:

.. code-block:: text

    FLAT_FAULT=spef    unannotated drivers, func slow         6         0  FAIL
    FLAT_FAULT=limit   clock skew, func slow            91.3 ps      <= 5  FAIL
    FLAT_FAULT=stream  synd_clk input setup, func slow -327.8 ps      >= 0  FAIL

The stream fault gives the syndromes 700 ps instead of 370 in a copy of the
top's SDC. A slice SDC without its budget table fails every budget row
(``none``), and a session that lost its stream lines fails them as
``missing``.

Not checked
-----------

The typical corner was not run. The figure at the boundary takes the mean
clock of all a slice's registers where the slice's SDC takes its register
nearest the mean, and leaves out the reconvergence credit between the
launching register and that reference, about 7 ps on the slice's outputs.
Paths through the memories rest on their typical-only views. decoder-35 was
not repaired against the forwarded clocks, and slice-42 was not closed again
under its new budgets. The slice's SDC was read by the layout tool and by
the timer that sign-off runs, in every mode, but not by synthesis.

Closing build (decoder-42)
--------------------------

``make own-checks`` on the closing build read, at the slow corner in func
mode (every other mode and the fast corner in the check's summary):

.. code-block:: text

    setup slack, func slow                         5.0 ps      >= 0  PASS
    hold slack, func fast                          5.5 ps      >= 0  PASS
    insertion delay, func slow                   683.5 ps    <= 640  FAIL
    clock skew, func slow                        157.9 ps    <= 120  FAIL
    synd_clk input setup, func slow               62.1 ps      >= 0  PASS
    corr_clk output setup, func slow              46.0 ps      >= 0  PASS
    lmin input budget, func slow                 274.5 ps    <= 260  FAIL
    hd input budget, func slow                   430.7 ps    <= 360  FAIL

Every path meets setup and hold in every mode and corner. The insertion and
skew figures take in the 143 stream capture registers, which are clocked
about 80 ps after the rest of the core on purpose, and they miss the
specification's 640 ps and 120 ps at the slow corner (456.1 ps and 113.3 ps
at the fast one). Two of the slice's budgets, derived from decoder-35, are
exceeded at the boundary by the closing layout, with +233.1 ps and +107.5 ps
of setup left on those paths. All three stand in the pending list.

Closing build (decoder-50)
--------------------------

``make own-checks`` on the closing build of commit 20f40aa read, at the
slow corner in func mode:

.. code-block:: text

    setup slack, func slow                        27.8 ps      >= 0  PASS
    hold slack, func slow                         21.3 ps      >= 0  PASS
    insertion delay, func slow                   656.2 ps    <= 640  FAIL
    clock skew, func slow                         97.8 ps    <= 120  PASS
    synd_clk input setup, func slow               51.2 ps      >= 0  PASS
    corr_clk input setup, func slow              103.0 ps      >= 0  PASS
    lmin output budget, func slow                476.7 ps    <= 515  PASS
    hd output budget, func slow                  454.7 ps <= 444.42  FAIL
    hold slack, func fast                          4.2 ps      >= 0  PASS

Every path meets setup and hold in every mode and corner, and no register
is clocked apart any more, so skew is back within its limit. Insertion
misses the specification's 640 ps at the slow corner by 16.2 ps (446.3 ps at
the fast corner), and the ``hd_`` outputs take 10.3 ps more than the slice's
budget at the boundary. Both stand in the pending list, and
``runs/decoder-43.rst`` gives the attempts behind them.
