# ECO ON THE ROUTED BLOCK
# Repairs what the extracted parasitics show on the routed database. Two passes of one
# corner each make the edits, since with both corners in one session a divided clock's
# latency mixes them and hold repair at the fast corner would chase misses that sign-off,
# a corner at a time, does not see (runs/cts-7.rst); a third pass routes:
#   setup  at the slow corner: setup by threshold-voltage swaps first (chosen in a plan
#          session, below, and made here so that the swapped cells keep their wires), then, where misses
#          remain, slew and capacitance with a margin, setup and hold, and the packet
#          buffers' write clock pins that still hang on a long wire;
#   hold   at the fast corner: hold, where it is missed;
#   route  global and detailed routing of every signal net again, and fill, unless the
#          edit passes changed no net.
# In the edit passes unchanged cells, and cells swapped to another flavour of one layout,
# keep their place and their wires. New and resized cells are legalized, the wires of their
# nets removed, and those nets timed on estimated wires before the pass judges its result.
# extract_parasitics rewrites the wires that it reads in memory and drops the router's
# patches (route-5: a DEF written after it held 15 of 114,972 RECT items), so no pass writes
# a database after an extraction: the edit passes extract in a session of their own
# (flow/eco_extract.tcl) and read its SPEF, and the route pass writes its database first.
#   ECO_PASS      setup, hold or route; plan is the setup pass's own session for its swaps
#   ECO_ODB       the database (read); each pass extracts the parasitics of what it judges
#   ECO_THREADS   threads of the extraction session
#   ECO_OUT       the database written (with its .sdc beside it)
#   ECO_DONT_USE  the flow's dont-use list
set pass $::env(ECO_PASS)
set ::env(FLOW_CORNER) [dict get {setup slow plan slow hold fast shift fast route slow} $pass]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
read_db $::env(ECO_ODB)
set ::env(FRL_ROOT) [pwd]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set started [clock seconds]

# The shift pass times scan shift as sign-off does (constraints/shift.sdc), since the flow SDC
# counts scan_in from clk_core's mean arrival and scan shift from scan_clk's (route-11: two
# paths from scan_in[2] met hold at FF on the flow SDC and missed by up to 6.1 ps in shift at
# sign-off).
# at_mean_arrival picks the register nearest the mean clock arrival when the SDC is read. Read
# before the parasitics, it picked its reference from the tree without wires, and on
# route-11's hold-pass database this session read +3.3 ps of hold in shift at FF where
# sign-off read -6.1 ps. So the edit passes read the SDC once the extraction is read, as
# sign-off reads it after its own, and read the extraction again after it (set_load in the
# SDC); the route pass reads it at the start, for the SDC it writes, and again after its
# extraction for its summary.
proc eco_constraints {} {
  set ::clock_tree_built 1
  if {$::pass eq "shift"} {
    source constraints/shift.sdc
  } else {
    source flow/frl_decoder.sdc
  }
  set_propagated_clock [all_clocks]
}
if {$pass eq "route"} { eco_constraints }
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
# The flow's global-route adjustments (flow/route_pre.tcl).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Slack in the library's unit, ps.
proc eco_summary {label} {
  puts [format "ECO %-8s %s corner: setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %8.1f ps, TNS %10.1f ps" \
    $label $::env(FLOW_CORNER) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ECO $label max slew violations: $slews, max capacitance violations: $caps"
  if {$slews + $caps > 0 && $slews + $caps <= 20} { report_check_types -max_slew -max_capacitance -violators }
}

# Parasitics extracted as the final stage does, and read back for the timer. The extraction
# changes the wires in memory, so this runs only after the route pass has written its
# database.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef [file rootname $::env(ECO_OUT)]_extracted.spef
  read_spef [file rootname $::env(ECO_OUT)]_extracted.spef
}

# The parasitics of the database read, extracted in a session of its own, whose database is
# not written, and read here: the wires in this session stay as the router left them.
proc eco_extract_apart {} {
  set spef [file rootname $::env(ECO_OUT)]_extracted.spef
  file delete $spef
  exec env EXTRACT_ODB=$::env(ECO_ODB) EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads $::env(ECO_THREADS) flow/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} { utl::error FLW 931 "the extraction session wrote no $spef" }
  read_spef $spef
}

