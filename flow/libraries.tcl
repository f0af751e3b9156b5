# CORNERS
# Both corners, or the one that FLOW_CORNER names. A divided clock's latency mixes the
# corners in a session that holds both, so reports of the tree read one corner at a time.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER) [dict get $corners $::env(FLOW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach flavour {LVT RVT SLVT} {
  dict for {corner process} $corners {
    foreach file [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                    OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                    SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$file
    }
  }
}

# The macros have a typical view only, which stands in both corners. With both corners in
# one session, the fast one reads the flow's copy under another library name, since a
# second read of the same library is skipped.
foreach corner [dict keys $corners] {
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    if {$corner eq "fast" && [llength [dict keys $corners]] > 1} {
      read_liberty -corner fast build/flow/macros/${macro}_fast.lib
    } else {
      read_liberty -corner $corner $library_dir/$macro.lib
    }
  }
}
