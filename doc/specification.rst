QLDPC syndrome decoder specification
====================================

The decoder is a layered, normalized min-sum decoder for a quasi-cyclic
circuit-level detector graph of a fault-tolerant quantum controller. The
controller carries four of them, one for each group of logical patches. One
decoder takes a window of syndromes, 24 block rows of 64 detectors, iterates
over a graph of up to 384 block columns (error mechanisms, 64 each) and up to
1,536 nonzero 64 x 64 circulant blocks, and returns the hard decision of every
error mechanism with a converged flag and the iteration count.

It is built in ASAP7 for 1.35 GHz (740.7 ps) at the slow corner (SS, 0.63 V,
100 C, 5% OCV). The top level ``qldpc_decoder`` holds the PLL, the AXI4-Lite
port, the streams, the sequencer and a merge network. Six copies of one
hardened partition, ``qldpc_slice``, hold the memories and the per-column
datapath. Ports and registers are given in the interface specification; this
document describes how the decoder works and why it is sized as it is.

.. contents::
   :local:
   :depth: 1


Decoding
--------

Graph and windows
~~~~~~~~~~~~~~~~~

A block at block row ``r`` and block column ``c`` with shift ``s`` connects
check ``64 r + k`` to error mechanism ``64 c + ((k + s) mod 64)`` for every
lane ``k`` from 0 to 63. A block column has at most one block in each block
row. Block rows are called layers below, and each layer is processed as one
step of the layered schedule.

Layers are processed in a loadable order. Position ``p`` (0 to 23) of the
order names the syndrome row ``order[p]`` that it uses. Every iteration
visits all 24 positions in order.

Arithmetic
~~~~~~~~~~

All values are two's complement.

========================  =======  =======================================
quantity                  bits     range
========================  =======  =======================================
prior ``L``               5        -16 to +15
posterior ``P``           8        -127 to +127
check message ``R``       6        -31 to +31 (at most 24 in use)
variable message ``Q``    8        -127 to +127
magnitude ``|Q|``         5        0 to 31
========================  =======  =======================================

``sat8(x)`` clips to -127 to +127, so the range is symmetric. A sign bit is 1
for a negative value and 0 for zero or a positive value. The hard decision of
an error mechanism is the sign bit of its posterior, and 1 means that the
mechanism fired.

At the start of a window every posterior is set to its prior, sign-extended.
In the first iteration every check message reads as zero, so the check
memory is never cleared.

For layer ``r`` at position ``p``, each block (edge) of the layer is read in
turn. The posteriors of its block column are rotated by the block's shift, so
that lane ``k`` holds the posterior of the mechanism joined to check
``64 r + k``. For each lane:

1. ``Q = sat8(P - R_old)``, where ``R_old`` is this edge's message from the
   previous iteration (zero in the first).
2. ``m = min(|Q|, 31)``. Over the edges of the layer, the lane tracks the
   smallest ``m`` (min1), the second smallest (min2), the edge that gave min1,
   the parity of the signs of ``Q`` and the parity of the signs of ``P`` (the
   hard decisions as read). In every layer min1 and min2 start at 31, so a
   lane with a single edge gets min2 = 31.

Once all edges of the layer have been read, each lane of each edge gets a new
message:

3. ``mag = min2`` if this edge gave min1, else ``min1``; then
   ``mag = mag - (mag >> 2)``.
4. ``sign = (Q-sign parity) XOR (syndrome bit of check 64 r + k) XOR sign(Q)``.
5. ``R_new = sign ? -mag : mag`` and ``P_new = sat8(Q + R_new)``.

``P_new`` is rotated back and written to its column, and ``R_new`` is stored
for the next iteration. When two edges tie for min1, min2 equals min1, so
which of them is named as the min1 edge does not change any message.

The result of the decoder is defined by this sequential order: the layers of
an iteration one after another, and within a layer all reads before any
write. The pipelined hardware gives exactly the same result (see
`Hazards and ordering`_).

Convergence and stop
~~~~~~~~~~~~~~~~~~~~

Layer ``r`` is satisfied in an iteration when, in every lane ``k``, the
parity of the hard decisions read for that layer equals syndrome bit
``64 r + k``. A write-back flips a decision when the sign bit of ``P_new``
differs from the sign bit of ``P`` as read.

An iteration converges when every one of the 24 positions was satisfied and
no write-back of that iteration flipped a decision. The stored decisions then
satisfy every check exactly, because they are the ones that were read. The
decoder stops after the first iteration that converges, or after the
iteration limit (1 to 255). The correction stream then carries the stored
decisions, the converged flag and the number of iterations run (1 to 255).

A position whose syndrome row has a bit set in a lane that no edge touches is
never satisfied, so such a window runs to the limit.


Partitioning
------------

