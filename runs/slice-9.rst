Memory straps and the slice's drop (slice-9)
============================================

The slice's supply budget is 1% of 0.63 V, 6.3 mV. A static analysis of
VDD on slice-8's placed database, fed at its M6 pins, with the default
activity and the memories' Liberty power, gave:

====================================  ==========  ===============  ===========
grid                                  worst (mV)  worst cell (mV)  worst macro
====================================  ==========  ===============  ===========
as in slice-8                         12.3        6.5              posterior 7
M5 at 2.7 um everywhere               8.9         5.5              posterior 7
M6 at 10.8 um                         44.7        --               --
memories with their own M5 at 1.8 um  7.8         6.5              check 1_5
both of the above M5 changes          7.8         5.5              check 1_5
====================================  ==========  ===============  ===========

The worst points were the regfiles, whose M4 rails met only one or two of
the core's M5 straps. slice-9 gives the memories' grids their own M5 straps
at 1.8 um, joined to M4 below and M6 above. On slice-9's own placement the
worst drop is 7.9 mV (1.26%), on a cell near the low prior.

These figures overstate the memories. At the default activity their
Liberty gives 226 mW of the slice's 302 mW, where the limits take 1 mW for
each regfile and at most 1.8 mW for each RAM. The drop that counts comes
from signoff's workload power and was not computed. Denser core M5 straps
(2.7 um) would take another 1 mV off the cells, at 8% of the M5 tracks, and
are the next step if signoff's ir check fails.

Routing moved little (total overflow 9,938 to 10,824, of which M5 has 556),
and placement slack stayed within the scatter of slice-6 to slice-8.
