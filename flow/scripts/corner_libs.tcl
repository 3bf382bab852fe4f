# Cell and block views of the slow and fast corners

define_corners slow fast
# The platform's releases of the cell libraries, as the flow reads them. The
# folder also holds a later SIMPLE_RVT_FF, which differs in delays.
foreach {corner tag} {slow SS fast FF} {
  set libs [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_*VT_${tag}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_*VT_${tag}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_${tag}_nldm_220123.lib]
  foreach lib [lsort $libs] {
    read_liberty -corner $corner $lib
  }
  # A hardened block has a view for each corner.
  set macro_libs $::env(MACRO_LIBS)
  if {$corner eq "fast" && [info exists ::env(MACRO_LIBS_FAST)]} {
    set macro_libs $::env(MACRO_LIBS_FAST)
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
