# CORNERS
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach flavour {LVT RVT SLVT} {
  foreach {corner process} {slow SS fast FF} {
    foreach file [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                    OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                    SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$file
    }
  }
}

# The macros have a typical view only, which stands in both corners.
foreach corner {slow fast} {
  read_liberty -corner $corner $library_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $library_dir/fakeregfile_64x64.lib
}
