# Shift-mode constraints of the top's scan input pass in the timing ECO

source $::env(ECO_BASE_SDC)

# Flat timing counts a port's delay from the mean clock arrival over the
# registers of both levels, which lies about 30 ps earlier at the slow
# corner than the mean over the spine's registers alone (decoder-52: 572.5
# against 604.4 ps), because the slices' registers are clocked earlier.
# A scan input reaches its first flop through one buffer, so that path met
# hold in the top alone and missed it by 0.2 ps at the fast corner in flat
# timing. This pass repairs it against the earlier reference.
set_input_delay {*}$core_outside -min -$::env(ECO_SCAN_HOLD_MARGIN) $core_scan_inputs
