Decoder interface specification
===============================

This is what the decoder shows at its ports and registers. It is written to
be verified from: every rule that a testbench needs is stated here once, and
where two requests can meet on one address or resource the outcome is given,
or it is stated that the order is free.


Top-level ports
---------------

=====================  ===  =====  ==========  ==================================================
port                   dir  bits   clock       function
=====================  ===  =====  ==========  ==================================================
``ref_clk``            in   1                  100 MHz PLL reference
``axi_aclk``           in   1                  AXI clock, 675 MHz (100 MHz from the tester in test)
``test_clk``           in   1                  core clock in test modes, 100 MHz
``rst_n``              in   1      async       core reset, active low
``axi_aresetn``        in   1      async       AXI reset, active low
``synd_clk``           out  1                  core clock, forwarded for the syndrome stream
``synd_valid``         in   1      synd_clk    beat valid
``synd_ready``         out  1      synd_clk    beat taken when both are 1
``synd_data``          in   64     synd_clk    bit k: detector 64 r + k of block row r
``synd_last``          in   1      synd_clk    last beat of a window
``corr_clk``           out  1                  core clock, forwarded for the correction stream
``corr_valid``         out  1      corr_clk    beat valid
``corr_ready``         in   1      corr_clk    beat taken when both are 1
``corr_data``          out  64     corr_clk    bit k: decision of mechanism 64 c + k
``corr_last``          out  1      corr_clk    last beat of a window
``corr_converged``     out  1      corr_clk    the window converged
``corr_iterations``    out  8      corr_clk    iterations run, 1 to 255
``s_axi_aw*``          in   17     axi_aclk    ``awvalid``, ``awready`` (out), ``awaddr[16:0]``
``s_axi_w*``           in   32     axi_aclk    ``wvalid``, ``wready`` (out), ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``           out  2      axi_aclk    ``bvalid``, ``bready`` (in), ``bresp[1:0]``
``s_axi_ar*``          in   17     axi_aclk    ``arvalid``, ``arready`` (out), ``araddr[16:0]``
``s_axi_r*``           out  32     axi_aclk    ``rvalid``, ``rready`` (in), ``rdata[31:0]``, ``rresp[1:0]``
``test_mode``          in   1      static      1 in the scan modes: core on ``test_clk``, PLL bypassed
``scan_en``            in   1      test_clk    shift enable
``scan_in``            in   25     test_clk    chains 0 to 23 core (``test_clk``), chain 24 AXI (``axi_aclk``)
``scan_out``           out  25     test_clk    as ``scan_in``
=====================  ===  =====  ==========  ==================================================

Both streams are synchronous to the core clock, which leaves the block on
``synd_clk`` and ``corr_clk``. The syndrome source and the correction sink
run on those clocks as they see them at the block's pins, and every transfer
uses rising edges only:

=================  ===============================  ================================
stream             source and sink                   window at the block's pins
=================  ===============================  ================================
syndrome inputs    the source launches on a rising   valid from 370 ps after the
(``synd_valid``,   edge of ``synd_clk``, and the     launching edge of ``synd_clk``
``synd_data``,     block captures on the next one    until that edge's successor,
``synd_last``)                                       and held at least until the
                                                     launching edge itself (0 ps)
``synd_ready``     the block launches on a rising    changes at the earliest at the
                   edge of ``synd_clk``, and the     launching edge and settles at
                   source captures on the next one   most 370 ps before the next
``corr_ready``     the sink launches on a rising     as the syndrome inputs, with
                   edge of ``corr_clk``, and the     330 ps
                   block captures on the next one
correction         the block launches on a rising    changes at the earliest at the
outputs            edge of ``corr_clk``, and the     launching edge and settles at
                   sink captures on the next one     most 330 ps before the next
=================  ===============================  ================================

