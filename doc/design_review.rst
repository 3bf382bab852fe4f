Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second round of cases came later from
a reading of the plan alone. Each fault below was shown with a failing case;
the plan and then the specification were changed as the table says.

Test runs are the plusargs entries of the top-level testbench
(``+test=NAME``) and the cases of ``tests/gen_cases.py`` (``tests/cases/NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With contiguous column ownership a circuit-ordered window puts a
       layer's 64 blocks into one or two slices, about 32 each, so an
       iteration takes about 24 x 32 = 768 cycles.
     - serious
     - Columns are spread over the slices by a loadable column map (the
       interleave ``c mod 6`` for a uniform graph); the specification states
       the per-layer, per-slice edge bound of 11.
     - ``workload`` on case ``full``, which fails above 450 cycles an
       iteration; the generator prints its bound.
   * - R2
     - With Q leaving a FIFO in read order, a column shared by three
       consecutive layers can't be both written early and read late; with a
       real loop of about 21 cycles an iteration reaches 456 to 514 cycles.
     - serious
     - The update runs in write-rank order from the schedule, Q is addressed
       by slot, the loop is counted from its stages, and the generator keeps
       a column out of the next processed layer where the graph allows.
     - ``workload`` (case ``full``); case ``recur`` in run ``cases``.
   * - R3
     - Records carried no layer number: with layer order 0, 8, 16 and a slice
       empty in layer 8, its layer-16 record merged with the others' layer-8
       records and took the wrong syndrome row.
     - serious
     - Schedule entries carry the layer position, slices emit identity
       records for empty positions, and the top holds a 24-entry layer order
       and tags every merge stage with position and epoch.
     - Case ``small`` (permuted order, empty positions) in run ``basic``.
   * - R4
     - A FIFO that held only Q lost the old hard decision (Q = +3 is P = -2
       with R = -5, or P = +8 with R = +5), so flips could not be seen.
     - serious
     - Q is saturated to 8 bits and a ninth bit per lane keeps the hard
       decision as read; column, shift, slot and edge sit in a 64-entry table.
     - Case ``flip`` in run ``cases``.
   * - R5
     - The prior macros have no write mask, so a 32-bit load word would
       overwrite the rest of its row.
     - minor
     - A 320-bit row is assembled from ten load words and written once.
     - Every case loads its priors word by word; ``limit1`` decodes with a
       limit of 1 against the model.
   * - R6
     - On a stop with iteration limit 1, a record of the next iteration left
       in C1 stayed there, the row heads never held one layer in the next
       window, and the decoder hung.
     - serious
     - Records carry an epoch bit that changes at each window and stop, every
       stage drops stale epochs, and slices acknowledge a stop before the top
       clears the merge network.
     - Case ``limit1`` (two windows back to back) in run ``cases``.
   * - R7
     - A reset of one domain left the load FIFO's other pointer in place:
       after 20 drained writes a core reset made the write side see 20
       queued, and 12 later writes were lost.
     - serious
     - Either reset, or a loss of lock, clears both pointers through a
       request and acknowledge handshake, and the write side stays closed
       until both sides acknowledge.
     - Run ``lock_loss``; run ``cdc_resets`` (each reset alone at successive
       cycles of a transfer).
   * - R8
     - While the PLL is unlocked the core is in reset, yet aperture writes
       were queued; 17 writes blocked the write channel and a corrected PLL
       configuration could never be written.
     - serious
     - A core-in-reset flag is synchronized into the AXI domain, and aperture
       accesses then get SLVERR at once, so register writes always complete.
     - Run ``never_lock``.
   * - R9
     - The iteration limit and column count were AXI flip-flops used by the
       core: an AXI reset alone during readout cut the frame short.
     - serious
     - Both pass through the load FIFO and are latched at window start; the
       PLL configuration resets to the operating point.
     - Run ``axi_reset`` (mid-iteration and mid-readout).
   * - R10
     - In capture mode both domains ran on ``test_clk`` through trees 400 ps
       apart, so AXI-to-core paths missed hold on about 70 endpoints.
     - serious
     - No AXI test mux: the AXI domain shifts and captures on ``axi_aclk``
       from the tester, asynchronous to ``test_clk`` in every mode.
     - Sign-off timing in shift and capture modes at both corners (open until
       the first sign-off run).
   * - R11
     - Regfiles have every pin on one M4 edge and block M1 to M4, so columns
       stacked behind the first sent about 3,000 wires over it on M6, 98% of
       its tracks.
     - serious
     - Macro columns alternate with datapath slabs in data-flow order, every
       pin edge faces the slab that uses it, and only processed buses cross a
       column, on M6, kept below 60%.
     - Slice macro placement and global route, M6 use over each macro
       column (open until the slice routes).
   * - R12
     - The plan counted each shifter as one stage; with two stages each and
       registered macro outputs the loop is about 21 cycles, and two shared
       columns at each boundary gave 456 cycles.
     - serious
     - The loop is counted from the stage list in the specification, and the
       budget is shown on the real window.
     - As R2.
   * - R13
     - Two-deep C1 registers came to about 23,000 flip-flops, and with the
       syndrome buffer and the hold buffers on 2,665 SRAM inputs per slice the
       design landed far above 335,000 cells.
     - serious
     - C1 is one record deep and a slice holds its next record in its port
       register; hold buffers are counted in the slice budget; the spine's
       row taps are balanced to the slice's port-register latency.
     - Trial synthesis of both levels with cell counts by module; hold repair
       of the slice (open until the slice is routed).
   * - R14
     - The outline's heights added to 775 um on a 770 um die with no edge
       margin.
     - minor
     - The die is derived from the slice outline at first placement, near
       1 : 2.2, with margins.
     - The floorplan check against the outline.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The streams were timed to the core clock, which the PLL makes inside
       the block and which never left it; the controller sees only the
       asynchronous 100 MHz reference (1,350 / 100 = 13.5), so syndrome beats
       arrive at an arbitrary phase.
     - serious
     - The core clock leaves the block on ``synd_clk`` and ``corr_clk``,
       beside the streams, and both streams are timed against them.
     - Top-level SDC with generated clocks on the two ports; the testbench
       drives and samples the streams on them.
   * - S2
     - With ``lmin_ready`` registered on both sides as a level, a slice that
       emits an identity record right after another one while its row
       partner is stalled sees ready still high and treats the second record
       as taken; the row merge then waits for it forever.
     - serious
     - ``lmin_ready`` is a one-cycle acknowledgement of each capture, the
       slice holds its record until it arrives, and the top drops a record
       whose tag it has already captured.
     - Case ``small`` (slices empty at several positions) and case
       ``limit1`` (a slice without edges in two consecutive layers).
   * - S3
     - Settings written while the core was in reset reached the AXI
       registers but never the core, so after lock the core decoded with its
       own reset values while AXI read back others.
     - serious
     - Each time the load FIFO reopens, the AXI side sends every setting
       again before any aperture write, and the core starts no window until
       it has them.
     - Runs ``core_reset``, ``axi_reset``, ``never_lock`` and ``cdc_resets``
       read the settings back and decode with them.
   * - S4
     - With at most two layers outstanding, 11 edges a layer and a loop of
       about 21 cycles, an iteration takes about 504 cycles.
     - serious
     - Three layers may be outstanding, with the merged-result queue and the
       slot ring sized for them; the specification derives about 272 cycles
       before stalls.
     - ``workload`` on case ``full``.
   * - S5
     - Fixed interleaving ``c mod 6`` overflows a slice on a legal window:
       with even columns of weight 5 and odd of weight 3, slices 0, 2 and 4
       get 320 edges against 256.
     - serious
     - The column map is loadable; the generator balances edge counts per
       slice and per layer, and local columns follow global order so that
       the readout keeps the user's column order.
     - Case ``unbalanced`` in run ``unbalanced``.

Review of the merge loop change
-------------------------------

The first top-level layouts showed that the plan's stage list put a row pitch
of wire (about 270 um, 200 ps after the global route) into the same cycle as
a merge, whichever side of the pitch the merge stood on (layout runs decoder-16
to decoder-24). The merge loop was therefore changed: the row merge
now runs straight behind the slices' port registers into C1 beside the row,
C1 to C2 and C3 to C4 carry only wire, and the row sends to C2 on a credit.
The change was reviewed again from the requirements and the specification
alone, with these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The C1 capture enable combines both slices' valid and tag pins and
       fans out to the clock gates of all 64 lanes along the 260 um row;
       with assumed gate delays it needs about 423 ps of the top's 422 ps.
     - serious
     - None in the RTL yet. The path misses by about 200 ps at the global
       route (decoder-28 and decoder-29), from the epoch register through
       the tag compares into the capture clock gates. The planned fix is a
       copy of the epoch register beside each row and the enable computed
       in each lane group from its own copy of the port control.
     - Top layout runs from decoder-25 on.
   * - M2
     - The two-way merge now shares the boundary cycle with the slice's
       output. Taking the old C1 to C2 miss at face value, the merge alone
       would need up to 680 ps.
     - serious
     - None in the RTL yet. If the path misses, the alternative is a
       per-slice capture in C1, the row merge in C2 beside the row, a lift
       to C3 and the centre merge in C4 driving the slices' port registers
       across the pitch.
     - As M1.
   * - M3
     - A slice one layer ahead of its row partner finds its port register
       still busy when its next record is finished, while the following
       layer's edges enter the minimum tracker.
     - serious as written
     - Already in the RTL: a finished record waits in a spare register and
       the read side starts no layer while a record is short of the port.
       The rule is now stated in the specification.
     - Case ``ahead``, in which one slice of each of two rows waits on a
       recurring column at every layer while its partner runs ahead (about
       5,800 cycles with a record in both the port and the spare register);
       runs ``cases`` and ``stalls`` reach the same state for shorter
       stretches.
   * - M4
     - Every window runs with epoch 1, so after a stop the first record of
       the next window can equal the row's last captured tag and be dropped
       as a repeat, which hangs the decoder.
     - serious as written
     - Already in the RTL: the clear after a stop forgets the last tag, and
       the slice's stop clears ``lmin_valid``. Both are now stated in the
       specification, and the top never acknowledges a dropped record.
     - Case ``limit1`` (two windows back to back at iteration limit 1).
   * - M5
     - The identity record was given as "position 0", which reads as its
       tag and would hang a row at an empty position.
     - minor
     - The specification now gives write rank 0 and says the identity record
       is tagged like any other.
     - Case ``small``.
   * - M6
     - The row record, which needs a bit for the winning slice of the row,
       was not defined.
     - minor
     - The specification gives the 19-bit row record.
     - Bench runs at both levels against the reference model.
   * - M7
     - The merge network's flip-flop count was that of the old stage list.
     - minor
     - Sizes corrected from the next synthesis.
     - First synthesis figures in the specification.

Faults found after RTL freeze
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - One slice holds a 64-edge layer at position 1 whose first read
       (column 1) has write rank 63, after a one-edge layer on column 0 at
       position 0. The read writes its edge-table entry at slot
       (1 + 63) mod 64 = 0 over the older layer's entry before that layer's
       update has read it. The update then writes column 1, column 0's
       scoreboard bit is never cleared, and the decoder hangs. With two
       32-edge layers the same overlap loses a write-back instead.
     - serious
     - An edge is admitted only while its table entry, the layer's first
       slot plus its write rank, lies in slots that no older layer holds.
       The specification states the rule with the slot ring.
     - Cases ``heavy``, ``overtake`` and ``shuffle`` in run ``cases``.
