# Layout tool settings of the decoder level, sourced by the floorplan step

# The layout tool's repairs buffer nets into and over the hardened slices to
# sharpen their edges against crosstalk, which no limit of the design asks
# for. On the top that took 5,716 buffers after placement and 37,264 at the
# global route (RSZ-9972 on 1,777 and 31,043 nets), most of them on the merge
# buses in the spine. The setting is kept in the database for later steps.
set_signoff_parts -noise_cures 0
