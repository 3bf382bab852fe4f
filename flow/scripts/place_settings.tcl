# Placement settings

# Timing-driven placement estimates clock wires on M5, where the tree will
# run, because the platform's average (about 51 ohm/um against 19 on M5)
# makes clock nets look far slower than they will be.
set_wire_rc -clock -layer M5