if {$pass eq "route"} {
  # ROUTE PASS
  # This OpenROAD's router does not route an ECO here while keeping the other wires: with
  # guides on every net it routed them all again over their wires, and with guides on the
  # changed nets alone its first iteration reached 1.19 million violations at 30% of the
  # block (runs/eco-1.rst). So every signal wire is removed and the block is routed afresh
  # from a new global route.
  # When the edit passes changed no net, the flow's routing stands as it is.
  set changed_nets [llength [eco_unrouted_nets]]
  set removed 0
  set route_start [clock seconds]
  if {$changed_nets == 0} {
    puts "ECO the edit passes changed no net: the routing of the flow is kept"
    set violations 0
  } else {
    global_route -congestion_report_file [file rootname $::env(ECO_OUT)]_congestion.rpt -verbose
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
    }
    puts "ECO signal wires removed: $removed, besides the $changed_nets nets that the edit passes changed"
    detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -drc_report_iter_step 5 -verbose 1
    set violations [detailed_route_num_drvs]
  }
  set unrouted [llength [eco_unrouted_nets]]
  puts [format "ECO detailed route: %d violations, %d nets without wires, %.1f min" \
    $violations $unrouted [expr {([clock seconds] - $route_start) / 60.0}]]
  if {$violations > 0 || $unrouted > 0} {
    utl::error FLW 930 "detailed routing left $violations violations and $unrouted nets without wires"
  }

  # The flow's filler and decap cells (all three flavours) close the rows again.
  set fill_masters {}
  foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement
  write_db $::env(ECO_OUT)
  write_sdc [file rootname $::env(ECO_OUT)].sdc
  # The summary's extraction comes after the database is written, and the SDC is read
  # again after it, as the edit passes read it.
  eco_extract
  eco_constraints
  read_spef [file rootname $::env(ECO_OUT)]_extracted.spef
  eco_summary routed
  puts [format "ECO route pass: %d nets routed, %d violations, %.1f min" \
    [expr {$removed + $changed_nets}] $violations [expr {([clock seconds] - $started) / 60.0}]]
  exit
}

# EDIT PASSES
# Nets without wires get estimated parasitics, the others keep the extraction. OpenROAD's
# estimate of a single net follows a Steiner tree whatever the source, and it crashes unless
# a whole estimate has set the estimator up, so one is made before the extraction is read
# (read_spef replaces its figures). Fillers go first and the source is set again after the
# extraction, since the resizer otherwise stops on the mix (EST-0104).
# The same state is set up again after the setup pass's swaps (eco_swaps), which leave the
# estimator out of step otherwise (EST-0104 in the next repair): the extraction is then read
# again, since the swapped cells keep their wires.
proc eco_parasitics {} {
  est::set_parasitics_src placement
  estimate_parasitics -placement
  if {$::pass eq "plan"} {
    read_spef $::env(ECO_SPEF)
  } elseif {[info exists ::extracted]} {
    read_spef [file rootname $::env(ECO_OUT)]_extracted.spef
  } else {
    eco_extract_apart
    set ::extracted 1
  }
  est::set_parasitics_src placement
  set carried [eco_unrouted_nets]
  foreach net $carried { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  return $carried
}
remove_fillers
eco_parasitics
eco_constraints
set carried [eco_parasitics]
puts "ECO nets from an earlier pass timed on estimated wires: [llength $carried]"
eco_summary [expr {$pass eq "plan" ? "plan" : "before"}]
set summary_before [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [total_negative_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Every instance and its master before the edits: an instance still on its master after
# them keeps its place.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# SWAP PLAN
# The resizer's swap move needs an incremental global route open, and in it a swapped
# cell's nets lose their wires (on route-10's first trial one swap left reg_addr[3] and
# u_trigger/_09530_ without wires, which cost a new route of the block). So the setup pass
# runs the swap move in a session of its own on the same database and parasitics, which
# writes the swaps it chose (ECO_PLAN) and no database, and makes them here with
# swapMaster, which keeps every wire.
#   ECO_SPEF   the parasitics that the setup pass extracted (plan)
#   ECO_PLAN   the swaps, one instance and its new master a line (plan)
if {$pass eq "plan"} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose
  global_route -end_incremental
  set out [open $::env(ECO_PLAN) w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      puts $out "$name $master"
      incr count
    }
  }
  close $out
  puts "ECO swap plan: $count cells"
  exit
}

proc eco_swaps {} {
  set plan [file rootname $::env(ECO_OUT)]_swaps.txt
  file delete $plan
  exec env ECO_PASS=plan ECO_SPEF=[file rootname $::env(ECO_OUT)]_extracted.spef ECO_PLAN=$plan \
    openroad -exit -no_init -threads $::env(ECO_THREADS) [info script] >@ stdout 2>@ stderr
  if {![file exists $plan]} { utl::error FLW 932 "the swap plan session wrote no $plan" }
  set block [ord::get_db_block]
  set count 0
  set in [open $plan]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { utl::error FLW 933 "swap plan line not found in the database: $line" }
    if {[eco_layout [[$inst getMaster] getName]] ne [eco_layout $master_name]} {
      utl::error FLW 934 "swap plan line is not a swap of flavour: $line"
    }
    $inst swapMaster $master
    incr count
  }
  close $in
  puts "ECO swaps made: $count cells"
}