Each slice owns up to 64 block columns, numbered 0 to 63 inside the slice
(local columns). Which slice owns a global block column is given by the
column map, loaded over AXI. The schedule generator fills the map so that no
slice holds more than 256 edges and each layer's edges are spread as evenly as
the graph allows. Within a slice, local columns are numbered in increasing
order of their global column, because the readout relies on it.

With a uniform graph the generator's map is the interleave ``c mod 6`` (local
column ``c div 6``), which puts 10 or 11 edges of every layer into each slice
of a full window in circuit order. A graph in which half of the columns have
weight 5 and half weight 3 still loads, because the generator balances edge
counts rather than column counts.

=================  ===============================================
item               limit
=================  ===============================================
edges per slice    256
columns per slice  64
edges per layer    64 in one slice, 11 for the iteration bound
=================  ===============================================


Slice
-----

Memories
~~~~~~~~

Every memory stands behind a wrapper that registers the read data at the
macro, before any logic. The macros' clock-to-output is 218 ps in their
typical view, 240 ps with the 10% derate that applies to a typical-only view.

=================  ================================  ============================================
memory             macros                            contents
=================  ================================  ============================================
schedule           ``fakeram7_256x32``               one 32-bit entry per edge, in read order
prior              ``fakeram7_64x256``,              320 bits (64 lanes x 5) per local column;
                   ``fakeram7_128x64`` (64 rows)     the first macro holds bits 0 to 255
posterior          8 x ``fakeregfile_64x64``         512 bits per local column; regfile m holds
                                                     lanes 8m to 8m+7
check              12 x ``fakeregfile_128x64``       384 bits per edge (64 lanes x 6), two banks
                                                     of six; edge e is in bank e[7], row e[6:0]
variable store     9 x ``fakeregfile_64x64``         64 slots of 576 bits: Q and the hard
                                                     decision as read, 9 bits a lane
=================  ================================  ============================================

A schedule entry holds the local column (bits 5:0), the shift (11:6), the
layer position (16:12), the write rank within the layer (22:17) and a
last-in-layer flag (23). Entries are sorted by position. Within one position,
the ranks of the slice's ``n`` edges are a permutation of 0 to ``n - 1``. The
edge count (0 to 256) is loaded with the schedule.

The prior macros have no write mask, so a row is assembled from ten 32-bit
load words in a 320-bit register and written once, when word 9 arrives. Word
``w`` holds bits ``32 w`` to ``32 w + 31`` of the row, and lane ``k`` is bits
``5 k`` to ``5 k + 4``.

Read pipeline
~~~~~~~~~~~~~

The read side takes one edge a cycle. Every memory wrapper adds an output
register, so a read takes two cycles from its address to registered data. An
edge passes these stages:

