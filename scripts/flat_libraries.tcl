set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF typical TT} $::env(CHECK_CORNER)]
set mended_dir [expr {[info exists ::env(MENDED_LIB_DIR)] ? $::env(MENDED_LIB_DIR) : "build/flow-top/liberty"}]

# kit and mended sequential views
foreach vt {LVT RVT SLVT} {
  # the platform's releases: the kit also holds a later SIMPLE view of one corner, which the flow does not read
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set library $kit_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib.gz
    if {![file exists $library]} {
      error "$library is missing"
    }
    read_liberty $library
  }
  set sequential $mended_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  if {![file exists $sequential]} {
    error "$sequential is missing: the top's flow makes it with flow/lecc_top/mend_liberty.py"
  }
  read_liberty $sequential
}

# The SRAM has a typical view only, so it is read at every corner and the figures that rest on it are estimates.
read_liberty $kit_dir/fakeregfile_128x64.lib
