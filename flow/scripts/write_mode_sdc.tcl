# Constraints of a finished level in one mode, written out whole

# The SDC takes its mode from SIGNOFF_MODE, and the port budgets count from
# the mean clock arrival over the extracted clock tree, so the slow corner's
# parasitics are read first.
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(MODE_SDC)