proc pin_location {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [list [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
}
# A point moved inside the core, 1 um from its edge at least (um).
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set low_x [expr {double([$core xMin]) / $::units + 1.0}]
  set high_x [expr {double([$core xMax]) / $::units - 1.0}]
  set low_y [expr {double([$core yMin]) / $::units + 1.0}]
  set high_y [expr {double([$core yMax]) / $::units - 1.0}]
  return [list [expr {min($high_x, max($low_x, $x))}] [expr {min($high_y, max($low_y, $y))}]]
}

# Repair of one pass and corner.
# A result with no slew, capacitance or hold miss, and in the setup pass no setup miss.
proc eco_clean {pass} {
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} { return 0 }
  if {[worst_slack -min] < 0} { return 0 }
  return [expr {$pass in {hold shift} || [worst_slack -max] >= 0}]
}

# The three threshold-voltage flavours of a cell share its layout and pins, so a swap between
# them keeps every wire, and setup is first repaired by swaps alone. Buffers and sizes follow
# only where misses remain, and cost a new route of the block.
proc eco_repair {pass} {
  if {$pass eq "setup"} {
    # The swap move stops on a signal in the global router's callback unless an incremental
    # global route is open, so it runs in the plan session (eco_swaps). Only the first
    # round swaps: a second round repairs what the swaps and buffers left.
    if {![info exists ::swaps_made]} {
      eco_swaps
      set ::swaps_made 1
    }
    if {[eco_clean setup]} { return }
    # The repairs below swap too, and stop in the global router's callback unless it has
    # been set up: an empty incremental global route does that, as the swap move's did
    # before the plan session. It leaves the global routes as the estimator's source, on
    # which the resizer stops (RSZ-0074), and after the swaps the estimator is out of step
    # (EST-0104), so the parasitics are set up again.
    if {![info exists ::router_set_up]} {
      global_route -start_incremental
      global_route -end_incremental
      set ::router_set_up 1
    }
    eco_parasitics
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    repair_timing -setup -setup_margin 5 -verbose
    repair_timing -hold -hold_margin 10 -verbose
  } elseif {![eco_clean hold]} {
    # Where the route pass will route the block again anyway, since an earlier pass changed
    # nets, the shift pass repairs to 20 ps: route-12's new route took up to 23 ps of hold in
    # shift at FF from what the pass had left. Otherwise to 10 ps, and only where hold is missed.
    set margin [expr {$pass eq "hold" ? 5 : ([llength [eco_unrouted_nets]] > 0 ? 20 : 10)}]
    if {$pass eq "hold"} {
      # The scan_en tree kept from the repair, so that a short SE pin is delayed on its own
      # net (flow/scan_enable.tcl); scan shift holds scan_en by case analysis.
      set kept [scan_enable_keep [ord::get_db_block]]
    }
    repair_timing -hold -hold_margin $margin -verbose
    if {$pass eq "hold"} { scan_enable_release $kept }
  }
}

# A master's name without its flavour.
proc eco_layout {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} name
  return $name
}

# Legalization of new and resized cells (the others, swapped flavours too, locked), removal
# of their nets' wires, and estimated parasitics on every net without a wire.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] ne [[$inst getMaster] getName]} { incr swapped }
    if {[dict exists $::before $name] && [eco_layout [dict get $::before $name]] eq [eco_layout [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  set removed 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
    }
  }
  set unrouted [eco_unrouted_nets]
  foreach net $unrouted { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  puts "ECO instances new or resized: [llength $changed], on another master: $swapped, wires removed: $removed, nets without wires: [llength $unrouted]"
}

if {$pass eq "setup"} {
  # PACKET-BUFFER WRITE CLOCKS
  # One gate clocks the five packet buffers' write ports, and the tree builder gave each of
  # its two buffers three macro pins up to 36 um apart, so the far pin's slew was 105 ps at TT
  # (limit 60). Each write clock pin without a buffer of its own gets one beside it.
  set wclk_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_packet_ram_* [$inst getName]]} continue
    set iterm [$inst findITerm wclk]
    set net [$iterm getNet]
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && [string match BUF* [[$driver getMaster] getName]]} {
      puts "ECO write clock of [$inst getName] already buffered by [$driver getName]"
      continue
    }
    lassign [pin_location $iterm] x y
    insert_buffer -load_pins [get_pins [$inst getName]/wclk] -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [inside_core [expr {$x - 3.0}] $y] -buffer_name eco_wclk_[incr wclk_buffers]
  }
  puts "ECO write clock buffers added: $wclk_buffers"

  # REGISTER CLOCK PINS FAR FROM THEIR TREE BUFFER
  # route-17's tree gave u_clock_reset/div2_toggle a clk_div2 leaf 109 um away, and its clock
  # pin's slew was 161.6 ps at TT (limit 60); div4_toggle hung 89 um from its buffer. A
  # register clock pin more than 60 um from the tree buffer that drives it gets a buffer half
  # way, so that each half is a short wire.
  set clock_buffers 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [pin_location $driver] driver_x driver_y
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || ![[[$pin getInst] getMaster] isSequential]} continue
      lassign [pin_location $pin] load_x load_y
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      if {$distance <= 60.0} continue
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set location [inside_core [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]]
      insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx12f_ASAP7_75t_R \
        -location $location -buffer_name eco_clock_[incr clock_buffers]
      puts [format "ECO clock pin %s: %.1f um from [[$driver getInst] getName], buffer eco_clock_%d at (%.1f, %.1f) um" \
        $name $distance $clock_buffers {*}$location]
    }
  }
  puts "ECO clock pin buffers added: $clock_buffers"
}

