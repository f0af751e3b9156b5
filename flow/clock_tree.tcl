# CLOCK ROOTS
# Each tree starts at a cell at the die centre. The divider gates hang on the clk_core
# root net itself, so the divided trees start where clk_core's does.
set ::clock_roots {
  clk_core u_clock_reset/u_core_mux/u_mux Y
  clk_div2 u_clock_reset/u_div2_gate/u_icg GCLK
  clk_div4 u_clock_reset/u_div4_gate/u_icg GCLK
  pclk     u_clock_reset/u_pclk_mux/u_mux Y
}

# CELLS
# The tree's buffers, gates and root muxes are SLVT, which takes about 60 ps off every
# branch against LVT for about 1,300 cells (2% of the block, against the SLVT cap). The
# delay pads stay LVT, where a slower stage is wanted.
set ::clock_root_buffer  BUFx6f_ASAP7_75t_SL
set ::clock_gate_buffer  BUFx12_ASAP7_75t_SL
set ::clock_pad_buffer   BUFx2_ASAP7_75t_L
set ::clock_divider_cell ICGx4_ASAP7_75t_SL
set ::clock_bank_cell    ICGx2_ASAP7_75t_SL
set ::clock_mux_cell     AO22x2_ASAP7_75t_SL
set ::clock_tree_args {-sink_clustering_enable -repair_clock_nets -no_insertion_delay -balance_levels
  -buf_list {BUFx12_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}}

proc clock_buffer {master name input_net loads x y {status PLACED}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # The net takes its own name: a netlist in which a cell and a net share one name does not
  # read back into Yosys.
  set output_net [odb::dbNet_create $block ${name}_clock]
  $output_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus $status
  return $buffer
}

proc clock_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [regexp {^(BUF|INV)} [$master getName]]}]
}

proc clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock pins at the end of a net's buffers, gates included but not passed.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet]] }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_late_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    # With both corners loaded there is a tag for each; the latest is the slow corner's.
    if {[string match "*(clock prop)*" [$path tag]] && ($arrival eq "" || [$path arrival] > $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  return $arrival
}

proc clock_mean_arrival {sinks} {
  set total 0.0
  set count 0
  foreach sink $sinks {
    set arrival [clock_late_arrival $sink]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$total / $count * 1e12}]
}

proc clock_tree_prepare {} {
  global clock_roots clock_root_buffer clock_gate_buffer clock_divider_cell clock_bank_cell clock_mux_cell clock_tree_args
  set block [ord::get_db_block]
  set dividers {}
  foreach {clock name term} $clock_roots {
    if {$term eq "GCLK"} { lappend dividers $name }
  }

  # ROOT CELL AND GATE SIZES
  # The wrappers instantiate an ICGx1 and an AO22x1, which are slow on a clock path. A
  # divider gate drives a whole tree and becomes an ICGx4, a bank gate an ICGx2 and a root
  # mux an AO22x2.
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if {[clock_is_gate $inst]} {
      set cell [expr {[$inst getName] in $dividers ? $clock_divider_cell : $clock_bank_cell}]
      $inst swapMaster [$db findMaster $cell]
    }
  }
  foreach {clock name term} $clock_roots {
    set inst [$block findInst $name]
    if {[string match AO22x1_* [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster $clock_mux_cell]
    }
  }

  set core [$block getCoreArea]
  set built_nets {}
  set root_buffers {}

  # BANK GATES
  # The builder moves the driver of every net that it builds to the middle of the net's
  # sinks, so each register bank's gate is put there here, and the split at the roots below
  # groups the gates where they will stand. Placement leaves them beside their enable logic,
  # up to 90 um from their registers.
  set macro_gates 0
  foreach inst [$block getInsts] {
    if {![clock_is_gate $inst] || [$inst getName] in $dividers} continue
    set output_net [[$inst findITerm GCLK] getNet]
    set pins {}
    set others 0
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm } else { incr others }
    }
    if {$others || ![llength $pins]} {
      lappend built_nets [$output_net getName]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
      continue
    }

    # MACRO CLOCK GATES
    # A gate that clocks macro pins alone would drive them without a buffer (the builder
    # skips a net of one sink), and a pin's 25 fF took 260 ps from an ICGx1. The packet
    # buffers' write gate clocks five pins down a 140 um column, and the builder's two buffers
    # left the far pin at 105 ps of slew at TT (limit 60). Each pin gets a buffer beside it,
    # outside the macro, and the gate stands at the middle of its pins.
    set gap [expr {2 * [[$inst getMaster] getWidth]}]
    set buffer_width [[[ord::get_db] findMaster $clock_root_buffer] getWidth]
    set total_y 0
    foreach pin $pins {
      set box [$pin getBBox]
      set macro_box [[$pin getInst] getBBox]
      if {[$box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMax] + $gap}]
      } else {
        set x [expr {[$macro_box xMin] - $gap - $buffer_width}]
      }
      clock_buffer $clock_root_buffer clock_macro_[incr macro_gates] $output_net [list $pin] $x [$box yMin]
      incr total_y [$box yMin]
    }
    $inst setLocation $x [expr {$total_y / [llength $pins]}]
    $inst setPlacementStatus PLACED
  }

  # SPLIT AT THE ROOTS
  # Every root drives a buffer beside it for the registers and macros, and the builder
  # makes the tree below that. The bank gates are clocked earlier, by about their own delay
  # to their registers. A second buffer at the root feeds one buffer for each ninth of the
  # core (three columns by three rows), also at the root, and that buffer drives a single
  # buffer at the centre of the ninth's gates, which drives the gates. When the ninth's buffer
  # drove its gates directly, up to 14 of them at the end of 50 to 80 um of net, the far gates
  # saw 215 ps of slew once routed, and their branches, balanced on the placement estimate,
  # came out up to 70 ps later than the others at SS (route-18, clk_div4).
  foreach {clock name term} $clock_roots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 81 "clock root $name not found" }
    set root_net [[$inst findITerm $term] getNet]
    set gates {}
    set registers {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $dividers} continue
      if {![clock_is_gate [$iterm getInst]]} {
        lappend registers $iterm
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set column [expr {min(2, 3 * ($x - [$core xMin]) / [$core dx])}]
      set row [expr {min(2, 3 * ($y - [$core yMin]) / [$core dy])}]
      dict lappend gates ${column}_$row $iterm
    }
    lassign [$inst getLocation] x y
    if {[dict size $gates]} {
      set gate_buffer [clock_buffer $clock_gate_buffer ${clock}_gates $root_net {} $x $y]
      lappend root_buffers $gate_buffer
      dict for {region loads} $gates {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          lassign [[$load getInst] getLocation] load_x load_y
          incr sum_x $load_x
          incr sum_y $load_y
        }
        set local_buffer [clock_buffer $clock_gate_buffer ${clock}_gates_${region}_local \
          [[$gate_buffer findITerm Y] getNet] $loads \
          [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        lappend root_buffers $local_buffer [clock_buffer $clock_gate_buffer ${clock}_gates_$region \
          [[$gate_buffer findITerm Y] getNet] [list [$local_buffer findITerm A]] $x $y]
      }
    }
    set registers_buffer [clock_buffer $clock_root_buffer ${clock}_registers $root_net $registers $x $y]
    lappend root_buffers $registers_buffer
    lappend built_nets [[[$registers_buffer findITerm Y] getNet] getName]
    utl::info FLW 82 "$clock: [llength [concat {*}[dict values $gates]]] bank gates in [dict size $gates] groups, [llength $registers] registers and macros"
  }

  # The root buffers are legalized and then fixed, since the builder otherwise moves a
  # root net's buffer to the middle of its sinks and leaves the root a long wire.
  detailed_placement
  foreach buffer $root_buffers { $buffer setPlacementStatus FIRM }

  # The builder is run by the flow with this list. Nets left off it get no buffers: the
  # trunk from each port, the root nets and the nets of the bank gates' buffers.
  set ::env(CTS_ARGS) [concat $clock_tree_args [list -clk_nets [join $built_nets]]]
}

