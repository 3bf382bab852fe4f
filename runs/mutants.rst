Mutation check of the top-level bench
=====================================

The sign-off command's mutation check reads the RTL through Yosys, plants
one mutant at a time and runs the twelve bench runs against each. It needs
26 of 30 mutants caught over all modules and 14 of 20 in control logic.

Baseline that failed
--------------------

The first runs stopped before any mutant: with no mutant on, every bench
run failed on the design as Yosys read it, while the same runs passed on the
RTL in the simulator. The corrections of the first window already differed
(``got data 0000000400001000 ... expected 0000400000000000``). We kept
groups of modules out of the mutation (``[[mutants.keep]]``, which simulates
a module as written) in scratch copies of the project, one run each:

==========================================================  ============
modules simulated as written                                baseline
==========================================================  ============
the slice                                                   fails
the slice and the spine                                     fails
clock and synchronizer wrappers, clock gate                 fails
AXI port and load FIFO                                      fails
load path and clocking                                      passes
clocking                                                    fails
load path                                                   passes
==========================================================  ============

The load path wrote the layer order with a part-select whose base is a
product (``cfg_layer_order[address[4:0]*POS_BITS +: POS_BITS]``), and the
Yosys reading wrote a different entry than the simulator did, so every
window used a wrong syndrome row. The write is now one compare per entry
(commit c947e1b), which both read alike, and the baseline passes with no
module kept. The synthesized netlist had been proved equal to the RTL before
and after, so the synthesis tool's reading agreed with the simulator's.

Survivors and better tests
--------------------------

===============================  =====  =========================  ====================
run                              level  all modules                control logic
===============================  =====  =========================  ====================
first full run (load path        top    24 of 30 (one more proved  8 of 8 drawn, passed
kept)                                   equal)
after the load path fix          top    25 of 30                   passed
after the new cases              top    27 of 30                   19 of 20
twelve runs, cases ``bound``     top    27 of 30 (one proved       19 of 20
and ``counts``                          equal, one set aside)
twelve runs, cases ``bound``     slice  28 of 30 (one proved       19 of 20
and ``counts``                          equal)
another draw (seed 2)            top    27 of 30                   19 of 20 (one set
                                                                   aside)
seed 2, with the clock period    top    28 of 30                   20 of 20 (one set
and held-response checks                                           aside)
===============================  =====  =========================  ====================

The survivors of the first runs came from uniform priors (+9 on every
mechanism, so a lost prior word or sign bit changed nothing), from no case
reaching a posterior sum of -128 before clipping, and from prior words that
arrived one row at a time, so that a register loading on the wrong word still
held the right value. The cases now draw priors at random per mechanism,
send prior words to the slices in turn, and a new case (``clip``) makes
``Q + R_new`` exactly -128 in two columns. Those mutants are now caught.

The two rows "twelve runs" are ``signoff run --only
lock,design,bench,mutants,coverage`` of each level with the run ``bound``
(the iteration bound's hardest window), the case ``counts``, and the clock
period and held-response checks of the second draw below. The RTL is frozen, so both levels draw the same
mutants as before and the same ones survive. Each survivor was traced through
the RTL, and none changes what the ports show, as argued below, so no test
can change these figures. Only another draw can.

The case ``counts`` gives the slices edge counts of 255, 192, 129, 64, 0 and
127. Before it, no slice of any case had bit 6 or 7 of its edge count set
(the full windows have 256 edges a slice, the others fewer than 64), so a
lost bit 6 or 7 of the edge-count register passed every run. A scratch copy
of the RTL with bit 7 of that register held at 0 passed the six other cases
of the run ``cases`` and hung in ``counts``.

Top level
~~~~~~~~~

- The centre stage's epoch compare stuck at 1. The centre merges only three
  lifted records of the current epoch, so it can hold a stale record only
  once the epoch has changed under it. The epoch changes at a start and at a
  stop. At a start the merge network is empty: the clear of the previous
  stop emptied it, and the slices send nothing from their stop to the next
  start. A stop follows a decision, which needs ``hold``, and ``hold`` stays
  high until the next start, so the stale record is never broadcast, and the
  clear at the end of the stop empties the centre as it does without the
  mutant. Nothing else reaches the centre meanwhile, because the slices'
  records carry the stopped window's epoch until their own stop, so they are
  stale too.
- Schedule write data bit 26 stuck at 1. Bits 31 to 24 of a schedule entry
  are stored but never read into the entry queue, which takes bits 23 to 0,
  and the apertures are write-only, so no port reads the memory back.
- A constant in the flush of a slice's layer size. With it, every flush
  (reset, start or stop) adds one to the size entry of the last layer
  opened. After a flush no layer is outstanding, a size entry is read only
  for an outstanding layer (at its later edges and its update reads), and
  each layer writes its own entry at its first edge, so the changed entry is
  written again before it is read.
- A bit of the issue index in the slice's edge-count compare (drawn before
  the RTL freeze, not since). Inverted or held at 1, the bit keeps an empty
  slice from ever issuing its identity records, and the case ``empty``
  hangs: scratch copies with bit 6 or 7 inverted hung there. Held at 0, the
  bit can only hide the end of the slice's edges, when that bit of the edge
  count is set. The identity records of the positions after the slice's last
  edge then issue on the other term of the condition, which needs an entry
  of another position at the head of the schedule queue. The read-ahead has
  wrapped to the next iteration by then, and once the queue has filled after
  a start, one fetch a cycle keeps it from running dry, so the records issue
  in the same cycles. A scratch copy with bit 0 held at 0 passed five runs
  with the design's cycle counts.
