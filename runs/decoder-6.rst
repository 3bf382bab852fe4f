Chains from north to south (decoder-6)
======================================

decoder-2 to decoder-4 swapped the top's flops but left them unstitched,
with SI open and the slices' scan pins tied. decoder-5 stitched them. Chain
24 took the 1,049 flops clocked from ``axi_aclk``, and chains 0 to 23 each
took a band of the spine's 22,651 core flops followed by four slice chains.
Slices were taken in order, so chain 3 ended in the north row on
``u_slice0``, far from its ``scan_out`` pin on the south edge::

  core_clk -697.5 u_slice0 scan_out[3]
  core_clk -581.4 scan_in[23] u_load_path.ld_data[186]$_DFF_P_

In decoder-6 the core chains run from the north edge to the south edge.
Chains 0 to 11 serve the west column and 12 to 23 the east. The slice
chains of a column are dealt out in turn, row by row, so each core chain
takes them from north to south and ends in the south row, and it takes its
share of the spine's flops in each row's band before that row's slice
chains.

=========  ================  ===================  ===========================
run        WNS (ps)          TNS (ps)             worst path
=========  ================  ===================  ===========================
decoder-5  -697.5            -91,182              slice scan_out to port
decoder-6  -278.9            -77,286              synd_valid to synd_ready
=========  ================  ===================  ===========================

The remaining worst paths are ports and the merge network, see
``decoder-8.rst``.
