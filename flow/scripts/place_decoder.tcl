# Decoder placement settings and regions

source [file join [file dirname [info script]] place_settings.tcl]
source $::env(DECODER_REGIONS_TCL)

# Core clock mux
# The setup repair copied the mux that joins the PLL and test clocks, and the
# copy's test clock input reached 326 ps of slew at sign-off (decoder-30). The
# tree below the mux is the clock tree's own work.
set_dont_touch [get_cells u_clocking.u_core_clock_mux.u_mux]