proc clock_branch_means {branches} {
  sta::find_requireds
  set means {}
  dict for {branch entry} $branches {
    set mean [clock_mean_arrival [lindex $entry 1]]
    if {$mean eq ""} { utl::error FLW 84 "no clock arrival on branch $branch" }
    dict set means $branch $mean
  }
  return $means
}

proc clock_tree_balance {} {
  global clock_roots clock_pad_buffer
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # BRANCHES
  # A branch is the registers' tree of a root, or one bank gate with its registers. Each is
  # entered at one pin, where delay is added.
  set branches {}
  foreach {clock name term} $clock_roots {
    set registers [$block findInst ${clock}_registers]
    if {$registers eq "NULL"} { utl::error FLW 83 "no root buffer ${clock}_registers" }
    dict set branches ${clock}_registers [list [$registers findITerm A] [clock_sinks [[$registers findITerm Y] getNet]]]
    set gates [$block findInst ${clock}_gates]
    if {$gates eq "NULL"} continue
    foreach clock_pin [clock_sinks [[$gates findITerm Y] getNet]] {
      set gate [$clock_pin getInst]
      dict set branches [$gate getName] [list $clock_pin [clock_sinks [[$gate findITerm GCLK] getNet]]]
    }
  }

  # COMMON TARGET
  # Every branch of every tree, pclk's too, is brought to the latest branch mean. The pads
  # ahead of clk_core's registers then match the divider gate's delay, and scan shift, where
  # scan_clk drives all four trees, sees one insertion.
  set means [clock_branch_means $branches]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  utl::info FLW 85 [format "clock target %.1f ps, set by %s" $target \
    [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]]

  # DELAY PADS
  # A chain of small buffers ahead of each early branch. The first pass assumes a stage
  # of 20 ps, the second corrects with the stage delay that the first pass measured.
  set stage 20.0
  set pads 0
  foreach pass {1 2} {
    set added {}
    dict for {branch entry} $branches {
      lassign $entry entry_pin sinks
      set count [expr {int(round(($target - [dict get $means $branch]) / $stage))}]
      if {$count <= 0} continue
      lassign [[$entry_pin getInst] getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        clock_buffer $clock_pad_buffer clock_pad_$pads [$entry_pin getNet] [list $entry_pin] $x $y
        incr pads
      }
      dict set added $branch $count
    }
    estimate_parasitics -placement
    set before $means
    set means [clock_branch_means $branches]
    set measured {}
    dict for {branch count} $added {
      lappend measured [expr {([dict get $means $branch] - [dict get $before $branch]) / $count}]
    }
    if {[llength $measured]} { set stage [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}] }
    utl::info FLW 86 [format "pass %d: %d branches padded, %.1f ps a stage" $pass [dict size $added] $stage]
  }
  utl::info FLW 87 "$pads delay pads"
}
