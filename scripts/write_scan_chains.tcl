set odb_file [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : ""}]
set chains_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : ""}]
set chain_count 8

# The flow's own chain file is never the default, so that a forgotten setting cannot
# overwrite it.
if {![file isfile $odb_file] || $chains_file eq ""} {
  puts "FAIL scan_chains: needs an existing SCAN_ODB and SCAN_CHAINS_FILE"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_trace.tcl]

# CHAINS
# Each chain is followed from its scan_in port through the scan input pins to the test_mode
# gate of its scan_out port. Parity counts the inversions on the way, each flop's QN and
# any inverter, as the shift simulation sees them.
proc trace_chain {block k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} { error "chain $k: no port scan_in\[$k\]" }
  set net [$port getNet]
  set parity 0
  set length 0
  set lockups 0
  set trees {}
  set rows {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} { error "chain $k: open after $length flops" }
    set loads [scan_loads $net $parity]
    if {[llength $loads] != 1} { error "chain $k: [llength $loads] scan loads after $length flops" }
    lassign [lindex $loads 0] kind inst parity
    switch $kind {
      flop - sync {
        set name [$inst getName]
        if {$name in $seen} { error "chain $k: $name met again" }
        lappend seen $name
        set tree [clock_tree $inst]
        if {$tree eq ""} { error "chain $k: clock of $name traces to no tree root" }
        if {$tree ni $trees} { lappend trees $tree }
        lappend rows [list $name $kind $tree]
        incr length
        set parity [expr {!$parity}]
        set net [[$inst findITerm QN] getNet]
      }
      lockup {
        set tree [clock_tree $inst]
        if {$tree eq ""} { error "chain $k: clock of lockup [$inst getName] traces to no tree root" }
        lappend rows [list [$inst getName] lockup $tree]
        incr lockups
        set net [[$inst findITerm Q] getNet]
      }
      gate - port {
        set ports [expr {$kind eq "gate" ? [sink_ports [output_net $inst]] : [list $inst]}]
        if {$ports ne [list "scan_out\[$k\]"]} { error "chain $k: ends at '$ports', not scan_out\[$k\]" }
        break
      }
    }
  }
  return [list $length [expr {$parity ? 1 : 0}] $lockups [join $trees ,] $rows]
}

if {[catch {
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend chains [trace_chain $block $k]
  }
} message]} {
  puts "FAIL scan_chains: $message"
  exit 1
}

# CHAIN FILE
# Written whole to a scratch file and then renamed, so that a failed run leaves no half file.
file mkdir [file dirname $chains_file]
set scratch $chains_file.partial
set stream [open $scratch w]
puts $stream "# chain\tlength\tparity\tlockups\ttrees"
puts $stream "# element\tchain\tposition\tinstance\tkind\ttree"
set k 0
foreach chain $chains {
  lassign $chain length parity lockups trees rows
  puts $stream "chain\t$k\t$length\t$parity\t$lockups\t$trees"
  set index 0
  foreach row $rows {
    puts $stream "element\t$k\t$index\t[join $row \t]"
    incr index
  }
  puts [format "scan chain %d: %d flops, %d lockup latches, parity %d, trees %s" $k $length $lockups $parity $trees]
  incr k
}
close $stream
file rename -force $scratch $chains_file
puts "PASS scan_chains: $chain_count chains from [file tail $odb_file] in $chains_file"
