Slice sign-off (slice-41 and slice-42)
======================================

The slice was taken through the whole sign-off command twice this round.
slice-41 was the routed slice of slice-40 with three fixes, and slice-42
the same flow on an outline sized for the partition utilization target.
slice-42 gave ``SIGNOFF PASS``.

slice-41
--------

Three faults of the earlier whole run were mended before it:

- The scan stitch cut the tie cell off ``scan_out[0]``, but the tie net
  also fed a prior memory's address pin and kept the port's name, so the
  final netlist read as if the port drove the memory (gate-level bench,
  equivalence and driver checks failed). The net is now renamed.
- The 16 scan outputs left straight from the last flop of each chain, since
  the flow buffers the ports before the chains exist (electrical, "a buffer
  at each port that switches"). The stitch now adds a buffer at each.
- The project's own drop analysis of the global-routed slice read 8.3 mV
  on VDD (1.32%) against the slice's 6.3 mV, at rows that end beside a
  memory column with up to 5 um of M1/M2 rail past their last via. The M5
  straps went from 5.4 to 2.7 um, after which the same analysis of the
  finished slice read 6.1 mV (0.97%).

With these, every check passed except two: the gate-level bench on the
synthesized netlist (run ``both_resets``, seed 2 and all ones), which failed
on a race in the bench's own protocol monitor and was fixed in the bench,
and ``record``, which had no file yet. The own floorplan check then read the
finished slice at 67.0% utilization (cells, taps and macros over the core)
against 62%, because the clock tree, hold buffers and repair add about 16%
to the synthesized cell area.

slice-42
--------

``flow/floorplan.py`` now sizes the core for 62% with that growth. The core
went from 122.1 to 132.1 um wide; the height stays at 270.3 um, set by the
memory stacks.

=========================  ===================  ===================
figure                     slice-41             slice-42
=========================  ===================  ===================
die (um)                   124.3 x 272.4        134.3 x 272.4
utilization, placed        63%                  58.7%
utilization, finished      67.0%                62.2%
setup, routed (ps)         +30.6                +37.5
hold, routed (ps)          +8.0                 +8.3
router violations          0                    0
=========================  ===================  ===================

Slack here is the flow's own report after extraction (setup at the slow
corner, hold at the fast one). The whole sign-off run on slice-42, at
commit fcc4ccb with the slice's pending rows removed, ended::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Lines from its report:

.. code-block:: text

    PASS  gatesim: 22 of 22
        synth/test=both_resets,ref_period_ns=10 | passes from seed1, seed2, seed3, ones
    PASS  rtl: 6 of 6
        registers | 19043 of 19043 registers' next states proved equal to the RTL
    PASS  routing: 5 of 5
        opens | 0 of 82674 signal nets open
    PASS  ir: 2 of 2
        drop/VDD | 0.73143 % (at most 1), 4.61 mV at u_variable_2.u_macro (97.708, 80.16)
        drop/VSS | 0.72143 % (at most 1), 4.55 mV at u_posterior_3.u_macro (58.108, 144.912)
    PASS  slack: 54 of 54
        setup/func/SS | 0.03727 ns (at least 0), gmin_data[943] to gmin_data_q[943]$_DFF_P_/D
        hold/func/SS | 0.025168 ns (at least 0), u_message.message[151]$_DFF_P_/QN to u_forward_fine.data_out[204]$_DFF_P_/SI
    PASS  clocks: 15 of 15
        port_skew/func/SS/core_clk | 0.010774 ns (at most 0.037035); 0 of 2572 port registers over
        slew/func/TT | 40.092 ps (at most 60); 0 of 19043 pins over
    PASS  coverage: 3 of 3 (lines 99.38%, branches 98.89%)
    PASS  mutants: 2 of 2 (28 of 30 caught, 19 of 20 in control logic)

Hold at the fast corner is the slice's smallest margin: 8.0 ps in func
mode. Flat timing of the top reads hold inside a block 4 to 6 ps worse than
the block alone, so the margin is thin. The antenna check has nothing to
judge, because the kit has no antenna rules, and the memories' timing views
are typical only, so paths through them are estimates. The routed slice
netlist was also proved equal to the RTL by the project's own equivalence
proof (``make equiv-final``).