So the source may take up to 370 ps from its clock edge to the block's pins,
and it sees ``synd_ready`` 370 ps before the edge that captures it, which
leaves it the rest of the cycle for its own logic and setup. The correction
sink has 330 ps in the same way. AXI has 590 ps against ``axi_aclk``,
counted from the mean clock arrival at the AXI registers.


Syndrome stream
---------------

A window is a frame of beats, one block row each, in row order: beat ``r``
carries block row ``r``. The frame ends on the beat with ``synd_last`` set.
Only beats with both ``synd_valid`` and ``synd_ready`` at 1 are taken, and
``synd_valid`` may fall before its beat is taken.

* A frame of 24 beats is a full window.
* A frame that ends before 24 beats is a window whose missing rows are zero.
* Beats after the 24th of a frame, up to and including the one with
  ``synd_last``, are taken and dropped.

The syndrome buffer holds two windows. ``synd_ready`` is 0 while both are
full, while the core is in reset, and for at least one cycle after it.
Otherwise it is 1, at the latest one cycle after a buffer is freed. A
window's buffer is freed when its decode stops, before the first beat of that
window's correction frame. A window is decoded only once its frame has ended.


Correction stream
-----------------

Each window gives one frame of ``COLUMNS`` beats. Beat ``c`` carries block
column ``c``, and ``corr_last`` is set on beat ``COLUMNS - 1``.
``corr_converged`` and ``corr_iterations`` have the same value on every beat
of a frame. The beat is held unchanged while ``corr_valid`` is 1 and
``corr_ready`` is 0. Frames leave in the order in which their windows
arrived.

While ``corr_ready`` is held low, the readout stops, the next window does not
start, and once the syndrome buffer is full ``synd_ready`` falls. No beat is
lost or reordered.

A column mapped to slice 6 or 7 (which do not exist) gives a beat of zeros.


AXI4-Lite port
--------------

Addresses are byte addresses; the port ignores bits 1:0. Every AXI output
comes from a flip-flop. The port takes writes and reads in order and answers
each in the order taken. With ``bready`` (``rready``) held low it accepts
three writes (two reads) before it stops taking more, fewer only while a
write waits for room in the load FIFO or for the settings to be sent again
after the FIFO reopens. A master that keeps ``bready`` high can write every
cycle. A read never waits for writes. Its response follows in the cycle
after it is accepted, behind earlier read responses that wait for
``rready``.

Writes are applied in the order in which they are accepted. A read and a
write that are accepted in the same cycle are independent, and a read of a
register that a write changes in the same cycle returns the value before the
write. A read accepted once a write's response has been shown on ``bvalid``
returns the value after that write. A read accepted earlier may return
either value.

Register writes honour ``wstrb`` byte by byte. Bits outside a register's
fields read as 0 and are ignored on writes. A write to ``STATUS`` gets OKAY
and changes nothing. An aperture write must have all four strobes set, or it
gets SLVERR and is dropped. An aperture read, or an access to an address
that is not listed, gets SLVERR with data 0.

Registers
~~~~~~~~~

=========  ===============  ===  ===========  ============================================
address    name             acc  reset        fields
=========  ===============  ===  ===========  ============================================
0x00000    ``CONTROL``      RW   0x0          bit 0 ``enable``: windows are decoded
0x00004    ``ITER_LIMIT``   RW   0x14         bits 7:0, 1 to 255; a write whose bits 7:0
                                              are 0 stores 1
0x00008    ``COLUMNS``      RW   0x180        bits 8:0, 1 to 384; bits 8:0 of the write,
                                              after ``wstrb``, are clamped to 1 to 384,
                                              and higher bits are ignored
0x0000C    ``STATUS``       RO   (state)      bit 0 PLL locked; bit 1 core ready (core out
                                              of reset and load FIFO open), set at most
                                              39 cycles of ``axi_aclk`` plus 26 cycles of
                                              the core clock after a reset ends with the
                                              PLL locked; bit 2 loads pending (the FIFO
                                              holds writes not yet taken by the core)
