# Session of the metal-only ECO's netlist edit on release 1.1's hand-off database: the
# connections of eco/eco1/connections.tsv made by odb, the wires of every net that gains or
# loses a pin removed, and the database and its DEF written for the scratch route.
set base_odb $::env(ECO1_BASE)
set table_file $::env(ECO1_CONNECTIONS)
set out_dir $::env(ECO1_DIR)
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL eco1/edit: $message"
}

read_db $base_odb
set block [ord::get_db_block]

# SPARES OF THE MAP
set map {}
set channel [open $::env(ECO1_SPARE_MAP)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master x y orient inputs
  dict set map $name $inputs
}
close $channel

# TABLE
set rows {}
set channel [open $table_file]
if {[gets $channel header] < 0 || $header ne "instance\tpin\tnet\tfunction"} {
  puts "FAIL eco1/edit: $table_file does not begin with the table's header"
  exit 1
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] < 3 || [llength $fields] > 4} {
    puts "FAIL eco1/edit: unreadable line '$line'"
    exit 1
  }
  lappend rows [lrange $fields 0 2]
}
close $channel

# NETS CHOSEN BY RULE
# The clock is the leaf net on a named register's clock pin. The scan enable is the leaf of
# the scan_en tree whose driver stands nearest the spare flop.
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return NULL }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc nearest_scan_enable {flop_name} {
  set block [ord::get_db_block]
  set flop [$block findInst $flop_name]
  lassign [$flop getLocation] fx fy
  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {abs($dx - $fx) + abs($dy - $fy)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  puts [format "scan enable leaf %s, driver %.1f um from %s" [$best getName] [expr {$best_distance / 1000.0}] $flop_name]
  return $best
}

# EDIT
set touched {}
set used {}
set resolved [open $out_dir/connections.tsv w]
puts $resolved [join {instance pin net} \t]
foreach row $rows {
  lassign $row inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { fail "no instance $inst_name"; continue }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on $inst_name"; continue }
  if {[string match spare_* $inst_name]} {
    if {![dict exists $map $inst_name]} { fail "$inst_name is not in the spare map"; continue }
    if {$inst_name ni $used} { lappend used $inst_name }
  }
  if {[string match @clock:* $net_name]} {
    set net [pin_net [string range $net_name 7 end] CLK]
  } elseif {$net_name eq "@scan_enable"} {
    set net [nearest_scan_enable $inst_name]
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco1_* $net_name]} { fail "no net $net_name"; continue }
      set net [odb::dbNet_create $block $net_name]
    }
  }
  if {$net eq "NULL"} { fail "no net for $inst_name/$pin ($net_name)"; continue }
  puts $resolved [join [list $inst_name $pin [$net getName]] \t]
  # The tie nets, the spare gates and the kept nets of the scan_en tree are dont_touch, which
  # odb also applies to connections: lifted for the edit and set again after it.
  set old [$iterm getNet]
  set kept {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend kept $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    if {$old eq $net} { fail "$inst_name/$pin is already on [$net getName]"; continue }
    if {[string match spare_* $inst_name] && [$iterm isInputSignal] && ![string match spare_g*_tie* [$old getName]]} {
      fail "$inst_name/$pin was not tied ([$old getName])"
    }
    $iterm disconnect
    if {[lsearch -exact $touched [$old getName]] < 0} { lappend touched [$old getName] }
  }
  $iterm connect $net
  foreach object $kept { $object setDoNotTouch 1 }
  if {[lsearch -exact $touched [$net getName]] < 0} { lappend touched [$net getName] }
}

close $resolved

# CONNECTIVITY
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} { fail "net $name has $drivers drivers and $loads loads" }
}

if {$failures} { exit 1 }

# WIRES
# Every net that gains or loses a pin is routed again from its pins.
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setWireAltered 1
}

set channel [open $out_dir/touched_nets.txt w]
puts $channel [join $touched \n]
close $channel
# TABLE OF USED SPARES
# Instance, master and place as the spare map has them, and every signal pin's new net.
set channel [open $::env(ECO1_TABLE) w]
puts $channel [join {instance master x_um y_um orient connections} \t]
set units [$block getDbUnitsPerMicron]
foreach name [lsort $used] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend connections "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $channel [join [list $name [[$inst getMaster] getName] [format %.3f [expr {double($x) / $units}]] \
    [format %.3f [expr {double($y) / $units}]] [$inst getOrient] [join [lsort $connections] ,]] \t]
}
close $channel
puts "ECO1 EDIT [llength $used] spares used, [llength $touched] nets touched: [join $touched { }]"
write_db $out_dir/eco1_edit.odb
write_def $out_dir/eco1_edit.def
