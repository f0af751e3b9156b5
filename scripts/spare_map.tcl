# Spare flops and latches listed in the spare map that flow/spares.tcl writes. A missing
# file, another header or a line that does not parse is an error.
proc spare_map_registers {file_name} {
  if {![file exists $file_name]} { error "$file_name not found" }
  set channel [open $file_name]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join {instance master x_um y_um orient inputs} \t]} {
    error "$file_name begins with '[lindex $lines 0]', not the map's header"
  }
  set registers {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![regexp {^spare_g\d\d_([a-z0-9]+)_\d+$} [lindex $fields 0] -> kind]} {
      error "$file_name: unreadable line '$line'"
    }
    if {$kind in {dff latch}} { lappend registers [lindex $fields 0] }
  }
  return $registers
}

# Whether the map lists as many spare flops and latches as the database holds, with the
# figure for the verdict.
proc spare_map_agrees {file_name count} {
  if {[catch {spare_map_registers $file_name} listed]} { return [list 0 "spare map: $listed"] }
  return [list [expr {[llength $listed] == $count}] "[llength $listed] in the spare map"]
}