0x00010    ``PLL_CONFIG``   RW   0x21B        bits 7:0 ``fbdiv``, bits 11:8 ``refdiv``;
                                              output = 100 MHz x fbdiv / refdiv. The
                                              output must lie between 100 MHz and
                                              1.35 GHz. The block works at any such core
                                              clock with ``axi_aclk`` at 675 or 100 MHz.
0x00080    ``LAYER_ORDER``  RW   p            24 registers, 4 bytes apart: bits 4:0 give the
 + 4p                                         syndrome row of position p; a value above 23
                                              selects an all-zero row
=========  ===============  ===  ===========  ============================================

``CONTROL``, ``ITER_LIMIT``, ``COLUMNS`` and ``LAYER_ORDER`` are the settings.
A settings write is passed to the core through the load FIFO, so its response
can wait while the FIFO is full. The core latches the settings at the start
of each window: a write during a window applies to the next one. Without a
reset in between, a write applies to every window whose last syndrome beat is
taken after a ``STATUS`` read that was accepted after the write's response
and returned bit 1 as 1 and bit 2 as 0. A write accepted after a window's
first correction beat applies only to later windows. Between the two, which
window it reaches is free.

A ``PLL_CONFIG`` write that changes the value makes the PLL relock, and
outside test mode the core is in reset until it has.

Apertures
~~~~~~~~~

Apertures are write-only. Their contents survive every reset.

=================================  =============================================
address                            contents
=================================  =============================================
0x01000 + 4c, c = 0 to 383         ``COLUMN_MAP``: bits 2:0, the slice of block
                                   column c
0x10000 + 0x2000 s + 64 j + 4 w    slice s prior, local column j (0 to 63), word
                                   w (0 to 9); word 9 writes the row
0x10000 + 0x2000 s + 0x1000 + 4 e  slice s schedule entry e (0 to 255)
0x10000 + 0x2000 s + 0x1400        slice s edge count (0 to 256)
=================================  =============================================

The local column of block column ``c`` is the number of columns below ``c``
that map to the same slice; a slice can hold at most 64. Prior words and
schedule entries are laid out as in the specification's section on the slice
memories. A prior row is written when its word 9 arrives, with words 0 to 8
as last written for any column, so each row must be written as words 0 to 9.

Aperture writes and settings pass through the load FIFO. The response of an
aperture write is OKAY once the write is queued. The core applies memory
writes only between windows, from the end of one window's readout to the
start of the next, so a queued write can wait for a window to finish. The
FIFO is in order, so settings behind a waiting memory write wait too.

While the core is in reset, as seen in the AXI domain, and until the load FIFO
has reopened, an aperture write gets SLVERR at once and is dropped. Register
writes always complete, during that time too.


Resets
------

A reset acts on clock edges (the flip-flops have no asynchronous reset), so
its clock must run. Each minimum length covers the three-stage reset
synchronizer, the registered reset fan-out to the slices (two stages), and the
longest pipeline that the reset must clear, with margin.

======================  ===================================================
reset                   minimum length
======================  ===================================================
``rst_n`` low           16 cycles of the core clock while the PLL is locked;
                        ``rst_n`` may rise before lock, because the core
                        stays in reset until the PLL has locked
``axi_aresetn`` low     16 cycles of ``axi_aclk``
======================  ===================================================

The FIFO handshake does not need to end within the reset, because the load
FIFO stays closed until it has. Neither pointer jumps: each side clears its
own pointer inside the handshake. So a write that was answered before a
reset may still be applied, up to the moment the other domain sees the
reset, or be dropped; software reloads what it wrote just before a reset.
Every write answered after the FIFO has reopened is applied, once and in
order.

