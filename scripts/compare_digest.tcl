set reference_file [expr {[info exists ::env(DIGEST_REFERENCE)] ? $::env(DIGEST_REFERENCE) : ""}]
set shown_limit 20

proc read_digest {file} {
  if {![file isfile $file] || [catch {exec gzip -dc $file} text]} {
    puts "FAIL digest: cannot read the digest ($file)"
    exit 1
  }
  set header {}
  set rows {}
  set in_rows 0
  foreach line [split $text \n] {
    set fields [split $line \t]
    if {$in_rows} {
      if {[llength $fields] != 6} {
        puts "FAIL digest: unparsed line of $file: $line"
        exit 1
      }
      dict set rows [lindex $fields 0] [lrange $fields 1 end]
    } elseif {$line eq "instance\tmaster\tx\ty\torient\tstatus"} {
      set in_rows 1
    } elseif {[lindex $fields 0] eq "base_layer"} {
      dict set header "base_layer [lindex $fields 1]" [lrange $fields 2 end]
    } elseif {[llength $fields] == 2} {
      dict set header {*}$fields
    } else {
      puts "FAIL digest: unparsed header line of $file: $line"
      exit 1
    }
  }
  if {![dict size $rows] || ![dict exists $header base_hash]} {
    puts "FAIL digest: $file has no instances or no base hash"
    exit 1
  }
  return [list $header $rows]
}

# DIGESTS
# The reference is read first, so that a missing one fails before the database is read.
lassign [read_digest $reference_file] reference_header reference_rows
source [file join [file dirname [info script]] placement_digest.tcl]
lassign [read_digest $digest_file] header rows

# DIFFERENCES
set differences {}
set counts {}
proc differ {kind text} {
  global differences counts
  dict incr counts $kind
  lappend differences "$kind $text"
}

dict for {key value} $reference_header {
  if {![dict exists $header $key]} {
    differ header "$key: $value, now missing"
  } elseif {[dict get $header $key] ne $value} {
    differ header "$key: $value, now [dict get $header $key]"
  }
}
dict for {key value} $header {
  if {![dict exists $reference_header $key]} { differ header "$key: new, $value" }
}

dict for {name fields} $reference_rows {
  if {![dict exists $rows $name]} {
    differ removed "$name [lindex $fields 0]"
    continue
  }
  lassign $fields master x y orient status
  lassign [dict get $rows $name] now_master now_x now_y now_orient now_status
  if {$now_master ne $master} { differ re-mastered "$name $master, now $now_master" }
  if {$now_x != $x || $now_y != $y} { differ moved "$name $master from $x $y to $now_x $now_y" }
  if {$now_orient ne $orient} { differ re-oriented "$name $master $orient, now $now_orient" }
  if {$now_status ne $status} { differ status "$name $master $status, now $now_status" }
}
dict for {name fields} $rows {
  if {![dict exists $reference_rows $name]} { differ added "$name [lindex $fields 0] at [lrange $fields 1 2]" }
}

# VERDICT
set compared "[dict size $reference_rows] instances and the base hash of $reference_file"
if {![llength $differences]} {
  puts "PASS digest: $compared equal in [file tail $odb_file] and [file tail $gds_file]"
  exit 0
}
foreach line [lrange $differences 0 [expr {$shown_limit - 1}]] {
  puts "  $line"
}
if {[llength $differences] > $shown_limit} {
  puts "  ... [expr {[llength $differences] - $shown_limit}] more differences in $digest_file"
}
puts "FAIL digest: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }] against $reference_file"
exit 1
