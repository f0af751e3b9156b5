# Standalone, the database comes from SCAN_ODB and goes to SCAN_STITCHED_ODB.
if {[info exists ::env(SCAN_ODB)] && [ord::get_db_block] eq "NULL"} {
  read_db $::env(SCAN_ODB)
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count 8
set tree_roots {
  core u_clock_reset/u_core_mux/u_mux
  pclk u_clock_reset/u_pclk_mux/u_mux
  div2 u_clock_reset/u_div2_gate/u_icg
  div4 u_clock_reset/u_div4_gate/u_icg
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 710 "no master $name"
  }
  return $master
}

proc scan_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# Follows a clock pin's net back through buffers, inverters and clock gates to a root.
proc scan_clock_tree {inst roots} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set source_name [$source getName]
    dict for {tree root} $roots {
      if {$source_name eq $root} { return $tree }
    }
    set inputs [scan_signal_pins $source INPUT]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  utl::error FLW 711 "clock of [$inst getName] does not trace to a tree root"
}

# Net that carries a port inside the block, past its input buffer if it has one.
proc scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 712 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [lindex [scan_signal_pins $inst OUTPUT] 0]
      if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# FLOPS AND TREES
set flops {}
set sync_flops {}
set spares {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  } elseif {[string match SDFH* $master_name]} {
    lappend flops $inst
  } elseif {[string match DFFASRHQN* $master_name]} {
    lappend sync_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    utl::error FLW 713 "[$inst getName] ($master_name) has no scan input"
  }
}
# The spare groups are made after the stitch (flow/spares.tcl). Stitched, a spare flop's
# tied clock would trace to no tree root, and a synchronizer's scan mux could take its tie
# net for scan_en, so the stitch stops on any spare cell.
if {[llength $spares]} {
  utl::error FLW 723 "spare cells before the scan stitch: [llength $spares], [lrange [lsort $spares] 0 2]"
}
if {[llength $flops] == 0} {
  utl::error FLW 714 "no SDFH flops to stitch"
}

set tree_of [dict create]
set position [dict create]
set by_name [dict create]
foreach inst [concat $flops $sync_flops] {
  set name [$inst getName]
  dict set by_name $name $inst
  dict set tree_of $name [scan_clock_tree $inst $tree_roots]
  dict set position $name [scan_center $inst]
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is kept directly ahead of its second stage, so that no chain
# ends on it. scan_out would otherwise be an unsynchronized path from that flop.
# The second stage is found by name: core_rst_stage_2 beside core_rst_stage_1, or q beside
# stage_1 in a sync_2ff, whose second stage drives its output.
set first_stages {}
set partner [dict create]
set by_base [dict create]
dict for {name inst} $by_name {
  dict set by_base [regsub {\$[^/]*$} $name ""] $name
}
dict for {base name} $by_base {
  set path [split $base /]
  set leaf [lindex $path end]
  if {![string match *stage_1* $leaf]} continue
  lappend first_stages $name
  foreach second [list [regsub {stage_1} $leaf stage_2] q] {
    set second [join [lreplace $path end end $second] /]
    if {[dict exists $by_base $second]} {
      set second [dict get $by_base $second]
      if {[dict get $tree_of $second] eq [dict get $tree_of $name]} {
        dict set partner $name $second
      }
      break
    }
  }
}
set seconds [dict values $partner]

# SERPENTINE ORDER
# Each tree is walked on its own and the trees are laid end to end, west to east by their
# mean position, so that the chains change tree only where one tree ends and the next
# begins. Stripes are as wide as sqrt(3 A / n) for n flops over a tree's box of area A,
# which balances the hop along a stripe against the turns at its ends.
set tree_members [dict create]
dict for {name tree} $tree_of {
  if {$name in $seconds} continue
  dict lappend tree_members $tree $name
}
# Serpentine over vertical stripes within horizontal bands, mirrored east-west or flipped
# north-south, so that the next tree can start near where the last one ended. Bands of
# 25 um keep a stripe from running across a macro column or a region without the tree's
# flops in one hop.
proc scan_serpentine {names position units mirror flip} {
  set sign [expr {$flip ? -1 : 1}]
  set xs [lmap name $names {lindex [dict get $position $name] 0}]
  set ys [lmap name $names {expr {$sign * [lindex [dict get $position $name] 1]}}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low))}]
  set stripe_width [expr {max($units, int(sqrt(3.0 * $area / [llength $names])))}]
  set band_height [expr {max($stripe_width, 25 * $units)}]
  set last_stripe [expr {($x_high - $x_low) / $stripe_width}]
  set keys {}
  foreach name $names x $xs y $ys {
    set band [expr {($y - $y_low) / $band_height}]
    set stripe [expr {($x - $x_low) / $stripe_width}]
    if {$mirror ^ ($band % 2)} { set stripe [expr {$last_stripe - $stripe}] }
    lappend keys [list $band $stripe [expr {$stripe % 2 ? -$y : $y}] $name]
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keys]]]
  return [lmap key $keys {lindex $key 3}]
}

