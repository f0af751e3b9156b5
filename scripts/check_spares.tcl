set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
}

# A verdict on a list of offenders, which names the first five of them.
proc verdict_list {item offenders passed_detail failed_detail} {
  set shown [join [lrange [lsort -dictionary $offenders] 0 4] ", "]
  if {[llength $offenders] > 5} { append shown ", ..." }
  verdict [expr {![llength $offenders]}] $item \
    [expr {[llength $offenders] ? "[llength $offenders] $failed_detail: $shown" : $passed_detail}]
}

# MIX OF A GROUP
# Kind, master and count; a group whose number is a multiple of four adds the latch.
set mix {
  inv   INVx1_ASAP7_75t_R   1
  inv   INVx2_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R  1
  dff   SDFHx1_ASAP7_75t_L  1
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set latch_mix {latch DLLx1_ASAP7_75t_R 1}

proc group_mix {number} {
  global mix latch_mix
  set counts {}
  foreach {kind master count} [expr {$number % 4 == 0 ? [concat $mix $latch_mix] : $mix}] {
    dict incr counts "$kind $master" $count
  }
  return $counts
}

# REFERENCE MAP
proc read_map {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [join {instance master x_um y_um orient inputs} \t]
  if {[lindex $lines 0] ne $header} { error "$file: header is not '$header'" }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields name master x y orient inputs
    if {[llength $fields] != 6 || ![regexp {^spare_g[0-9]{2}_[a-z0-9]+_[0-9]+$} $name] ||
        ![regexp {^-?[0-9]+\.[0-9]{3}$} $x] || ![regexp {^-?[0-9]+\.[0-9]{3}$} $y] ||
        ![regexp {^(R0|R90|R180|R270|MX|MY|MXR90|MYR90)$} $orient] ||
        ![regexp {^(-|[A-Za-z0-9_]+=[A-Za-z0-9_]+(,[A-Za-z0-9_]+=[A-Za-z0-9_]+)*)$} $inputs]} {
      error "$file line $number not understood: $line"
    }
    if {[dict exists $rows $name]} { error "$file line $number: $name listed twice" }
    dict set rows $name [list $master $x $y $orient $inputs]
  }
  if {![dict size $rows]} { error "$file lists no spare" }
  return $rows
}

set committed flow/spare_map.tsv
set rebuilt build/flow/spare_map.tsv
if {[catch { set map [read_map $committed] } message]} {
  verdict 0 spares/map "cannot read the committed map: $message"
  exit 1
}
verdict 1 spares/map "$committed lists [dict size $map] spares"
if {[file exists $rebuilt]} {
  set channel [open $committed]
  set committed_text [read $channel]
  close $channel
  set channel [open $rebuilt]
  set rebuilt_text [read $channel]
  close $channel
  verdict [expr {$committed_text eq $rebuilt_text}] spares/rebuilt_map \
    "$rebuilt [expr {$committed_text eq $rebuilt_text ? "equals" : "differs from"}] $committed"
} else {
  puts "NOTE spares/rebuilt_map no $rebuilt, the committed map alone is the reference"
}

# USED SPARES
# A spare that the ECO's table lists is held to the table instead of the map: present, of
# the same master, place and orientation, with exactly the table's connections. The
# table is read against the committed map, so a row of another master or place fails here.
source [file join [file dirname [info script]] spare_map.tcl]
if {[catch {spare_used_load $committed} used]} {
  verdict 0 spares/used "cannot read the ECO's table: $used"
  exit 1
}
if {[llength $used]} {
  verdict 1 spares/used "[spare_used_file] lists [llength $used] used spares, each at its map master, place and orientation"
}

# GROUPS AGAINST THE MIX
set groups {}
dict for {name row} $map {
  regexp {^spare_g([0-9]{2})_([a-z0-9]+)_[0-9]+$} $name -> number kind
  dict update groups $number counts {
    dict incr counts "$kind [lindex $row 0]"
  }
}
set wrong_groups {}
set expected_total 0
for {set number 0} {$number < [dict size $groups]} {incr number} {
  set key [format %02d $number]
  set expected [group_mix $number]
  foreach value [dict values $expected] { incr expected_total $value }
  if {![dict exists $groups $key]} {
    lappend wrong_groups "g$key missing"
    continue
  }
  set found [dict get $groups $key]
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} { lappend wrong_groups g$key }
}
verdict_list spares/mix $wrong_groups "[dict size $groups] groups in the map, each of the mix" \
  "groups missing from the numbering or not of the mix"

