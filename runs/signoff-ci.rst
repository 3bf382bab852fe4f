Sign-off checks that CI runs
============================

These are the lines of the sign-off command from a clean checkout of commit
cd2fbf6 run as CI runs it (``.ci/run``, about 23 minutes on this machine).
The whole ``make ci`` exited 0. No whole sign-off run has been made, because
neither level is routed.

Top level, ``signoff run signoff/decoder.toml --only lock,design,bench,mutants``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        16 of 16 items passed, 52 s
  PASS  mutants      2 of 2 items passed, 562 s
          note: survivor 0 (all): rtl/spine/qldpc_spine_merge.sv:74: u_spine.u_sequencer.epoch stuck at 1
          note: survivor 3 (all): rtl/qldpc_ram256x32.sv:16: u_slice3.ld_data_q[26] stuck at 1 at pin wd_in
          note: survivor 22 (all): rtl/top/qldpc_decoder.sv:61: ref_clk inverted at pin ref_clk of u_pll

Slice, the same checks, tested where it stands in the top::

  PASS  bench        14 of 14 items passed, 55 s
  PASS  mutants      2 of 2 items passed, 180 s
          note: survivor 13 (all): rtl/slice/qldpc_slice.sv:396: constant inverted in the flush of layer_size
          note: survivor 15 (all): rtl/slice/qldpc_slice.sv:94: '!epoch' stuck at 1 at a window start
          note: survivor 104 (control): rtl/slice/qldpc_slice.sv:97: constant inverted in the stop of running

Early checks on the placed DEFs (``signoff run --early``), slice then top::

  PASS  placement    2 of 2 items passed      (taps: 63,865 of 63,865 cells)
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          29 of 29 items passed

  PASS  placement    2 of 2 items passed      (taps: 92,252 of 92,252 cells)
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
          note: timed by set_max_delay alone, with no port budget: axi_aresetn, rst_n
  PASS  sdc          31 of 31 items passed

The survivors are explained in ``mutants.rst``; the three at the slice
(the epoch toggle at a window start, the stop of the read side, the
layer-size flush) have no better test yet.