===================================  ============================  ============================  ===================================
event                                AXI domain                    load FIFO                     core domain
===================================  ============================  ============================  ===================================
``rst_n`` low                        registers keep their values;  emptied (queued writes may    sequencer idle, syndrome buffer
                                     aperture writes get SLVERR    be lost); reopens after the   empty, running window and its
                                     until the FIFO reopens        handshake, then the settings  frame abandoned; ``synd_ready`` and
                                                                   are sent again                ``corr_valid`` 0; memories kept
``axi_aresetn`` low                  registers to their reset      emptied; reopens after the    a running window goes on with the
                                     values, PLL configuration to  handshake, then the reset     settings it latched; later windows
                                     1.35 GHz; no transfer taken   values are sent               use the reset values, so with
                                                                                                 ``enable`` 0 none starts
loss of lock (ignored in test mode)  as for ``rst_n``              as for ``rst_n``              as for ``rst_n``
both resets                          reset values                  emptied                       as for ``rst_n``
===================================  ============================  ============================  ===================================

No port accepts a transfer while the logic behind it is in reset:
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 while the AXI
domain is in reset, and ``synd_ready`` and ``corr_valid`` are 0 while the
core is. A reset reaches the ports within five cycles of its clock after its
input falls, and leaves them within five cycles after it rises. A transfer
offered in the first cycle after a reset ends waits until the port is ready
and then completes as usual. After an AXI reset the PLL relocks only if its
configuration had been changed.

The bound on ``STATUS`` bit 1 (Registers) comes from a core reset, the longer
case. It adds up the reset synchronizer and the core reset register (4 core
cycles), the core-in-reset flag's synchronizer into the AXI domain and the
write side's move to a request (4 cycles of ``axi_aclk``, and 2 more core
cycles where an earlier handshake was still running), the handshake's two
round trips up to the first push (6 core and 8 ``axi_aclk`` cycles), and the
resend of 28 words (control, iteration limit, column count, 24 layer order
entries and a marker) through the 16-word FIFO. Those take 27 cycles of
``axi_aclk`` to push, plus 14 core cycles for the core to free room for the
last 12. At 675 MHz and 1.35 GHz the bound is 77 ns.


Slice ports
-----------

Every slice port is registered on both sides of the boundary. ``LANES`` is
64.

==================  ===  ===========  =====================================================
port                dir  bits         function
==================  ===  ===========  =====================================================
``clk``             in   1            core clock
``rst``             in   1            synchronous reset, active high
``slice_id``        in   3            tied at the top: 0 NW, 1 NE, 2 W, 3 E, 4 SW, 5 SE
``lmin_valid``      out  1            a record is presented
``lmin_ready``      in   1            one-cycle acknowledgement of a capture
``lmin_data``       out  18 LANES     local-min record
``lmin_tag``        out  6            position (4:0), epoch (5)
``gmin_valid``      in   1            merged result, one cycle
``gmin_data``       in   20 LANES     merged result
``gmin_tag``        in   6            position (4:0), epoch (5)
``ld_valid``        in   1            load word for this slice
``ld_addr``         in   11           word address in the slice's aperture
``ld_data``         in   32           load word
``ctl_start``       in   1            pulse: start a window
``ctl_stop``        in   1            pulse: stop the window
``sts_iter_done``   out  1            pulse: every write of an iteration is done
``sts_flip``        out  1            with ``sts_iter_done``: a decision flipped in it
``sts_stop_ack``    out  1            pulse: the stop is complete
``hd_req``          in   1            readout request
``hd_col``          in   6            local column
``hd_valid``        out  1            decisions returned
``hd_data``         out  LANES        sign bits of the column's posteriors
``scan_en``         in   1            shift enable
``test_mode``       in   1            test mode
``scan_in``         in   16           scan chains
``scan_out``        out  16           scan chains
==================  ===  ===========  =====================================================

``ld_addr`` is the byte offset in the slice aperture divided by four: 0 to
1023 prior words (column ``addr[9:4]``, word ``addr[3:0]``), 1024 to 1279
schedule entries, and 1280 the edge count.
