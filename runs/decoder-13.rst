Stream ports and merge control at the top (decoder-13 to decoder-15)
====================================================================

decoder-13 placed the RTL with registered AXI outputs and the shortened
correction credits. The slice views and the slice floorplan were those of
slice-10. The worst core paths all ran from a stream port or a slice pin a
long way into the spine, because the logic behind each port is placed with
the state it feeds rather than beside the pins::

  -248.4  synd_last -> u_spine.u_syndrome.synd_ready
  -191.7  synd_valid -> u_spine.u_syndrome.fill_row[3]
  -174.4  u_slice5 (lmin_tag) -> u_spine.u_merge.lmin_ready[5]
  -162.0  corr_ready -> u_spine.u_readout.read_pointer[3]
  -156.0  u_spine.u_sequencer.iter_limit[0] -> ctl_stop[4]
  -146.0  row_record (south row, C2) -> g_centre[*].u_lane.result (C3)

The syndrome index is already taken from the middle row's C1 tag
(``capture_tag[2]``), so the path across two rows of decoder-12 is gone. Its
register is placed beside the syndrome buffer and still misses by about
100 ps (see below).

Changes
-------

* The syndrome stream enters an input register. The framing and the row
  writes work on that register. ``synd_ready`` stays a flip-flop, and it is
  decided for the beat after the one entering the register, so that a last
  beat in the register closes its window before the next beat is accepted.
  Only ``synd_valid``, ``synd_last`` and the ready flop itself reach the
  ready decision from the pins.
* The correction queue pops into an output stage with a spare register.
  The pop depends only on the spare being empty, so ``corr_ready`` stays
  within the output stage.
* The iteration limit compare is registered, because the count and the
  limit are steady for many cycles before a decision.
* A slice record is captured only into an empty C1 register. Before, the
  capture also waited on that register emptying in the same cycle, which
  ran through the centre handshake of all three rows. A slice that is
  ahead of its row partner now waits one more cycle, and the measured
  iteration stays at 285 cycles.

Results
-------

Slack in ps after placement with ideal clocks at the slow corner, after the
global route in brackets.

=========================  ================  ================  ================
item                       decoder-13        decoder-14        decoder-15
=========================  ================  ================  ================
WNS, all groups            -248.4 (-240.5)   -372.1 (-261.5)   -203.8 (-278.3)
TNS (ns)                   -132.9 (-123.4)   -69.8 (-63.2)     -70.8 (-50.7)
``synd_ready`` flop        -248.4            -203.5            -203.8
``corr_*`` outputs         -144.5            -372.1            above -94
``lmin_ready[5]``          -174.4            above -130        -109.8
centre merge ``result``    -146.0            -162.8            -112.5
``syndrome_index``         -124.5            above -130        -117.5
AXI clock                  -49.0             -24.5             met
=========================  ================  ================  ================

In decoder-14 the correction output registers were placed in the middle of
the spine, next to the queue, and missed the output budget by 372 ps. The
correction pins are on the south edge, under slice 4. decoder-15 placed
them near the pins. A figure given as "above" is outside the worst 20
endpoints of its group.

Open paths
----------

* ``beat_valid`` to ``synd_ready`` (-203.8). The input register is placed
  beside the 3,072-bit buffer, not beside the north pins, and the ready flop
  is pulled to the pins. The placer needs the port registers held near the
  pins (a small region for the input and output stages only, unlike the
  module fences of decoder-8).
* Slice pins to ``lmin_ready`` (-109.8), now local to each slice but
  still about 300 ps of wire from the slice pins to the capture logic.
* C2 to C3 of the merge (-95 to -113, over 200 endpoints). The south and
  north rows' C2 registers sit beside their rows, so the row pitch falls on
  the centre merge's logic.
* ``capture_tag[2]`` to ``syndrome_index`` (-117.5), through the order
  lookup, with the index register placed by the buffer.
* The scan enable reaches the AXI and load FIFO flops under the core to AXI
  crossing bound of the SDC, which overrides its four-cycle multicycle.
  These paths (-150 to -195) are not functional paths.

Every run used ``make -C flow place-decoder`` with the slice's floorplan
and views of slice-10 read from outside ``build/slice``, where they were
missing. Nothing was run past the global route.
