# Decoder placement settings and regions

source [file join [file dirname [info script]] place_settings.tcl]
source $::env(DECODER_REGIONS_TCL)
