First synthesis of the slice and the top
========================================

Both levels were synthesized alone at full size, at the slow corner (SS,
0.63 V, 100 C) with the LVT, RVT and SLVT cells, in func mode of their SDC.
Every register is kept as written and with its polarity, and every
instantiated clock gate stays. The slice's 32 memories are macros from the
kit's Liberty. At the top, the six slices and the PLL are black boxes, the
slices with the ports of ``rtl/slice/qldpc_slice.sv`` and no timing, and the
PLL with ``views/core_pll_slow.lib``. Synthesis aims at a late cell derate
of 10%, 5% beyond the SDC's, to leave room for what layout loses. Each run
takes about 10 s of CPU (``make synth``), and tools/README.rst tells how it
is set up. The figures below are from the committed RTL of all three
parts.

Results
-------

=============  ======  =========  =========  ===========  =====================
level          cells   registers  area um2   plan, limit  estimate at clock
=============  ======  =========  =========  ===========  =====================
qldpc_slice    54,839  19,043     18,465     50k, 100k    met by 2 ps
qldpc_decoder  72,418  23,706     13,074     35k, 70k     core missed by 43 ps,
                                                          AXI by 19 ps
=============  ======  =========  =========  ===========  =====================

The cell counts include the macros (32 in the slice, seven at the top) and
the clock gates (47 and 120). Buffers and ties are few before layout (112 in
the slice, 30 at the top). The estimate includes wires, the clock tree and
port buffers, at the 10% derate. The worst slack with ideal clocks and
unbuffered nets (``reports/results.txt``) is -462 ps in the slice and
-190 ps at the top, because high-fanout nets are left to layout repair.

Both netlists were proved equal to their RTL by the equivalence checker,
with ``scan_en`` and ``test_mode`` held at 0 and the macros, slices and PLL
compared at their pins. The slice took 12 s and the top 15 s.

Cells by module
---------------

Slice (``build/slice/synth/reports/cells_by_module.txt``):

===============================  ======
module                           cells
===============================  ======
``u_minimum``                    15,520
``u_message``                    12,701
``u_forward_coarse``, ``_fine``  4,122
``u_inverse_coarse``, ``_fine``  4,127
memory wrappers (32)             3,585
own logic and macros             14,784
total                            54,839
===============================  ======

Among the memory wrappers, ``u_posterior_*`` have 132 cells each,
``u_variable_*`` 117 or 118, ``u_check_*`` 68, ``u_prior_0`` 516,
``u_prior_1`` 100 and ``u_schedule`` 37. The slice's own logic is what
``qldpc_slice.sv`` writes itself, from the port registers to the scoreboard
and the slot table.

Top (``build/decoder/synth/reports/cells_by_module.txt``):

========================  ======
module                    cells
========================  ======
``u_spine/u_merge``       48,105
``u_spine/u_syndrome``    9,634
``u_spine/u_readout``     9,762
``u_spine/u_sequencer``   590
other spine logic         56
``u_load_path``           1,265
``u_load_fifo``           1,231
``u_axi``                 834
``u_clocking``            26
own logic and macros      915
total                     72,418
========================  ======

The top comes out at twice its plan, and the merge network alone exceeds
it. Its registers are the C1 to C4 stages of 64 lanes for six slices, which
the plan did not count in full. The size check allows 105,000 cells, so this
passes, but the top is already 3% above the 70,000 cells that its locked
limits plan.

Threshold voltages
------------------

Synthesis picks the flavour per cell from the three libraries. Shares are of
the standard cells, macros aside.

======  ==============  ==============
flavor  slice           top
======  ==============  ==============
LVT     4,571 (8.3%)    3,921 (5.4%)
RVT     47,017 (85.8%)  65,004 (89.8%)
SLVT    3,219 (5.9%)    3,486 (4.8%)
======  ==============  ==============

Without the extra 5% of derate the slice had 54,077 cells and 4.5% SLVT,
and met the estimate by 1 ps. A longer synthesis effort gave the slice
nothing and made the top's AXI miss worse, so it was not kept.

Constraints
-----------

Each SDC was run through ``signoff run ... --early`` on the netlist of its
level, in all three modes (``make early``).

=======  ==========================  ==========================================
level    verdict                     items
=======  ==========================  ==========================================
slice    FAIL (sdc)                  sdc 17 of 29, constrained 26 of 26,
                                     exceptions 3 of 3 (the case analyses)
decoder  PARTIAL (lock, exceptions,  sdc 31 of 31, constrained 16 of 16,
         constrained, sdc pass)      exceptions 14 of 14, no blanket
=======  ==========================  ==========================================

The slice fails ``sdc`` on input_delay, output_delay, driver and load in
every mode, because ``signoff/slice.limits.toml`` has no
``[[timing.port]]``:

.. code-block:: text

   fail input_delay/func: ctl_start, ctl_stop, gmin_data[0] and 1342 more:
     no [[timing.port]] gives input_ns (the SDC has [0, 0.4444] ns as written at SS)
   fail driver/func: clk, ctl_start, ctl_stop and 1343 more: driven by
     BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

A copy of the configuration in ``build/synth/scratch`` with the slice's own
port entry passed all 29 items:

.. code-block:: toml

   [[timing.port]]
   name = "*"
   input_pct = [0.0, 60.0]
   output_pct = [0.0, 60.0]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 10

``signoff/slice.toml`` needs the same entry. At the top, the slices have no
Liberty yet, so paths into and out of them were not judged.

Open points
-----------

* The top misses the core clock by 43 ps in the estimate, from
  ``corr_ready`` through the pop of the correction queue into the credit
  counter of ``u_readout``, inside the 330 ps that the port leaves.
  Registering ``corr_ready``, or choosing between a precomputed count up and
  count down with it, would shorten the path. ``synd_valid`` into the
  ``synd_ready`` register is the next path of this kind.
* The AXI clock is missed by 19 ps. In the runs on the earlier top RTL the
  worst AXI path ran from ``s_axi_awaddr`` through the address decode into
  the load FIFO entries. ``s_axi_awready`` is also a function of
  ``s_axi_awvalid`` and ``s_axi_wvalid``, so the port's input and output
  budgets (590 ps each) meet on one path with 17 ps to spare. A register on
  the write channel before the decode would remove both.
* The streams are timed against the core clock at the registers, as the
  locked limits require, and not against ``synd_clk`` and ``corr_clk``. The
  forwarded clocks are created on their ports, but the board's timing
  relative to them (one buffer after the core clock, less the tree) is not
  checked.
* Reads past the end of three-entry arrays (``layer_position``,
  ``layer_size``, ``layer_first``, ``layer_result`` in the slice and
  ``entry`` in ``qldpc_slice_message``) and of ``layer_order`` in
  ``qldpc_axi`` and ``qldpc_spine_merge`` give any value in the netlist and x in
  simulation. The equivalence check lets such an x take any value, but the
  sign-off checks of the RTL may not.
* The PLL's view has no arcs, so synthesis takes its output clock to depend
  on the divider inputs and reports races on the PLL configuration
  registers. These are not real.
