set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

# SESSION
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : ""}]
set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : ""}]
set odb_file [expr {[info exists ::env(PORT_ODB)] ? $::env(PORT_ODB) : ""}]
set spef_file [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
set run "$mode/$corner"
if {$corner ni {slow typical fast} || $mode ni {func shift} || ![file isfile $odb_file] || ![file isfile $spef_file]} {
  verdict 0 port-slew/$run "needs FLOW_CORNER slow, typical or fast, PORT_MODE func or shift, and existing PORT_ODB and PORT_SPEF"
  exit 1
}

# Every cell pin of the kit has a max_transition of 320 ps at all three corners. An output
# port has no Liberty limit of its own, so the pin limit is applied to it.
set limit 320.0
set shown 10

if {[catch {
  # LIBRARIES
  # The flow reads the slow and fast corners only (flow/libraries.tcl), so each corner's
  # files are read here. The macros have a typical view only.
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                    OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                    SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
      read_liberty $library_dir/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} { read_liberty $library_dir/$macro.lib }

  # DESIGN
  read_db $odb_file
  set ::env(FRL_ROOT) [pwd]
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  puts "PORT SLEW $mode mode, $corner corner, [file tail $odb_file], SPEF [file tail $spef_file] (ps)"

  # ANNOTATION
  # A SPEF of another database reads with warnings only, and its nets would then be timed
  # without wires, so a port whose driver the SPEF leaves unannotated fails.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no summary in report_parasitic_annotation"
  }
  set unannotated_pins {}
  foreach line [split $annotation \n] {
    lappend unannotated_pins [string trim $line]
  }

  # SLEWS
  if {![llength [all_outputs]]} {
    error "no output port in the design"
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
          set driver_pin [$driver getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    if {$driver eq ""} {
      verdict 0 port-slew/$run/$name "no driver"
      continue
    }
    if {$driver_pin in $unannotated_pins} {
      verdict 0 port-slew/$run/$name "driver $driver_pin has no parasitics in the SPEF"
      continue
    }
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
      verdict 0 port-slew/$run/$name "no slew figure (\"$slew\")"
      continue
    }
    set pin [$bterm getBBox]
    set cell [$driver getBBox]
    set distance [expr {(abs([$pin xMin] - [$cell xMin]) + abs([$pin yMin] - [$cell yMin])) / double($units)}]
    lappend rows [list $name $slew [$driver getName] [[$driver getMaster] getName] $distance]
  }
  # WORST PORTS
  set rows [lsort -real -decreasing -index 1 $rows]
  set over [lmap row $rows {expr {[lindex $row 1] > $limit ? $row : [continue]}}]
  foreach row [lrange $rows 0 [expr {max($shown, [llength $over]) - 1}]] {
    lassign $row name slew driver master distance
    puts [format "worst %s %-16s %6.1f ps, driven by %s (%s) %.1f um from its pin" $run $name $slew $driver $master $distance]
  }
  if {[llength $rows]} {
    lassign [lindex $rows 0] name slew
    set worst [format "worst %.1f ps at %s" $slew $name]
    if {[llength $over]} {
      verdict 0 port-slew/$run [format "%d of %d output ports over %.0f ps, %s" [llength $over] [llength $rows] $limit $worst]
    } else {
      verdict 1 port-slew/$run [format "%d output ports at most %.0f ps, %s" [llength $rows] $limit $worst]
    }
  }
} message]} {
  verdict 0 port-slew/$run "could not be measured: [lindex [split $message \n] 0]"
}

if {$failures} {
  puts "PORT SLEW $run FAILED: $failures items"
  exit 1
}
puts "PORT SLEW $run PASSED"
