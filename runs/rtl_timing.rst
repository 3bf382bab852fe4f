RTL timing and x fixes after the first synthesis
================================================

The first synthesis of the top (``runs/synthesis.rst``) missed the core
clock by 43 ps and the AXI clock by 19 ps in the layout estimate, and the
equivalence check had to let several reads past the end of an array take
any value. Both levels were synthesized again on the changed RTL with
``make synth-decoder synth-slice`` (same script and SDC, late derate 1.10),
and the figures below compare that run with one of the unchanged RTL.

Correction stream
-----------------

The credit counter of ``u_readout`` was updated by the pop of the
correction queue, which is a function of ``corr_ready``. With 330 ps of the
period spent outside the block, the port reached the counter through the
pop's fan-out and an add or subtract:

.. code-block:: text

   Endpoint u_spine/u_readout/credits[4]$_DFFE_PP_/D, slack -189.6236
   Startpoint corr_ready, rising edge of core_clk

A popped entry now returns its credit one cycle later, from a register.
The count can only read low for that cycle, so the room check stays safe
and no beat is lost or reordered under stalls. The ``stored`` counter, the
other endpoint of the same path, was replaced by comparing read and write
pointers that are one bit wider than the queue index. The pop still
advances the read pointer and loads the output register from
``corr_ready``, and that is now the latest path from the port.

AXI port
--------

``s_axi_awready`` and ``s_axi_wready`` were functions of ``awvalid``,
``wvalid`` and ``bready``, and ``arready`` of ``rready``, so the input and
output budgets of 590 ps met on one path. The aperture decode also ran from
``s_axi_awaddr`` into the load FIFO write.

Every AXI output now comes from a flip-flop. Each write channel keeps what
it took in its own register until the other half has arrived and the write
is done, and its ready is the registered inverse of that state. The write
and read responses have a spare entry behind ``bvalid`` and ``rvalid``, so a
write can finish while the previous response still waits. A write that goes
to the load FIFO is answered once its word is in a posted register, and the
FIFO is written from that register in a later cycle. The posted word counts
as a pending load in ``STATUS``.

The address is still decoded in the cycle in which it is accepted, into the
response, the registers and the posted word. The interface answers a write
in the next cycle, so that a master that waits for each response before the
next write can still write every cycle (the testbench checks 24 such writes
in at most 32 cycles). Registering the address ahead of the decode would
add a cycle to every response.

Results
-------

Slack is the layout estimate of synthesis (FLOW-040) and, in brackets, the
timing with ideal clocks and unbuffered nets, in ps.

==================================  ========================  ========================
item                                before                    after
==================================  ========================  ========================
top, ``core_clk``                   -43                       +3 (all clocks)
top, ``axi_clk``                    -19                       met
``corr_ready`` to ``credits[4]``    latest path (-189.6)      no such path
worst from ``corr_ready``           ``credits[4]`` (-189.6)   ``read_pointer[2]`` (-51.4)
worst from AXI inputs               ``s_axi_awaddr[4]`` to    ``s_axi_wvalid`` to
                                    ``layer_order`` (-114.1)  ``layer_order`` (-37.7)
AXI input to output                 ``s_axi_wvalid`` to       none
                                    ``s_axi_awready``
latest path of the top              ``corr_ready`` to         ``u_readout`` answer to
                                    ``credits[4]``            queue entry (+3)
slice                               +2                        +2
top cells, registers                72,418, 23,706            66,676, 23,797
slice cells, registers              54,839, 19,043            54,980, 19,043
==================================  ========================  ========================

The top lost 5,700 cells, nearly all in ``u_merge`` (48,105 to 38,696),
whose logic did not change. Synthesis had spent them while the clock was
missed elsewhere, and the SLVT share fell from 4.8% to 1.0%. The slice keeps
its stages and registers.

Reads past the end of arrays
----------------------------

The three-entry layer tables of the slice and the merged-result queue of
``qldpc_slice_message`` are read with a two-bit index that never reaches 3.
They are now read through a two-level choice that gives entry 2 for index
3. The layer order in
``qldpc_axi`` and ``qldpc_spine_merge`` and the column map in
``qldpc_spine_readout`` are read by comparing the index with each entry, so
positions above 23 give 0 (AXI) or 31 (merge, a zero syndrome row), and
columns above 383 give slice 7, as before.

``make equiv`` passes on both levels (exit 0). The reference of the slice
now has no x finding. That of the top keeps ``x Const`` and ``x Index``
without a place, from the default arms of choices that are written with an
enable and from selects in the syndrome buffer, sequencer and load FIFO that
stay in range or are guarded. As a check of the remaining x, both jobs
were also run with ``golden_x: free``:

=========  ===============================  ==========================
level      before                           after
=========  ===============================  ==========================
slice      inconclusive (exit 2), 711 s     equivalent, 5,950 points
top        inconclusive (exit 2), 88        equivalent, 8,676 points
           points differ
=========  ===============================  ==========================

Checks
------

Verilator lint with ``-Wall`` gives the same warnings as before (the PLL
stub and unused package constants). The bench passes all eleven runs
(``signoff run signoff/decoder.toml --only design,bench``, 285 cycles an
iteration), and ``make xcheck`` passes. Synthesis now warns (FLOW-064) that
from power-up the netlist gives x at the check memories' inputs where the
RTL has a value. The x comes from the merged-result queue entries of
``qldpc_slice_message``, which have no reset, as before. The warning did
not appear while the out-of-range reads gave x in the RTL too.