=====  ==============================================================
stage  work
=====  ==============================================================
S0     schedule read issued
S1     schedule macro output
S2     schedule entry registered
S3     scoreboard check; posterior and check memory reads issued
S4     macro outputs
S5     posterior (512 bits) and check message (384 bits) registered
S6     forward shifter, first stage (rotate by a multiple of 8 lanes)
S7     forward shifter, second stage (rotate by 0 to 7 lanes)
S8     ``Q = sat8(P - R)``, magnitude, signs
S9     min tracking; Q and hard decision written to the variable store
S10    local-min record register (C0, the slice's port register)
=====  ==============================================================

The scoreboard holds one pending-write bit per local column. It is set when
an edge's posterior read is issued and cleared after that edge's write-back
has been written, so a later read of the same column waits for it. Only this
slice stalls. A stall holds S0 to S3 and lets the rest drain. The schedule is read ahead of
the scoreboard, so its two cycles are not part of the loop below.

The variable store is a ring of 64 slots; the read side stalls while 64 edges
are between their read and their update. An edge also waits while its entry
in the edge table (`Update pipeline`_) lies in a slot that an older layer
still holds. Its write rank can place that entry up to 63 slots ahead of its
own slot, and the older layer's update may not have read the entry yet. At
most three layers are outstanding in a slice, counted from the first read of
a layer until its update has issued its last variable-store read; a fourth
waits.

A slice emits exactly one local-min record for each of the 24 positions of
each iteration, in order. For a position at which it has no edge it emits an
identity record (min1 = min2 = 31, write rank 0, both parities 0), tagged
with that position and the current epoch like any other record. A finished
record goes to the port register when it is free and otherwise waits in one
spare record register, and the read side starts a new layer only while at
most one finished record is short of the port register. A slice that is
ahead of its row partner therefore waits at S3 and never loses or mixes a
record. After the
last edge of an iteration the read side goes on with the next iteration at
once; those layers write nothing until the top releases their merged
results.

Update pipeline
~~~~~~~~~~~~~~~

A 64-entry table, written on the read side, holds the column, shift, slot and
edge number of each edge at index ``(first slot of its layer + write rank)
mod 64``. The update of a layer starts when its merged result has arrived and
visits the layer's edges in write-rank order:

=====  ==============================================================
stage  work
=====  ==============================================================
U0     table read; variable store read issued at the edge's slot
U1     macro output
U2     Q and hard decision registered
U3     message select and normalization, ``R_new``
U4     ``P_new = sat8(Q + R_new)``, flip detection
U5     inverse shifter, first stage
U6     inverse shifter, second stage
U7     write register; posterior and check memory writes issued
=====  ==============================================================

A flip seen in any write of the iteration is kept and reported with the end
of the iteration. Merged results wait in a three-entry queue, because three
layers may be outstanding.

Because all the reads of a layer come before its record, and the update waits
for the merged result of that layer, every write of a layer follows all of its
reads. The update may write the edges in any order, so the generator gives a
column that one of the next two processed layers also reads an early write
rank, and a late read position in that later layer.

Readout and loads
~~~~~~~~~~~~~~~~~

After a stop the top reads the hard decisions one local column at a time. The
slice reads the eight posterior regfiles at the requested column and returns
the 64 sign bits a fixed number of cycles later, one column a cycle.

Loads arrive on the load bus one 32-bit word a cycle while no window is
running: prior words, schedule entries and the edge count.

At window start the slice reads its priors for columns 0 to 63 and writes
them, sign-extended, as posteriors (64 cycles). The window start sets every
scoreboard bit and each prior write clears its column's bit, so the first
iteration's reads start at once and wait only for the columns not yet
written. Updates wait until the prior load has finished.

The readout answers ``hd_req`` with ``hd_valid`` four cycles after the
request reaches the slice's pins. The epoch bit of the slices and of the top
is 0 after reset and changes at every window start and every stop, so the
first window after a reset runs with epoch 1.


Merge network and the five-cycle loop
-------------------------------------

A local-min record is 18 bits a lane (1,152 bits a slice):

======  =========================
bits    field
======  =========================
4:0     min1
9:5     min2
15:10   write rank of the min1 edge
16      parity of the Q signs
17      parity of the hard decisions
======  =========================

The row merge (C1) turns the two records of a row into a row record of 19
bits a lane, the record's fields with bit 16 moved up:

======  ====================================================
bits    field
======  ====================================================
15:0    min1, min2 and rank, as in the slice record
16      set when the row's lower slice (odd number) gave min1
17      parity of the Q signs of both slices
18      parity of the hard decisions of both slices
======  ====================================================

The merged result is 20 bits a lane (1,280 bits), broadcast to every slice:

======  ====================================================
bits    field
======  ====================================================
4:0     min1
9:5     min2
15:10   write rank of the min1 edge
18:16   slice that gave min1
19      Q-sign parity of all slices XOR the syndrome bit
======  ====================================================

Each record and result carries a tag of the layer position (bits 4:0) and an
epoch bit (bit 5). The epoch changes at each window start and each stop.

The round trip from the last slice's record of a layer to the merged result
in every slice is five cycles:

=====  ===============================================  =====================
cycle  register                                         where
=====  ===============================================  =====================
C0     local-min record (slice port register)           slice, at its pins
C1     row merge of the row's two slices, registered    spine, beside the row
C2     lifted row record                                spine, middle row
C3     centre merge of the three rows with the          spine, middle row
       syndrome row
C4     row broadcast register                           spine, beside each row
C5     merged result (slice port register)              slice, at its pins
=====  ===============================================  =====================

A merge of two records takes, in each lane, the smaller min1 (the lower slice
number on a tie), the smaller of the other min1 and the winner's min2 as
min2, the winner's rank and slice, and the XOR of the parities. Each stage
fires only when all its inputs hold the same position and epoch, and it
drops any record of a stale epoch.

The two steps that cross a row pitch (about 270 um, or 200 ps of buffered
wire at the slow corner) hold no logic: C1 to C2 carries the row's merged
record up or down the spine to the middle row, and C3 to C4 carries the
merged result back. Both merges sit next to their inputs, the row merge
beside the row straight behind the slices' port registers, and the centre
merge at the middle row. The middle row's record is lifted too, so that all
three rows reach the centre in the same cycle.

C4 loads the centre's result in the cycle after each centre merge, through a
clock-gate enable that is registered beside each gate, and not when the
broadcast fires. The result stays in C3 until it has been broadcast, so C4
holds it by the time ``gmin_valid`` rises, however long the hold. As a
consequence ``gmin_data`` may change while ``gmin_valid`` is low, and a slice
takes it only with ``gmin_valid``.

C1 takes the records of both slices of a row in the same cycle, when they
hold the same tag. ``lmin_ready`` is a one-cycle acknowledgement of that
capture, sent to both slices, not a level. A slice keeps its record in its
port register until the acknowledgement arrives, and then presents the next
one, so a slice that is ahead of its row partner waits there. The top drops a
record whose tag equals the one that the row took last, since the slice still
shows it for two cycles after the capture. Two records that follow each
other always differ in position or epoch.

A row sends its C1 record to C2 on a credit, so that no control path crosses
the row pitch twice in one cycle. The credit is a single flag, taken when the
row sends and given back, registered, when the centre merges the lifted
record or drops it as stale. The row merge and the lift each take at most one record
every two cycles, which is far above the rate of one layer in about eleven
cycles.

The centre merge also decides, for the layer, whether it is satisfied. The top
keeps that for the iteration and, once every slice has reported the end of
the iteration's writes with its flip flag, decides whether to go on. It holds
back the first merged result of iteration ``t + 1`` until it has decided on
iteration ``t``.

On a stop the top sends ``ctl_stop``. Every slice drops its outstanding
layers of iteration ``t + 1`` (which have written nothing), clears its
scoreboard, queues and ``lmin_valid``, and acknowledges. The top then clears
the merge network, which also forgets each row's last captured tag, and the
new epoch makes any record still in flight stale. Forgetting the tag matters
because every window starts with epoch 1 at position 0: a row whose last
capture before the stop was position 0 of the next iteration would otherwise
drop the new window's first record as a repeat. The top never acknowledges a
record that it drops.


Slice port budgets
------------------

Every slice port is registered on both sides of the boundary, so each port
path runs from a register in one level to a register in the other in one
cycle of ``core_clk`` (740.7 ps). The slice is closed alone, with an input or
output delay on each port counted from the mean clock arrival at its
registers. That delay stands for the top's part of the path. On an input it
is the clock-to-output of the spine register and the wire and buffers across
the spine and the channel. On an output it is the wire and buffers, any logic
in front of the spine register and that register's setup. The period less
the delay is the slice's share, from which the 22 ps setup uncertainty is
taken too.

Both parts also carry the offset between the two levels' clocks. A slice's
registers and the spine register at the other end of a port path share only
the trunk and the row tap, and the 5% OCV on the rest of the tree can put
the two ends some tens of ps apart, on top of the data delay.

The plan gives a slice output at most 40% of the period inside the slice
and the rest to the top, and the same split serves the inputs. Every
interface therefore has an input or output delay of 60% of the period
(444.42 ps), except where the top needs more on the final layout. Two
interfaces do. On the ``lmin_`` outputs the row merge sits between C0 and
C1 by design (see `Merge network and the five-cycle loop`_), and that path
holds the merge logic in seven gates, the channel's wire and the hold
buffers that C1 needs because it is clocked after the slice's port
registers. Their budget is 515 ps, decoder-35's 484.6 ps plus 30 ps for a
rebuilt tree, which leaves the slice 203.7 ps for the clock-to-output of
its port register and its output buffer (about 190 ps).

The ``hd_`` outputs go to the readout's answer registers, which stand at the
middle row because the readout visits the slices in turn and forms each
correction beat in one place. An outer row's ``hd_data`` therefore crosses
up to 440 um of spine, and its figure at the boundary moved with every
rebuilt top: 381.2 to 463.6 ps over decoder-42 to decoder-51, and 454.7 ps
on decoder-50, over the 60% budget. The slice's side of these ports is a
port register and its output buffer, which took 226.9 ps on decoder-46.
Their budget is 480 ps, which covers the worst figure seen with 16 ps to
spare and leaves the slice 260.7 ps.

Budgets below 60% had been derived for four interfaces from decoder-35
(``lmin_ready`` 260 ps, ``ctl_`` 395 ps, ``hd_`` inputs 360 ps and outputs
440 ps). They only moved slack into the slice, which needs far less there,
and the top's placement moved their figures by more than the 30 ps they
allowed: the ``hd_`` inputs read 328.5, 430.7, 285.1 and 371.3 ps in
decoder-35, decoder-42, decoder-43 and decoder-45. They are back at 60%.

The table gives the figures of decoder-46 at the slow corner, the top of
the layout described in `Floorplan`_ on the slice of the closing run before
it (slice-43). The distance is from a slice pin to the register at the other
end, and the slice's part is what the rest of the path took there.

=========  ==================================  ==========================================  ======  ======  ======
interface  ports                               register at the other end                   figure  budget  slice
=========  ==================================  ==========================================  ======  ======  ======
``lmin_``  ``lmin_ready`` (in)                 C1's acknowledgement, beside the row        318.4   444.42  209.8
``lmin_``  ``lmin_valid``, ``lmin_data``,      C1 row merge register, beside the row,      485.5   515     179.7
           ``lmin_tag`` (out)                  with the merge logic in front of it
``gmin_``  ``gmin_valid``, ``gmin_data``,      C4 row broadcast register, beside the row   383.3   444.42  226.0
           ``gmin_tag`` (in)
``ld_``    ``ld_valid``, ``ld_addr``,          load bus register of the slice              406.5   444.42  224.9
           ``ld_data`` (in)
``ctl_``   ``ctl_start``, ``ctl_stop`` (in)    sequencer's control register of the slice   323.6   444.42  195.9
``sts_``   ``sts_iter_done``, ``sts_flip``,    sequencer's status register, middle row,    402.7   444.42  214.3
           ``sts_stop_ack`` (out)              behind the reset gate
``hd_``    ``hd_req``, ``hd_col`` (in)         readout's request register of the slice     235.6   444.42  189.7
``hd_``    ``hd_valid``, ``hd_data`` (out)     readout's answer register, middle row       430.4   480     226.9
``scan_``  ``scan_in`` (in)                    the chain's previous flop, in the top or    356.6   444.42  232.8
                                               another slice
``scan_``  ``scan_out`` (out)                  the chain's next flop or the top's port     425.1   444.42  212.7
=========  ==================================  ==========================================  ======  ======  ======

Every interface runs on ``core_clk`` in func mode. Figures, budgets and the
slice's part are in ps. The figure is the largest over the interface's
pins, in the terms of the slice's constraints: on an input, from the late
clock at the slice's mean register to the first cell inside the slice, and
on an output, what the required time at the slice's last cell leaves of the
period after the early clock, less the uncertainty. The slice's part is the
period less the uncertainty, the figure and the flat setup slack through
those pins. Every part is well inside what the budget leaves the slice.

The ``hd_`` outputs and ``scan_out`` come closest to their budget (14.0 and
19.3 ps left), since the readout's answer registers sit at the middle row,
up to 440 um from the north and south rows' pins. On decoder-50 the
``hd_`` outputs read 454.7 ps, 10.3 ps over their budget of then, with
+54.0 ps of setup through them. On the closing layout (decoder-64) they
read 432.1 ps against 480 ps, and the ``scan_`` outputs 324.2 ps, since the
top's stitch enters each slice chain where its pins lie (integration
notes, Port budgets). The scan chains are timed
at ``core_clk`` in func mode too, because the scan flops' scan inputs are
timed whatever ``scan_en`` holds. They carry no data there.

