Route stage count, the closing run and the release runs (slice-52 to decoder-66)
================================================================================

CI of commit 0e5e625 failed at the top's route stage, after 7,512 s:

.. code-block:: text

    route: 50 violations left by the router
    Error: route_report.tcl, 148 route: 50 violations left, final.def not written
    ci: final-decoder failed
    ci: 10 passed, 3 failed

The route stage counted the router's report, which the detailed route
writes at its end. The clock ECO, the slew ECO and the four passes of the
timing ECO come after it and route again, and they had cleared those
violations. CI's routed DEF was the same file as decoder-64's (sha256
4cc6e0c4...). The router's check on CI's databases, run by hand, read:

=================================================  ==========
database                                           violations
=================================================  ==========
as first routed (``5_2_route_before_eco.odb``)     49
finished, after the ECOs and the fill              0
=================================================  ==========

The 50 of the router's report are 17 shorts, 22 end-of-line keep-outs, 9
end-of-line spacings, one corner spacing and one metal spacing. decoder-64
did not show them, because its stage's report had been written again on
the finished database after a second route of the same build was stopped
(``slice-50.rst``).

Each level's route stage now checks the finished database, fill included,
and fails on what that check finds (``tools/route_check.tcl``, commits
439f544 and de79d83). The router's own count is still printed:

.. code-block:: text

    route: 50 violations at the end of the detailed route
    route: 0 violations left in the finished route

In that CI run nothing was written for 46 minutes between the end of the
top's global route stage (21:55) and the start of its detailed route
(22:41), and the detailed route itself took 13.7 minutes. The trial below
had no such pause. Its cause was not found.

CI trial
--------

``.ci/run`` ran on a clean clone of commit de79d83 with an empty ``HOME``,
beside the closing run below, and passed in 102 minutes (6,123 s):

.. code-block:: text

    ci: 13 passed, 0 failed

The benches with mutants and coverage took 18 minutes, the slice from
synthesis to its views 9, and the top from synthesis to placement 4. The
top's route stage took 55 minutes: 13 in the detailed route, 20 in the
clock ECO and 22 in the timing ECO's passes, nearly all of it the router's
repair after the edits.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit de79d83 in an empty build folder, without a stop or a step by hand,
with 8 threads for every layout step. It rebuilt both levels to the same
layouts as before: slice-52 has the final DEF of slice-51 (sha256
04ba0155...), and decoder-65 the routed DEF of decoder-64 and of the CI
trial (sha256 4cc6e0c4...).

Both sign-off runs passed, and their figures are those of slice-51 and
decoder-64 to the last digit, so ``runs/signoff.csv`` and
``signoff/decoder.power.toml`` came out unchanged:

.. code-block:: text

    PASS  clocks       15 of 15 items passed, 2398 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

    PASS  slack        54 of 54 items passed, 1393 s
    PASS  clocks       24 of 24 items passed, 2570 s
    PASS  ir           4 of 4 items passed, 3121 s
    PASS  routing      5 of 5 items passed, 6095 s
    PASS  drc          3 of 3 items passed, 6357 s
    SIGNOFF PASS decoder: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record

==================================  ==============  ==============
figure                              slice-52        decoder-65
==================================  ==============  ==============
setup, worst over modes (ps)        +23.7           +42.9
hold, worst over modes (ps)         +8.3            +6.7
port skew, worst corner (ps)        30.7            21.1
clock slew, typical corner (ps)     43.7            43.2
static drop (%)                     0.73            1.08
cells after synthesis               55,021          65,318
==================================  ==============  ==============

The equivalence proof of both finished netlists and the four-state reset
check passed, and so did all seven own checks, with decoder-64's figures:

.. code-block:: text

    setup slack, func slow                        17.1 ps      >= 0  PASS
    insertion delay, func slow                   615.3 ps    <= 640  PASS
    hold slack, capture fast                      10.1 ps      >= 0  PASS
    lengths 1142 to 5579, 134956 flops on chains
    total u_slice0 VSS: 3.49 + 1.10 = 4.59 mV (0.73%), limit 3% (18.90 mV): PASS
    own checks: 7 passed, 0 failed

``make views`` wrote the hand-off views, and the run ended with:

.. code-block:: text

    signoff: 9 passed, 0 failed
    real	263m25.323s

It took 263 minutes: the slice 8 from synthesis to GDS and its views, its
sign-off 40 (with the CI trial beside it), the top 63 from synthesis to
GDS, its sign-off 106, and the proofs, own checks and views 49.

Release runs
------------

``signoff run signoff/slice.toml --release`` ran on slice-52's build at
commit de79d83, in an output folder of its own, once the slice's sign-off
had ended:

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/decoder.toml --release`` started on decoder-65's
build once the top's sign-off had ended, beside the rest of ``make
signoff``. The machine was restarted before it ended, and the build folder
was lost with it.

Both levels were then built again from commit af5e270, whose layout inputs
are those of de79d83, with ``make final-slice`` and ``make final-decoder``
in an empty build folder and 8 threads, in 56 minutes. slice-53 has the
final DEF of slice-52 (sha256 04ba0155...), and decoder-66 the routed DEF
of decoder-65 (sha256 4cc6e0c4...). The top's release run on them failed
one check:

.. code-block:: text

    FAIL  levels       0 of 1 items passed, 0 s
            fail qldpc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL decoder (not signed off): 29 passed; failed: levels; not
        applicable: frozen, antenna, rebuilt, faults

The check takes the slice's own run from the build folder, and only the
layouts had been built there, while ``make signoff`` runs the slice's
sign-off ahead of the top's. ``signoff run signoff/slice.toml --release``
then ran in the slice's own output folder (30 minutes), and the top's
release run again after it:

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults

.. code-block:: text

    PASS  routing      5 of 5 items passed, 4598 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

The top's release run took 77 minutes, and its figures equal the closing
run's. Release 1.1 is declared on these runs.
