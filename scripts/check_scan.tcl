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

if {![file exists $odb_file]} {
  verdict database 0 "$odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_map.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

# USED SPARES
# A spare that the ECO's table lists is a functional cell here: a used flop is counted,
# traced and must be on a chain, a used latch must stand in one as a lockup.
if {[catch {spare_used_load $map_file} used]} {
  verdict used_spares 0 $used
  puts "SCAN CHECK FAIL ($failures)"
  exit 1
}
if {[llength $used]} {
  verdict used_spares 1 "[llength $used] in [spare_used_file]: [join [lrange [lsort $used] 0 4] {, }]"
}

if {[catch {
  # SCAN FLOPS
  # Unused spare flops and latches are counted apart and stay off the chains.
  set scan_flops [dict create]
  set spares {}
  set used_registers {}
  foreach inst [$block getInsts] {
    if {[spare_is_used [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend used_registers [$inst getName]
    }
    if {[spare_is_unused [$inst getName]]} {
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
  set used_on_chains [dict create]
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
      if {$kind ne "port" && [spare_is_unused [$inst getName]]} {
        lappend spares_on_chains "chain $k: [$inst getName] after [llength $flops] flops"
        lappend broken "chain $k: spare [$inst getName]"
        break
      }
      if {$kind ne "port" && [spare_is_used [$inst getName]]} {
        dict set used_on_chains [$inst getName] "chain $k after [llength $flops] flops"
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
    if {[spare_is_unused [$inst getName]]} continue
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
  # The map's flops and latches less the used ones, where the map exists, are the unused
  # ones of the database.
  if {![file exists $map_file]} {
    set map_detail "no spare map"
    set map_agrees 1
  } elseif {[catch {spare_map_registers $map_file} listed]} {
    set map_detail "spare map: $listed"
    set map_agrees 0
  } else {
    set unused_listed [lmap name $listed {expr {[spare_is_used $name] ? [continue] : $name}}]
    set map_agrees [expr {[llength $unused_listed] == [llength $spares]}]
    set map_detail "[llength $listed] in the spare map"
    if {[llength $unused_listed] < [llength $listed]} {
      append map_detail " less [expr {[llength $listed] - [llength $unused_listed]}] used"
    }
  }
  set spare_latches [llength [lmap name $spares {expr {[regexp {_latch_\d+$} $name] ? $name : [continue]}}]]
  set detail "[expr {[llength $spares] - $spare_latches}] spare flops and $spare_latches spare latches"
  append detail [expr {[llength $spares_on_chains] ? ", on a chain: [join [lrange $spares_on_chains 0 2] {; }]" : ", none on a chain"}]
  append detail "; $map_detail"
  set used_off {}
  foreach name [lsort $used_registers] {
    if {[dict exists $used_on_chains $name]} {
      append detail "; used $name on [dict get $used_on_chains $name]"
    } else {
      append detail "; used $name on no chain"
      lappend used_off $name
    }
  }
  verdict spares [expr {$map_agrees && ![llength $spares_on_chains] && ![llength $used_off]}] $detail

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