``rst`` and ``slice_id`` keep 60% of the period. Hold has no outside delay at
any port, since flat timing at the fast corner reads hold slack through
every interface. In the test modes ``test_clk`` runs at 10 ns and every port
keeps 60% of that period. The same paths take well under 1 ns there, so
nothing calls for a budget by interface.


Hazards and ordering
--------------------

Columns belong to one slice, so layers interact only through the posteriors
of that slice. The scoreboard makes the read of a column wait until the
previous write of that column has been written, and updates are done in layer
order, so every read sees exactly the posteriors of the sequential order. A
check message of edge ``e`` is written in the same write as its column's
posterior, so the next iteration's read of ``e`` also finds it written.

The reads of iteration ``t + 1`` may run ahead of the decision on ``t``. They
change no memory, so a stop can drop them.

The slot ring and the three-layer limit bound what the read side can run
ahead, and a layer's update never waits for a later layer, so the pipeline
cannot deadlock: the oldest outstanding layer always has every slice's record
issued, and its update can always start. A layer of up to 64 edges fits the
ring once the older layers have released their slots, so its edges never
wait for good on the ring or the edge table.


Iteration bound
---------------

The bound of 450 cycles an iteration at 64 lanes rests on these figures:

* At most 11 edges per layer per slice, which the column map gives on a full
  circuit-ordered window (1,536 edges over 24 layers and 6 slices is 10.7 on
  average).