- The reference clock inverted at the PLL. The PLL model measures the
  reference period between rising edges, so an inverted reference gives the
  same core clock, started and locked half a reference period (5 ns) later.
  The interface specification fixes the core frequency (100 MHz x ``fbdiv``
  / ``refdiv``) but neither the phase of the core clock against ``ref_clk``
  nor the lock time, and the AXI and core domains are asynchronous. A test
  that failed on the shift would also fail a correct design with another
  PLL delay.

Slice level
~~~~~~~~~~~

The slice's mutants are tested through the top-level bench, on all six
copies at once.

- The layer-size flush, as at the top.
- The slice's epoch toggle at a window start stuck at 1. The epoch always
  equals the ``running`` flag: a reset clears both, a start sets ``running``
  and toggles the epoch, and a stop clears ``running`` and toggles it back.
  The sequencer sends a start only from WAIT_LOAD, which it reaches after a
  reset or through the stop of the previous window, and the slices' reset is
  the core reset through two more registers. So every start finds the epoch at 0, and the
  stuck value is the one that the toggle gives.
- A constant in the stop of the read side, which leaves ``running`` high
  after a stop. The slice then reads its posteriors again as a first
  iteration and sends records of the new epoch, which the merge network
  takes as far as the centre register. The sequencer holds the broadcast
  from the decision that stopped the window to the next start, so no merged
  result reaches a slice. Without one the slice writes no posterior, check
  message or flag, and what it does write (variable store, edge table) is
  written again before the next window reads it. Its reads give way to
  readout requests and its schedule fetches to load writes, and it starts no
  prior copy. The next start flushes the slice, and the sequencer changes
  the epoch in the cycle that releases the hold, so the records left in the
  merge network are stale by then and are dropped.

Another draw
~~~~~~~~~~~~

A review run with ``--seed 2`` drew other mutants at the top, and two of its
four survivors showed a gap in the bench:

- Bit 5 of ``fbdiv`` inverted at the PLL pins ran the core at 2.95 GHz, which
  no run measured. Every start-up, and the relock of ``never_lock``, now
  times 16 cycles of ``synd_clk`` against the reference period times
  ``refdiv`` / ``fbdiv`` from the shadow of ``PLL_CONFIG``, within 1%.
- The read response's spare register never loaded (``read_take`` stuck at 1
  in its enable). The bench never left a read response waiting while it
  offered the next read. The run ``basic`` now offers two reads and three
  writes with ``rready`` and ``bready`` low, checks that the port takes them
  all and then stops, and checks the responses in order (one OKAY and one
  SLVERR read, writes SLVERR, OKAY, SLVERR).

Scratch copies of the RTL with each of the two mutants failed the new checks
(a core period of 0.338 ns against 0.7407 ns, and a second read response of
OKAY where SLVERR was due), and the draw run again with them catches both
(``lock_loss`` and ``basic``). The other two survivors need no new test:

- The check memory's ``read_pending`` stuck at 1 loads the output register
  in every cycle, with unknown data after a cycle without a read. The
  message stage takes the register's value in the one cycle after it has
  loaded a read (two cycles after the read issue), and the next load lands
  on the same edge as that take, so it is never seen.
- The core clock multiplexer's select stuck at 0 keeps the PLL clock in test
  mode. Only a run with ``test_mode`` high and ``test_clk`` running shows it,
  and no run toggles ``test_clk``: the design's description states no period
  for it in functional simulation. Such a run is left open.
