Mutation check of the top-level bench
=====================================

The sign-off command's mutation check reads the RTL through Yosys, plants
one mutant at a time and runs the eleven bench runs against each. It needs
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

=============================  =========================  ====================
run                            all modules                control logic
=============================  =========================  ====================
first full run (load path      24 of 30 (one more proved  8 of 8 drawn, passed
kept)                          equal)
after the load path fix        25 of 30                   passed
after the new cases            27 of 30                   19 of 20
=============================  =========================  ====================

The survivors of the first runs came from uniform priors (+9 on every
mechanism, so a lost prior word or sign bit changed nothing), from no case
reaching a posterior sum of -128 before clipping, and from prior words that
arrived one row at a time, so that a register loading on the wrong word still
held the right value. The cases now draw priors at random per mechanism,
send prior words to the slices in turn, and a new case (``clip``) makes
``Q + R_new`` exactly -128 in two columns. Those mutants are now caught.

These survivors remain, and no port shows them:

- The centre stage's epoch compare stuck at 1. A stale record can be in the
  centre register only at a stop, while the broadcast is held, and the clear
  that follows empties it.
- Schedule write data bit 26 stuck at 1. Bits 31 to 24 of a schedule entry
  are unused.
- A constant in the flush of a slice's layer size. Every layer writes its
  own size at its first read before it is read.
- A bit of the issue index in the slice's edge-count compare. It changes
  only when identity records issue, by a cycle or two, which no port fixes.
- The reference clock inverted at the PLL. The model measures only the
  reference period, so the core clock moves by half a reference period,
  which the interface leaves free.

At the slice level, tested through the top-level bench, the check passes;
its survivors are the layer-size flush above, the slice's epoch toggle at a
window start stuck at one value, and a constant in the stop of the read
side. Better tests for these are open.