* The read side takes one edge a cycle: 24 x 11 = 264 cycles.
* The loop from a posterior read (S3) to the write-back of the same column is
  7 (S3 to C0) + 5 (C1 to C5) + 8 (U0 to U7) = 20 cycles, plus one or two
  cycles until the written posterior can be read again, about 22 in all.
* A layer is outstanding from its first read until its update has issued the
  last variable-store read (U0). With 11 edges, the last read is at cycle 10,
  its record in C0 at 17, the merged result in C5 at 22 and the last U0 at
  about 33, so a layer is outstanding for about 34 cycles. Three outstanding
  layers cover 33 cycles of reading, so the read side loses about one cycle in
  three layers: 24 x 34 / 3 = 272 cycles.
* A layer's first write-back lands about 30 cycles after its first read,
  which is inside the read window of the layer after next. So a column that
  recurs in either of the next two processed layers stalls the read of that
  layer until its write is done: at most about 22 cycles less the distance
  between its write rank in the first layer and its read position in the
  later one. The layer-order rule therefore keeps a column out of the next
  two processed layers wherever the graph allows, and the wrap from the last
  position to the first counts too.
* The convergence decision holds the next iteration's first merged result for
  about 10 cycles.

The bound covers exactly the windows whose schedule meets two rules in every
slice:

* At most 11 edges at each position.
* No column is read again within the slice's next two processed layers (the
  next two positions at which the slice has edges). The wrap from position 23
  to position 0 of the next iteration counts, so a slice with edges at only
  one or two positions is outside.

The schedule generator checks both rules on every schedule it builds, says in
its report whether the bound covers it, and refuses an uncovered schedule when
asked for a bounded one. Its own column map and layer order aim for both
rules, but a graph whose rows share columns widely leaves them whatever the
order.

