set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

set odb_file [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "build/flow/results/asap7/frl_decoder/base/4_cts.odb"}]
set chains_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "build/flow/scan_chains.tsv"}]
set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "build/flow/spare_map.tsv"}]
set chain_count 8
set tree_roots {
  core u_clock_reset/u_core_mux/u_mux
  pclk u_clock_reset/u_pclk_mux/u_mux
  div2 u_clock_reset/u_div2_gate/u_icg
  div4 u_clock_reset/u_div4_gate/u_icg
}

if {![file exists $odb_file]} {
  verdict database 0 "$odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_map.tcl]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

proc output_net {inst} {
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $outputs] != 1} { return NULL }
  return [[lindex $outputs 0] getNet]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# Port behind which a net lies, followed back through buffers and inverters. The scan_en
# tree can stand more than 32 repeaters deep after slew and hold repair (its chain of slew
# buffers and the hold buffers at its port), so the walk stops only at 256.
proc source_port {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_repeater $driver]} { return "" }
    set net [[lindex [signal_pins $driver INPUT] 0] getNet]
  }
  return ""
}

# Output ports that a net reaches through buffers.
proc sink_ports {net} {
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { lappend pending [output_net $inst] }
    }
  }
  return $ports
}

proc clock_tree {inst} {
  global tree_roots
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    dict for {tree root} $tree_roots {
      if {[$driver getName] eq $root} { return $tree }
    }
    set inputs [signal_pins $driver INPUT]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan loads of a net, through buffers, hold buffers and inverters: a scan flop's SI, a
# lockup latch's D, a synchronizer mux's data pin paired with scan_en, an output gate, or a
# scan output left ungated. Repair may swap the mux's A pins or the gate's inputs.
proc scan_loads {net parity} {
  set loads {}
  set pending [list [list $net $parity]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        lappend pending [list [output_net $inst] [expr {$parity ^ [is_inverter $inst]}]]
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst $parity]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend loads [list lockup $inst $parity]
      } elseif {[string match AO22* $master] && $pin in {A1 A2} &&
                [source_port [[$inst findITerm [expr {$pin eq "A1" ? "A2" : "A1"}]] getNet]] eq "scan_en"} {
        foreach load [[output_net $inst] getITerms] {
          if {[string match DFFASRHQN* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            lappend loads [list sync [$load getInst] $parity]
          }
        }
      } elseif {[string match AND2* $master] && [string match scan_out* [lindex [sink_ports [output_net $inst]] 0]]} {
        lappend loads [list gate $inst $parity]
      }
    }
  }
  return $loads
}