# REPAIR
# Slew and capacitance keep a 10% margin to Liberty's limits. After the first round the new
# nets are timed on estimated wires, and a second round repairs what that shows.
eco_repair $pass
eco_legalize
eco_summary estimated
set clean [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
set clean [expr {$clean && ($pass in {hold shift} || [worst_slack -max] >= 0) && [worst_slack -min] >= 0}]
if {!$clean} {
  eco_repair $pass
  eco_legalize
  eco_summary second
}

# BUFFERS PART WAY ALONG A WIRE
# repair_design judges a net by its own estimate of the wire, so a long routed wire whose far
# pin misses the slew limit on the extracted parasitics can stay: in route-5 a BUFx16f SLVT
# drove 165 um up the east side to u_clock_reset/wire1678/A at 338.1 ps (the estimate gave
# 206.6). In the setup pass, the input pins that still come within 10% of Liberty's limit and
# stand 40 um or more from their driver get one buffer for each net, half way between the
# driver and the middle of those pins, and the two halves are timed again. The route pass
# routes every net again and can add more than 5%: in route-19 it took a pin 103 um from its
# BUFx16f driver from under 304 ps to 337.1 ps.
proc eco_slew_pins {limit_fraction} {
  set pins {}
  foreach violator [eco_slew_violators [expr {320.0 * $limit_fraction}]] {
    set name [lindex $violator 0]
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "input"} { lappend pins $name }
  }
  return [lsort -unique $pins]
}
if {$pass eq "setup"} {
  set far_pins [dict create]
  foreach name [eco_slew_pins 0.90] {
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} {
      puts "ECO slew at $name: its net has no driving cell pin, no buffer"
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    lassign [pin_location $iterm] load_x load_y
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$distance < 40.0} {
      puts [format "ECO slew at %s: %.1f um from its driver, no buffer" $name $distance]
      continue
    }
    dict lappend far_pins [$net getName] $name
  }
  set wire_buffers 0
  dict for {net_name names} $far_pins {
    set driver NULL
    foreach pin [[$block findNet $net_name] getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    lassign [pin_location $driver] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
      lassign [pin_location [$block findITerm $name]] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set count [llength $names]
    set location [inside_core [expr {($driver_x + $sum_x / $count) / 2.0}] [expr {($driver_y + $sum_y / $count) / 2.0}]]
    insert_buffer -load_pins [get_pins $names] -buffer_cell BUFx12f_ASAP7_75t_R \
      -location $location -buffer_name eco_wire_[incr wire_buffers]
    puts [format "ECO slew on %s: %d pins from [[$driver getInst] getName], buffer eco_wire_%d at (%.1f, %.1f) um: %s" \
      $net_name $count $wire_buffers {*}$location [join $names {, }]]
  }
  puts "ECO buffers part way along wires: $wire_buffers"
  if {$wire_buffers > 0} {
    eco_legalize
    eco_summary wires
  }
}

set new 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr new }
}
lassign $summary_before setup_wns setup_tns hold_wns hold_tns slews caps
puts [format "ECO pass %s: setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps; hold WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
  $pass $setup_wns [worst_slack -max] $setup_tns [total_negative_slack -max] \
  $hold_wns [worst_slack -min] $hold_tns [total_negative_slack -min]]
puts [format "ECO pass %s: slew violations %d to %d, capacitance violations %d to %d, %d new instances, %d nets to route, %.1f min" \
  $pass $slews [sta::max_slew_violation_count] $caps [sta::max_capacitance_violation_count] $new \
  [llength [eco_unrouted_nets]] [expr {([clock seconds] - $started) / 60.0}]]
write_db $::env(ECO_OUT)