set tree_order {}
dict for {tree names} $tree_members {
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [lindex [dict get $position $name] 0]}] }
  lappend tree_order [list $tree [expr {$sum / [llength $names]}]]
}
set tree_order [lmap entry [lsort -real -index 1 $tree_order] {lindex $entry 0}]

set sequence {}
foreach tree $tree_order {
  set names [dict get $tree_members $tree]
  set best ""
  set best_distance ""
  foreach mirror {0 1} {
    foreach flip {0 1} {
      set order [scan_serpentine $names $position $units $mirror $flip]
      if {![llength $sequence]} {
        set best $order
        break
      }
      lassign [dict get $position [lindex $sequence end]] x0 y0
      lassign [dict get $position [lindex $order 0]] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $order
        set best_distance $distance
      }
    }
    if {![llength $sequence]} break
  }
  foreach name $best {
    lappend sequence $name
    if {[dict exists $partner $name]} { lappend sequence [dict get $partner $name] }
  }
}

# CUTS
# Lengths are q or q+1. Where a cut would leave a first stage at a chain's end, the other
# length is taken, and failing that the nearest single flop after it is moved ahead of it.
set total [llength $sequence]
set short_length [expr {$total / $chain_count}]
set long_left [expr {$total % $chain_count}]
set short_left [expr {$chain_count - $long_left}]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set options {}
  if {$long_left > 0} { lappend options [expr {$short_length + 1}] }
  if {$short_left > 0} { lappend options $short_length }
  set length ""
  foreach option $options {
    if {[lindex $sequence [expr {$start + $option - 1}]] ni $first_stages} {
      set length $option
      break
    }
  }
  if {$length eq ""} {
    set length [lindex $options 0]
    set end [expr {$start + $length - 1}]
    set moved ""
    for {set j [expr {$end + 1}]} {$j < $total} {incr j} {
      set candidate [lindex $sequence $j]
      if {$candidate ni $first_stages && $candidate ni $seconds} {
        set moved $j
        break
      }
    }
    if {$moved eq ""} {
      utl::error FLW 715 "chain $k would end on [lindex $sequence $end]"
    }
    set candidate [lindex $sequence $moved]
    set sequence [linsert [lreplace $sequence $moved $moved] $end $candidate]
  }
  if {$length > $short_length} { incr long_left -1 } else { incr short_left -1 }
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# SYNCHRONIZER MUXES
# The asynchronous-reset flops have no scan twin, so a 2:1 selection in front of D takes the
# chain while scan_en is 1. Its scan input is the mux's A1 pin.
# Each mux takes scan_en from the buffer net of the nearest scan flop.
proc scan_nearest_enable {inst flops} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance ""
  foreach flop $flops {
    set net [[$flop findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 716 "no scan enable net on the scan flops"
  }
  return $best
}

set mux_master [scan_master AO22x1_ASAP7_75t_R]
set inverter_master [scan_master INVx1_ASAP7_75t_R]
set scan_input_pin [dict create]
set index 0
foreach inst $sync_flops {
  set name [$inst getName]
  set data [$inst findITerm D]
  set data_net [$data getNet]
  set mux [odb::dbInst_create $block $mux_master scan_sync_mux_$index]
  set inverter [odb::dbInst_create $block $inverter_master scan_sync_inv_$index]
  set enable_n [odb::dbNet_create $block scan_sync_enable_n_$index]
  set mux_out [odb::dbNet_create $block scan_sync_d_$index]
  set scan_enable_net [scan_nearest_enable $inst $flops]
  [$inverter findITerm A] connect $scan_enable_net
  [$inverter findITerm Y] connect $enable_n
  [$mux findITerm A2] connect $scan_enable_net
  [$mux findITerm B2] connect $enable_n
  if {$data_net eq "NULL"} {
    utl::error FLW 721 "D of $name is unconnected"
  }
  $data disconnect
  [$mux findITerm B1] connect $data_net
  [$mux findITerm Y] connect $mux_out
  $data connect $mux_out
  scan_place_beside $mux $inst
  scan_place_beside $inverter $inst
  dict set scan_input_pin $name [$mux findITerm A1]
  incr index
}
foreach inst $flops {
  dict set scan_input_pin [$inst getName] [$inst findITerm SI]
}

# STITCHING
set latch_master [scan_master DLLx1_ASAP7_75t_R]
set gate_master [scan_master AND2x2_ASAP7_75t_R]
set test_mode_net [scan_input_net $block test_mode]
set lockups 0
set description {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set net [scan_input_net $block "scan_in\[$k\]"]
  set previous ""
  set chain_lockups 0
  set trees {}
  set rows {}
  foreach name $chain {
    set inst [dict get $by_name $name]
    set tree [dict get $tree_of $name]
    if {$previous ne "" && [dict get $tree_of $previous] ne $tree} {
      # The latch holds the launching flop's bit through the high phase of its clock, so a
      # later tree still captures the previous bit.
      set launcher [dict get $by_name $previous]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_$chain_lockups]
      set latch_out [odb::dbNet_create $block scan_lockup_${k}_${chain_lockups}_q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      scan_place_beside $latch $launcher
      lappend rows [list [$latch getName] lockup [dict get $tree_of $previous]]
      set net $latch_out
      incr chain_lockups
    }
    if {$tree ni $trees} { lappend trees $tree }
    set pin [dict get $scan_input_pin $name]
    $pin disconnect
    $pin connect $net
    set kind [expr {[string match DFFASRHQN* [[$inst getMaster] getName]] ? "sync" : "flop"}]
    lappend rows [list $name $kind $tree]
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan_out]
      $output connect $net
    }
    set previous $name
  }

  # Scan output, gated by test_mode so that it stays low in functional mode. The tie cell
  # that held it low goes once nothing else hangs on it.
  set port_name "scan_out\[$k\]"
  set port [$block findBTerm $port_name]
  set load $port
  set tie_net [$port getNet]
  set driver [scan_driver $tie_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [lindex [scan_signal_pins [$driver getInst] INPUT] 0]
    set tie_net [$load getNet]
    set driver [scan_driver $tie_net]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 717 "$port_name is not tied low; the block may be stitched already"
  }
  $load disconnect
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
  set out_name [expr {$load eq $port ? $port_name : "scan_out_gate_${k}_y"}]
  set out_net [odb::dbNet_create $block $out_name]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out_gate_${k}_y]
  }
  $load connect $out_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  scan_place_beside $gate [dict get $by_name $previous]

  set parity [expr {[llength $chain] % 2}]
  utl::info FLW 718 [format "scan chain %d: %d flops, %d lockup latches, parity %d, trees %s" \
    $k [llength $chain] $chain_lockups $parity [join $trees >]]
  lappend description [list $k [llength $chain] $parity $chain_lockups [join $trees ,] $rows]
  incr lockups $chain_lockups
}
utl::info FLW 719 "[llength $flops] scan flops and [llength $sync_flops] synchronizer flops in $chain_count chains, $lockups lockup latches"

# LEGALIZATION
detailed_placement

# CHAIN FILE
# The flow runs from its own folder, so the file goes under WORK_HOME there.
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(WORK_HOME)]} {
  set chains_file [file join $::env(WORK_HOME) scan_chains.tsv]
} else {
  set chains_file build/flow/scan_chains.tsv
}
file mkdir [file dirname $chains_file]
set stream [open $chains_file w]
puts $stream "# chain\tlength\tparity\tlockups\ttrees"
puts $stream "# element\tchain\tposition\tinstance\tkind\ttree"
foreach entry $description {
  lassign $entry k length parity chain_lockups trees rows
  puts $stream "chain\t$k\t$length\t$parity\t$chain_lockups\t$trees"
  set index 0
  foreach row $rows {
    puts $stream "element\t$k\t$index\t[join $row \t]"
    incr index
  }
}
close $stream
utl::info FLW 720 "chain description in $chains_file"

if {[info exists ::env(SCAN_STITCHED_ODB)]} {
  write_db $::env(SCAN_STITCHED_ODB)
}
