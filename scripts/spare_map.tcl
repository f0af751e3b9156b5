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

# USED SPARES
# The spares that an ECO uses, read from its table, which SPARE_USED names: one row per
# used spare with the map's master, place and orientation and the spare's new connections.
# SPARE_USED unset or empty means no ECO, so that every spare is unused. A missing file,
# another header, a line that does not parse or a row that the map does not hold is an
# error.
proc spare_used_file {} {
  return [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
}

proc spare_used_rows {map_file} {
  set file_name [spare_used_file]
  if {$file_name eq ""} { return {} }
  if {![file isfile $file_name]} { error "SPARE_USED names $file_name, which is not found" }
  if {![file isfile $map_file]} { error "spare map $map_file not found" }
  set channel [open $map_file]
  set map_lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $map_lines 0] ne [join {instance master x_um y_um orient inputs} \t]} {
    error "$map_file begins with '[lindex $map_lines 0]', not the map's header"
  }
  set map {}
  foreach line [lrange $map_lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "$map_file: unreadable line '$line'" }
    dict set map [lindex $fields 0] [lrange $fields 1 4]
  }

  set channel [open $file_name]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [join {instance master x_um y_um orient connections} \t]
  if {[lindex $lines 0] ne $header} {
    error "$file_name begins with '[lindex $lines 0]', not '$header'"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields name master x y orient connections
    set pins [split $connections ,]
    if {[llength $fields] != 6 || ![regexp {^spare_g[0-9]{2}_[a-z0-9]+_[0-9]+$} $name] ||
        ![llength $pins] || [llength [lsearch -all -inline -not -regexp $pins {^[A-Za-z0-9_]+=[^\s=,]+$}]]} {
      error "$file_name line $number not understood: $line"
    }
    if {[dict exists $rows $name]} { error "$file_name line $number: $name listed twice" }
    if {![dict exists $map $name]} { error "$file_name line $number: $name is not in $map_file" }
    if {[list $master $x $y $orient] ne [dict get $map $name]} {
      error "$file_name line $number: $name is '$master $x $y $orient', the map has '[dict get $map $name]'"
    }
    set pin_names [lmap pin $pins {lindex [split $pin =] 0}]
    if {[llength [lsort -unique $pin_names]] != [llength $pin_names]} {
      error "$file_name line $number: $name lists a pin twice"
    }
    dict set rows $name [list $master $x $y $orient [lsort $pins]]
  }
  if {![dict size $rows]} { error "$file_name lists no spare" }
  return $rows
}

# The used spares are kept in spare_used, which spare_used_load fills once per session.
proc spare_used_load {map_file} {
  set ::spare_used [spare_used_rows $map_file]
  return [dict keys $::spare_used]
}

proc spare_used_connections {name} {
  return [lindex [dict get $::spare_used $name] 4]
}

proc spare_is_used {name} {
  return [expr {[info exists ::spare_used] && [dict exists $::spare_used $name]}]
}

# An unused spare is one of the spare_* cells that the ECO's table does not list. On a
# database that the spare check passes these are exactly the map less the table.
proc spare_is_unused {name} {
  return [expr {[string match spare_* $name] && ![spare_is_used $name]}]
}
