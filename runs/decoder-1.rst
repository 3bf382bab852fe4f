Power grid and PLL ring (decoder-1)
===================================

The first decoder run stopped in the power grid step, which found M2
channels over the whole core that it could not repair (PDN-0178 and
PDN-0179). ``pdn_decoder.tcl`` ran pdngen itself, to clean up after it, and the flow
then ran it a second time over the finished grid. The grid script now only
defines the grid, and the clean-up (the temporary M8 and M9 obstructions
over the PLL ring, and the VDDA and VSSA bumps) went to
``pdn_decoder_post.tcl`` in the flow's post-grid hook.

The same run showed taps and end caps inside the PLL's keep-out, where the
grid could not reach them. The grid check found 343 of them cut off from
VDD, in 186 pieces around x = 48 um, y = 876 um.

Rows are cut only around macros, not around placement blockages, so the
decoder's macro Tcl now cuts every row back from the keep-out box before
the taps are placed.

In decoder-10 no VDD or VSS wire or via lies in or crosses the keep-out
(checked on the placed DEF), and VDDA and VSSA each have one pin on the
PLL's own M9 strap. The power grid check finds all four nets connected. The
drop was not computed, and whether signoff's grid and ir checks accept a
supply net whose only metal is the macro's own pin is open.
