M6 over the memory columns (slice-13 to slice-28)
=================================================

Over a regfile only M5 and M6 are free, so every net between two slabs
crosses the column between them on M6. ``flow/scripts/column_usage.py``
now reads the global route's guides after each slice placement and counts
the M6 wires over the middle of each column, in bands of 10 um, against the
tracks that the supply straps leave free (about 13.4 per um). The result is
``column_usage.txt`` in the layout folder.

Cause
-----

With the columns in data-flow order (posterior, check 0, check 1, variable
store), the datapath sits east of the variable store, beside its pins and
the slice's pins. Both posterior buses (the 512 read bits to S8 and the 512
new posteriors back) therefore crossed both check banks, and check bank 0's
messages crossed check bank 1. On slice-12 that put 2,166 wires over check
bank 1 (79% of its free tracks) and 2,267 over the variable store (66%).

Changes
-------

The check banks now stand at the west end, then the posteriors, then the
variable store. The posterior buses cross no check bank, and only check
bank 0's messages (768 bits both ways) cross check bank 1. The priors stay
above the check banks, mirrored so that their pins face the slab west of
the posteriors. Every memory still faces its pins to the slab beside it,
and the pins of lane k keep the height of posterior lane k.

Left free, global placement still spread the posterior wrappers' output
registers and the write register west of the posterior column, so that
their data crossed it twice. A placement region beside the posterior pins
(the 3.24 um hold-buffer strip and 3 um more) now holds ``u_posterior_*``
and ``write_data``. The placement density went from 0.68 to 0.78, which
keeps the datapath closer to its memories.

The floorplan step resizes cells for setup before any step has set the
platform's barred cells, and had put about 2,000 xp cells into the slice
runs (499 were left on slice-19). A hook now sets them first
(slice-27). The larger cells moved part of both shifters west of the
posterior column, and the narrower strip of slice-28 gave some of that
room back.

=============  ==============  ==============  ================  ========
run            check bank 1    posteriors      variable store    overflow
=============  ==============  ==============  ================  ========
slice-12       79% (88%)       10% (34%)       66% (80%)         8,701
slice-17       77% (85%)       8% (37%)        69% (75%)         10,081
slice-14       59% (--)        72% (--)        63% (--)          4,667
slice-19       49% (68%)       61% (78%)       62% (75%)         3,414
slice-27       52% (77%)       67% (84%)       62% (68%)         5,047
slice-28       45% (64%)       67% (79%)       61% (68%)         3,189
=============  ==============  ==============  ================  ========

Use is over the whole column, with the worst 10 um band in brackets.
slice-17 is slice-12's floorplan at the new density, so the order of the
columns, not the density, gave the gain. On slice-28 placement meets setup
by 29.9 ps and the global route misses by 3.2 ps (TNS -9 ps), against
-131.4 ps after the global route on slice-10.

What did not work
-----------------

Regions that took whole slabs made things worse. With the shifters, the
posterior wrappers and the write register fenced into the slab east of the
posteriors (slice-15) the datapath moved west over the posterior column
(overflow 29,629), and with the whole datapath fenced east of it (slice-16)
the datapath split over the variable store (265,406). Widening the strip
to take the inverse shifter (slice-21) or the priors' wrappers (slice-25)
pushed the forward shifter or ``u_minimum`` west instead. Other slab
widths (slice-22 to slice-24), a higher density (slice-20) and a strip
outside the hold-buffer room (slice-26) moved the overflow between 2,574
and 4,379, inside the scatter of single runs.

Open
----

The plan's 60% is not met. 3,189 tracks remain over the router's capacity
at the 0.3 adjustment, 3,156 of them on M6 and nearly all over the
posterior column (x = 50 to 65 um). No gcell edge is short of real tracks.
The slab east of the posteriors is full, so the inverse shifter and part of
the forward shifter stay west of the column and their buses cross it twice.
Single runs are repeatable (slice-14 and slice-19 gave identical figures
when run again).

The column order differs from the specification, which lists the columns
as posterior, check banks and variable store. ``flow/README.rst`` still
describes the old order.

Since the global route still overflows, no clock tree was built, so hold
(-9.3 ps with ideal clocks), the memories' hold buffers and the fast corner
are unchecked. ``signoff run signoff/slice.toml --early`` on slice-28's DEF
passed all it judges (lock, placement, exceptions, constrained and sdc).

.. image:: pictures/slice-28.png

Worst endpoints after placement (``timing_setup.rpt``, slow corner)::

  u_message.message[90] -> u_message.posterior[120]   +29.9  (U3 to U4, the add and clip)
  update_busy           -> u_variable_8.u_macro       +35.9  (U0, variable store read enable)
  update_busy           -> u_variable_7.u_macro       +41.4