The test case ``bound`` is the hardest covered full window: 384 columns of
weight 4 (1,536 blocks), 11 edges at every position in four slices and 10 in
two, and every column read again three layers later, the nearest that the
rules allow (1,152 recurrences). The testbench run ``bound`` times it like the
full window and fails above 450 cycles at 64 lanes. The number of recurrences
matters less than the write ranks of the recurring columns: a search of the
cycle model that moved blocks and columns within slices found no covered
window above 339 cycles, and the testbench measured 334 on that one.

Windows outside the rules can miss the bound, as the cycle model and the
testbench show beside the covered case:

=================================================  ===========  =========
full window, 384 columns and 1,536 blocks          cycle model  testbench
=================================================  ===========  =========
``bound``, the hardest covered                     287          285
random rows, seed 0                                549          528
every column read again two layers later           410          not run
=================================================  ===========  =========

The random window is the case generator's ``random_graph`` for 384 columns
of weight 4 with ``numpy.random.default_rng(0)``, scheduled with the
generator's own column map and layer order. It has up to 13 edges at a
position in a slice, 110 columns read again in the next processed layer and
194 two layers later. Its testbench figure comes from a scratch run. Keeping
only the next layer clear is not enough either: with column ``c`` on rows
``b``, ``b + 2``, ``b + 4`` and ``b + 6`` (``b = c div 16``) in the identity
order the model gives 410 cycles, and the same search took such windows to
477.


Top level
---------

Clocking and resets
~~~~~~~~~~~~~~~~~~~

``u_pll`` multiplies the 100 MHz ``ref_clk`` by ``fbdiv / refdiv`` from the
PLL configuration register (27 / 2 at reset, 1.35 GHz). Its output goes
through the core test clock mux, which selects ``test_clk`` when
``test_mode`` is 1, and then drives the core domain (SDC clock
``core_clk``). The same clock leaves the block on ``synd_clk`` and
``corr_clk``, which the syndrome source and the correction sink use to time
the streams. The AXI domain runs on ``axi_aclk``.

The core reset is active while ``rst_n`` is low or, outside test mode, while
the PLL is not locked. Both are synchronized into the core domain and reach
the slices through a register. Flip-flops have no asynchronous reset, so every
reset acts on a clock edge, and each reset's minimum length (interface
specification) covers its synchronizers and pipelines.

Load path
~~~~~~~~~

AXI writes to apertures and settings pass through an asynchronous FIFO with
Gray-coded pointers into the core domain, and a registered load bus takes
them down the spine to the slices. Memory writes wait in the FIFO while a
window is running; settings are taken at once, and each window latches the
settings at its start. The core side takes each word from the FIFO into a
word register and applies it in the next cycle, because the FIFO's read
multiplexer and the decode of a word together took more than a cycle. A
memory write leaves the FIFO only while no window is running, so it counts
as pending until it is applied.

A reset of either domain, or a loss of lock outside test mode, clears both
FIFO pointers through a request and acknowledge handshake. The write side
stays closed until both domains have acknowledged. When it opens again, the
AXI side first sends every setting (control, iteration limit, column count,
layer order) from its registers, and the core starts no window until it has
received them. So the core always decodes with the settings that AXI reads
back.

While the core is in reset, as seen through a synchronizer in the AXI domain,
an aperture access gets SLVERR at once, so register writes always complete.

Syndrome buffer and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The syndrome buffer holds two windows of 24 rows. The sequencer takes a full
window when decoding is enabled, the settings have arrived, no load is in
progress and the previous window's readout has finished. It starts the
slices, counts iterations, decides on convergence, stops the slices, and
reads the decisions out in block column order through the column map.


RTL freeze
----------

The RTL is frozen at commit da768fe, the last change to ``rtl/``. Both
levels then reached GDS, met timing in every mode and corner, and passed
every sign-off check but the top's static drop, whose miss lies in how the
drop is computed rather than in the logic. After freeze an RTL change needs
a reason from a report, a review or a failing test.


Size
----

``LANES`` is 64, the planned value, so a block moves through a slice in one
cycle. Synthesis of each level (slow corner, every register kept) gives
these counts, which replace the first estimates of the plan. They are the
sign-off command's counts of the closing run's netlists (slice-51 and
decoder-64), with the edge-table change in the slice:

===============  ===============  ===============  ==========================
level            first estimate   synthesis        registers
===============  ===============  ===============  ==========================
slice            50,000           55,021           19,050
top              35,000           65,318           20,656
decoder          335,000          395,444          134,956
===============  ===============  ===============  ==========================

The slice is 10% above its estimate. The top is nearly twice its estimate
because the merge network's C1 to C4 stages hold 64 lanes for three rows
(3 x 1,216 bits in C1 and again in C2, 1,280 in C3 and 3 x 1,280 in C4, about
12,400 flip-flops with the tags) and the syndrome buffer 3,072; the merge
network alone is about 37,000 cells. Hold buffers on the slices' SRAM inputs
and the clock trees come on top of these figures at layout. ``LANES`` = 32
would halve the datapath but double the cycles of an iteration, and the RTL
is built for one block a cycle, so the sizes are corrected rather than the lane count.


