# The SPEF's parasitics when one is given, else the placement estimate; returns which.
proc read_parasitics {spef_file} {
  if {$spef_file ne ""} {
    read_spef $spef_file
    return "SPEF [file tail $spef_file]"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate"
}

# The database's path from the working folder, or its file name when it lies outside.
proc database_name {odb_file} {
  set path [file normalize $odb_file]
  if {[string first [pwd]/ $path] == 0} { return [string range $path [string length [pwd]/] end] }
  return [file tail $odb_file]
}