# DATABASE
set odb_file [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : ""}]
if {![file exists $odb_file]} {
  verdict 0 spares/database "SPARE_ODB is not set or not found ($odb_file)"
  exit 1
}
if {[catch { read_db $odb_file } message]} {
  verdict 0 spares/database "cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "SPARES OF [file tail $odb_file]"

set missing {}
set wrong_master {}
set moved {}
set unfixed {}
set wrong_inputs {}
set wrong_outputs {}
set touchable {}
set wrong_connections {}
dict for {name row} $map {
  lassign $row master x y orient inputs
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend wrong_master "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [$inst getLocation] x_db y_db
  set x_db [format %.3f [expr {$x_db / double($units)}]]
  set y_db [format %.3f [expr {$y_db / double($units)}]]
  if {$x_db ne $x || $y_db ne $y || [$inst getOrient] ne $orient} {
    lappend moved "$name at $x_db $y_db [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend unfixed "$name [$inst getPlacementStatus]" }
  if {[spare_is_used $name]} {
    set db_connections {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      lappend db_connections [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
    set listed [spare_used_connections $name]
    set only_database [lmap pin $db_connections {expr {$pin in $listed ? [continue] : $pin}}]
    set only_table [lmap pin $listed {expr {$pin in $db_connections ? [continue] : $pin}}]
    if {[llength $only_database] || [llength $only_table]} {
      lappend wrong_connections "$name database [join $only_database ,] table [join $only_table ,]"
    }
    continue
  }
  set db_inputs {}
  regexp {^(spare_g[0-9]{2})_([a-z0-9]+)_} $name -> group kind
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$mterm getIoType] eq "INPUT"} {
      lappend db_inputs [$mterm getName]=$net_name
    } elseif {$kind eq "tielo" ? $net_name ne "${group}_tie0" : $net_name ne ""} {
      lappend wrong_outputs "$name/[$mterm getName] on '$net_name'"
    }
  }
  set db_inputs [expr {[llength $db_inputs] ? [join [lsort $db_inputs] ,] : "-"}]
  if {$db_inputs ne [join [lsort [split $inputs ,]] ,]} { lappend wrong_inputs "$name $db_inputs" }
  if {$kind ne "dff" && ![$inst isDoNotTouch]} { lappend touchable $name }
}
set spares [dict size $map]
verdict_list spares/present $missing "$spares map instances found" "of $spares map instances missing"
verdict_list spares/master $wrong_master "every spare of its map master" "spares of another master"
verdict_list spares/location $moved "every spare at its map location and orientation" "spares moved or turned"
verdict_list spares/fixed $unfixed "every spare FIRM or LOCKED" "spares not fixed"
verdict_list spares/inputs $wrong_inputs "every input on its map net" "spares with an input off its map net"
if {[llength $used]} {
  verdict_list spares/used_connections $wrong_connections "[llength $used] used spares with exactly the table's connections" \
    "used spares whose connections differ from the table"
}
verdict_list spares/outputs $wrong_outputs "every output open, the TIELO outputs on their tie nets" "outputs on a net"
verdict_list spares/dont_touch $touchable "every spare gate, tie and latch dont_touch" "spare gates, ties or latches without dont_touch"

# TIE NETS
# Each carries its group's TIELO output and the group's input pins, and nothing else.
set wrong_ties {}
foreach number [dict keys $groups] {
  set net_name spare_g${number}_tie0
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend wrong_ties "$net_name missing"
    continue
  }
  set strangers {}
  foreach iterm [$net getITerms] {
    if {![string match spare_g${number}_* [[$iterm getInst] getName]]} {
      lappend strangers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $strangers] || [llength [$net getBTerms]]} {
    lappend wrong_ties "$net_name with [concat [lrange $strangers 0 2] [llength [$net getBTerms]] ports]"
  }
  if {![$net isDoNotTouch]} { lappend wrong_ties "$net_name not dont_touch" }
}
verdict_list spares/tie_nets $wrong_ties "[dict size $groups] tie nets, dont_touch, each with its own group's pins alone" \
  "tie nets missing, not dont_touch or with other pins"

# TOTAL
set extra {}
set total 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr total
  if {![dict exists $map [$inst getName]]} { lappend extra [$inst getName] }
}
verdict_list spares/extra $extra "no spare_* instance outside the map" "spare_* instances not in the map"
verdict [expr {$total == $expected_total}] spares/total "$total spare_* instances, [dict size $groups] groups of the mix make $expected_total"

exit [expr {$failures > 0}]