Floorplan
---------

The die holds two columns of three slices on either side of a vertical spine
of top logic. The east column is the same hardened slice placed mirrored
(MY), so every slice has its pins on the edge that faces the spine. The merge
network is laid out lane by lane, with lane ``k``'s slice pins and spine logic
at the same height in every row, so each merge wire runs one row pitch
straight up or down.

=====================  ===========================================
item                   first estimate
=====================  ===========================================
die                    about 400 x 880 um (1 : 2.2)
slice                  about 120 x 260 um
spine                  about 80 um wide
channels               10 um (at most 12 um)
north strip            about 60 um: PLL, AXI, syndromes, pins
south strip            about 20 um: corrections and their pins
=====================  ===========================================

The PLL (40 x 40 um) sits against the north edge at x = 50 to 90 um with a
10 um keep-out ring. Nothing but VDDA and VSSA crosses it, so the north end of
the spine is squeezed east of x = 100 um.

Most of the spine's logic is placed freely, but three kinds of cells stand
in placement regions at fixed places:

* The centre lanes of each group of eight lanes (lift registers C2, centre
  merge and C3) at the group's height in the middle row, with the middle
  row's own row lanes (C1 and C4) in the same region.
* The row lanes of the north and south rows at the group's height beside
  their row, so that the slices' ``lmin_`` outputs and ``gmin_`` inputs
  cross only the channel. Left free, part of them went to the middle row,
  and those interfaces took up to 514 and 488 ps outside the slice
  (decoder-43). A row's lift gate clocks the lift registers at the centre,
  so it stays out of the row's region: placed beside the row, it drove the
  centre through a tree of its own and put registers 670 ps after the PLL
  pin (decoder-45).
* The registers that take a stream input, in a region 6 um deep under their
  pins (see Clock tree, power and test).

A lane region is as tall as its group of lanes (28.07 um) and wide enough
to hold its cells at 35% with 20% to spare. The pins of each stream
(syndromes north, corrections south) stand within 48 um over the spine's
middle, with the forwarded clock among them, and the other pins are spread
over the rest of their edge.

Inside a slice the regfiles stand in four columns: the two check banks
(6 x 33.6 um = 202 um each) at the far end from the pins, then the
posteriors (8 x 28 um = 224 um), then the variable store (9 x 28 um =
252 um) beside the datapath and the slice's pins. Their pins face the
datapath slab that uses them. Over a regfile only M5 and M6 are free, so
every net between two slabs crosses the column between them on M6. In the
order of the data flow (posterior, check, check, variable store) both
512-bit posterior buses crossed both check banks and filled M6 over check
bank 1 to 79%; with the check banks at the far end only check bank 0's
messages cross check bank 1, and the worst column is at 67% (slice-28 in
the run records), still above the 60% aim. The priors sit above the check
banks and the schedule memory at the south end.

The slice outline follows from its synthesized area at 62% utilization
(cells, taps and macros over the core), and the die from the slice outline,
the spine and the strips. At RTL freeze the outline is fixed as below, from
the floorplan of the finished slice (62.2%):

=====================  ============================  ==================
item                   fixed outline                 core
=====================  ============================  ==================
slice                  134.298 x 272.430 um          1.08 um margin
die                    390.798 x 919.620 um          1.08 um margin
spine                  80.042 um wide
channels               10 um
=====================  ============================  ==================

The die is 1 : 2.35, a little longer than the plan's 1 : 2.2, because the
slice came out 272.4 um tall against its estimate of 260 um. Since RTL
freeze the floorplan keeps the slice's core at its frozen width of
132.138 um whatever the netlist's area, and it stops if the area estimate
at 62% falls more than 1% off that width.


Clock tree, power and test
--------------------------

The PLL output feeds the test clock mux beside it, then a trunk on M7 down
the spine to the middle row, which splits to the three rows' taps. Each tap
drives its two slices' ``clk`` pins and the row's spine registers. Insertion
from the PLL pin is at most 640 ps and skew at most 120 ps across both
levels; the slice tree gets 250 ps and 60 ps of that. The top's row taps are
balanced to the slice's port-register latency, since the merge buses cross
the boundary on short register-to-register paths.