if {[catch {
  # SCAN FLOPS
  # Spare flops and latches are counted apart and stay off the chains.
  set scan_flops [dict create]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {[[$inst getMaster] isSequential]} { lappend spares [$inst getName] }
    } elseif {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] [clock_tree $inst]
    }
  }
  set untraced [lmap {name tree} $scan_flops {expr {$tree eq "" ? $name : [continue]}}]
  verdict clock_trees [expr {[dict size $scan_flops] > 0 && [llength $untraced] == 0}] \
    "[dict size $scan_flops] scan and synchronizer flops, [llength $untraced] without a traceable tree [lrange $untraced 0 2]"

  # CHAINS BY CONNECTIVITY
  set visited [dict create]
  set chains {}
  set broken {}
  set lockup_faults {}
  set gate_faults {}
  set spares_on_chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set parity 0
    set flops {}
    set lockups 0
    set pending_lockup ""
    set previous_tree ""
    set end ""
    while {$end eq ""} {
      if {$net eq "NULL"} {
        lappend broken "chain $k: open after [llength $flops] flops"
        break
      }
      set loads [scan_loads $net $parity]
      if {[llength $loads] != 1} {
        lappend broken "chain $k: [llength $loads] scan loads after [llength $flops] flops ([lindex $flops end])"
        break
      }
      lassign [lindex $loads 0] kind inst parity
      if {$kind ne "port" && [string match spare_* [$inst getName]]} {
        lappend spares_on_chains "chain $k: [$inst getName] after [llength $flops] flops"
        lappend broken "chain $k: spare [$inst getName]"
        break
      }
      switch $kind {
        flop - sync {
          set name [$inst getName]
          if {[dict exists $visited $name]} {
            lappend broken "chain $k: $name met again"
            break
          }
          dict set visited $name $k
          set tree [dict get $scan_flops $name]
          if {$previous_tree ne "" && $tree ne $previous_tree} {
            if {$pending_lockup eq ""} {
              lappend lockup_faults "chain $k: $previous_tree to $tree at $name without a lockup"
            } elseif {[clock_tree $pending_lockup] ne $previous_tree} {
              lappend lockup_faults "chain $k: lockup [$pending_lockup getName] not on $previous_tree"
            }
          }
          set pending_lockup ""
          set previous_tree $tree
          lappend flops $name
          set parity [expr {!$parity}]
          set net [[$inst findITerm QN] getNet]
        }
        lockup {
          incr lockups
          set pending_lockup $inst
          set net [[$inst findITerm Q] getNet]
        }
        gate {
          set sources [lmap iterm [signal_pins $inst INPUT] {source_port [$iterm getNet]}]
          set ports [sink_ports [output_net $inst]]
          if {"test_mode" ni $sources || $ports ne [list "scan_out\[$k\]"]} {
            lappend gate_faults "chain $k: gate [$inst getName] takes ports '$sources', drives $ports"
          }
          set end "scan_out\[$k\]"
        }
        port {
          lappend gate_faults "chain $k: $inst not gated by test_mode"
          set end $inst
        }
      }
    }
    lappend chains [list $k $flops $lockups $parity $end]
  }

  verdict chains [expr {[llength $broken] == 0}] \
    "$chain_count chains traced from scan_in to scan_out[expr {[llength $broken] ? ": [join $broken {; }]" : ""}]"

  set missing [lmap name [dict keys $scan_flops] {expr {[dict exists $visited $name] ? [continue] : $name}}]
  verdict coverage [expr {[llength $missing] == 0 && [dict size $visited] == [dict size $scan_flops]}] \
    "[dict size $visited] of [dict size $scan_flops] flops on a chain, each once[expr {[llength $missing] ? "; missing [lrange $missing 0 2]" : ""}]"

  set lengths [lmap chain $chains {llength [lindex $chain 1]}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict balance [expr {$longest - $shortest <= 1 && $shortest > 0}] "lengths [join $lengths { }]"

  set total_lockups [expr [join [lmap chain $chains {lindex $chain 2}] +]]
  verdict lockups [expr {[llength $lockup_faults] == 0}] \
    "$total_lockups lockup latches[expr {[llength $lockup_faults] ? ": [join [lrange $lockup_faults 0 4] {; }]" : ", one at every change of tree"}]"

  set bad_ends {}
  foreach chain $chains {
    set last [lindex $chain 1 end]
    if {[string match *stage_1* [lindex [split [regsub {\$[^/]*$} $last ""] /] end]]} {
      lappend bad_ends "chain [lindex $chain 0] ends on $last"
    }
  }
  verdict chain_ends [expr {[llength $bad_ends] == 0}] \
    "[expr {[llength $bad_ends] ? [join $bad_ends {; }] : "no chain ends on a synchronizer's first stage"}]"

  verdict output_gates [expr {[llength $gate_faults] == 0}] \
    "[expr {[llength $gate_faults] ? [join $gate_faults {; }] : "every scan_out driven by an AND2 with test_mode"}]"

  # SCAN ENABLE
  set enable_faults 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* $master]} {
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr enable_faults }
    } elseif {[string match DFFASRHQN* $master]} {
      set driver ""
      foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match AO22* [[$driver getMaster] getName]] ||
          "scan_en" ni [list [source_port [[$driver findITerm A1] getNet]] [source_port [[$driver findITerm A2] getNet]]]} {
        incr enable_faults
      }
    }
  }
  verdict scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops or synchronizer muxes not selected by scan_en"

  # SPARES
  # The map's flops and latches, where the map exists, are those of the database.
  if {![file exists $map_file]} {
    set map_detail "no spare map"
    set map_agrees 1
  } else {
    lassign [spare_map_agrees $map_file [llength $spares]] map_agrees map_detail
  }
  set spare_latches [llength [lmap name $spares {expr {[regexp {_latch_\d+$} $name] ? $name : [continue]}}]]
  set detail "[expr {[llength $spares] - $spare_latches}] spare flops and $spare_latches spare latches"
  append detail [expr {[llength $spares_on_chains] ? ", on a chain: [join [lrange $spares_on_chains 0 2] {; }]" : ", none on a chain"}]
  verdict spares [expr {$map_agrees && ![llength $spares_on_chains]}] "$detail; $map_detail"

  # CHAIN FILE
  # The shift simulation takes lengths and parities from this file, so it must match the
  # database.
  if {![file exists $chains_file]} {
    verdict chain_file 0 "$chains_file not found"
  } else {
    set stream [open $chains_file]
    set listed [dict create]
    set unparsed 0
    foreach line [split [read $stream] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set fields [split $line \t]
      switch [lindex $fields 0] {
        chain   { dict set listed [lindex $fields 1] [lrange $fields 2 3] }
        element {}
        default { incr unparsed }
      }
    }
    close $stream
    set mismatches {}
    foreach chain $chains {
      lassign $chain k flops lockups parity
      set traced [list [llength $flops] [expr {$parity ? 1 : 0}]]
      if {![dict exists $listed $k] || [dict get $listed $k] ne $traced} {
        lappend mismatches "chain $k: file [expr {[dict exists $listed $k] ? [dict get $listed $k] : "none"}], traced $traced"
      }
    }
    verdict chain_file [expr {$unparsed == 0 && [llength $mismatches] == 0 && [dict size $listed] == $chain_count}] \
      "[dict size $listed] chains listed, $unparsed unparsed lines[expr {[llength $mismatches] ? "; [join $mismatches {; }]" : ", lengths and parities as traced"}]"
  }
} message]} {
  verdict trace 0 "check stopped: $message"
}

if {$failures} {
  puts "SCAN CHECK FAIL ($failures)"
  exit 1
}
puts "SCAN CHECK PASS"
exit 0
