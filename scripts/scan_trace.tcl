# TREE ROOTS
set tree_roots {
  core u_clock_reset/u_core_mux/u_mux
  pclk u_clock_reset/u_pclk_mux/u_mux
  div2 u_clock_reset/u_div2_gate/u_icg
  div4 u_clock_reset/u_div4_gate/u_icg
}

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