As built, the trunk is a chain of ``BUFx12f`` buffers about 100 um apart,
and each stage takes about 25 ps in the buffer and 13 to 23 ps in the wire
where the router keeps it on M6 and M7. On the closing layout (decoder-64)
it reaches the slices' ``clk`` pins 321 to 363 ps after the PLL pin at the
slow corner, the south row last, and the slice's own tree adds 204 to
245 ps. The trunk's layers are the router's choice, and its delay moves
with them: on decoder-62 a 304 um net of the trunk ran mostly on M5 and
reached its far load with 174 ps of slew, and the south row's pins came
427 ps after the PLL pin. The test clock mux is an AO22 that the RTL
instantiates in RVT, and the layout moves it to SLVT before the tree is
built, which takes 13 ps off every register's insertion. The tree builder balances the spine's registers
against the slices' registers through the slices' timing views, and pads
the gated branches of the merge network with chains of small buffers. It
balances on estimated wires, and once routed those padded branches came up
to 78 ps later than their estimate, while the registers beside the root
came within 17 ps of theirs. The centre lanes of the spine then ended some
50 ps after the latest slice register, and the syndrome input registers
some 40 ps before the mean of the top's registers.

A clock ECO on the routed top corrects both on extracted wires at the slow
corner, before the timing ECO. While the insertion delay exceeds 630 ps it
takes out the padding buffer nearest to the latest register, and it gives
the stream and scan port registers that lie more than 20 ps before the
register mean a ``BUFx4f`` on their leaf net (about 30 ps). A buffer whose
two nets hold more than 150 um of wire is a repeater of the trunk and stays
in, because taking one out made the south row 19 ps later (decoder-62), and
the ECO stops once a round gains nothing. On the closing layout
(decoder-64) the insertion was 615.1 ps before the ECO, so it took nothing
out, and it put 17 delay buffers ahead of 84 port registers.

A clock slew ECO follows on both levels. Sign-off allows 60 ps of slew at
every clock pin at the typical corner, about 72 ps at the slow one, and a
leaf whose registers drift apart after the tree step can exceed it once
routed: on slice-50 one register stood 18 um from the other 25 of its
``BUFx6f`` leaf and read 75.2 ps at the typical corner. The ECO resizes the
driver of every clock pin over 65 ps at the slow corner to a ``BUFx12f``
and gives a pin that is still over a buffer of its own.

The forwarded clocks ``synd_clk`` and ``corr_clk`` each leave through a
fixed buffer on a leaf of the tree and the port's own buffer, so they reach
their pins about 75 ps after the registers on that leaf, and the streams,
which are timed from those pins, lose that much on every input. The
registers that take a stream input (the syndrome input register, the
window state behind ``synd_ready`` and the correction port registers, 146
in all) therefore stand in a region under their pins, and the pins stand
together over the spine (see Floorplan). The forwarded clock's buffer and
those registers then hang on the same few leaves, and a stream input's path
is a pin, a buffer and at most a few gates. That leaves 60 to 100 ps of
setup on the stream inputs at the slow corner with the registers clocked
with the rest of the core.

The streams' pins were at first spread along the whole north and south
edges, ``corr_clk`` 180 um from the spine, and the capture registers stood
200 to 300 um inside. Their inputs then missed by up to 34 ps, and clocking
those registers through two extra buffers (about 80 ps) met the pins but
broke the insertion limit (683.5 ps) and the skew limit (157.9 ps) across
both levels (decoder-42). Feeding the forwarded clock's buffer from higher
up the tree gained nothing, since the nets up there were far from the pins.

Slices have M1 and M2 rails with M5 and M6 straps and supply pins on M6. The
top adds an M7, M8 and M9 mesh from the VDD and VSS bumps, and leaves out the
PLL, where VDDA and VSSA run on M8 and M9 from their own bumps. The core
mesh may run inside the PLL's 10 um ring, which keeps out only cells.
The static IR drop is shared as 1% in a slice and 2% at the top for the core
rails, and 2% on VDDA and VSSA.

For the drop analysis the SRAMs draw 1.8 mW per ``fakeram7_64x256`` and
1.0 mW per other macro, so a slice's 32 memories draw
1.8 + 31 x 1.0 = 32.8 mW. At the top each slice counts as one block whose
power is its cells' power on the workload, read from the slice's own
sign-off power run, plus those 32.8 mW. The slice's cells drew 29.6 mW
there (slice-51), so each slice counts at 62.4 mW and the six at 374 mW.
The figure is written by a script from that run's report. The slice's own
analysis counts the memories at their Liberty power on the workload as
well as the 32.8 mW (258.7 mW of memories, 288.3 mW in all), so its drop
figure is conservative.

A slice's current enters the top's grid at the middle of each of its M6
supply pins, 50 a rail, all at the slice's middle in x. The top's M7 straps
therefore come in VDD and VSS pairs centred on that line in both columns of
slices. The two columns' middles lie 234.34 um apart, which gives 22 pairs
at a pitch of 10.652 um. M8 and M9 run at a pitch of 12.5 um, so each feed
point lies within 6.3 um of an M8 strap of its rail.

Scan chains are per clock domain: core chains shift on ``test_clk`` through
the test clock mux, and the AXI chain on ``axi_aclk``, which the tester drives
at 100 MHz. The two domains stay asynchronous in every mode. Clock gates are
kit ICG cells behind a wrapper, with ``scan_en`` on their test enable.
