# SHIFT CONE
# Only the cells that can reach a scan input, a scan enable, a clock or a reset pin of a flop
# or latch, or a scan output, are written. The cone stops at flop and latch outputs, and at
# clock-gate enables, which test_mode overrides. Everything else is removed, so its nets are
# left undriven and read as X: a chain that depends on functional logic then fails instead of
# passing by chance. Unused spare flops and latches start no cone, since they stand off the
# chains with every input tied; a spare that the ECO's table lists is a functional cell.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. scripts spare_map.tcl]
if {[catch {spare_used_load flow/spare_map.tsv} used]} {
  puts "SHIFT CONE ERROR: $used"
  exit 1
}
if {[llength $used]} {
  puts "used spares: [llength $used] in [spare_used_file], [join [lsort $used] {, }]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

set pending {}
set kept [dict create]
foreach inst [$block getInsts] {
  if {[spare_is_unused [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  switch -glob $master {
    SDFH*      { set pins {SI SE CLK} }
    DLL*       { set pins {D CLK} }
    DFFASRHQN* { set pins {D CLK RESETN SETN} }
    default    { continue }
  }
  dict set kept [$inst getName] 1
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "SHIFT CONE ERROR: [$inst getName]/$pin unconnected"
      exit 1
    }
    lappend pending [$iterm getNet]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
}

while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [driver_of $net]
  if {$driver eq "" || [dict exists $kept [$driver getName]]} continue
  dict set kept [$driver getName] 1
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[string match ICG* [[$driver getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} continue
    lappend pending [$iterm getNet]
  }
}

# The spare gates and tie nets are dont_touch, and odb will neither destroy such a cell nor
# disconnect a pin from such a net, so the mark is lifted here, in this session's copy only.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "shift cone: [dict size $kept] cells kept, $removed removed"
write_verilog $::env(SCAN_NETLIST)
