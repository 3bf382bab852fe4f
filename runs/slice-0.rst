Stand-in netlist (slice-0)
==========================

Before synthesis had delivered, the scripts were brought up on a generated
netlist with the slice's ports, its 32 memories under wrapper-like names,
about 9,000 flops and some NAND logic (23,000 cells). It is not part of the
project and was not kept.

Two things were settled on it. First, the database cannot swap a DFFHQN for
an SDFH in place, because the masters differ in pins (ODB-0045, and the flop
keeps its master). ``scan_swap.tcl`` therefore destroys each flop and
creates its twin under the same name on the same nets.

Second, the hold-buffer strips along the memories' pin edges were first
partial blockages at 20% density. Detailed placement then failed its check
(DPL-0033), because 3,660 taps and end caps, which are fixed, already stood
inside them.

The strips became soft blockages, 3.24 um wide. Global placement keeps
cells out of them, and legalization may use them. On slice-8 the strip
beside the posterior column holds 663 cells against 1,715 in the 3.24 um
beside it, so it is far from empty. Whether it leaves enough room for the
hold buffers stays open until the tree and hold repair have run.
