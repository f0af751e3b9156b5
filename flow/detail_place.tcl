# SETUP REPAIR
# Timing-driven global placement is off inside the unit regions, so setup is repaired here
# at SS, with ideal clocks, and the repaired cells are legalized again.
# The dont-use list keeps every flop an LVT SDFHx1.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# SCAN CHAINS
# The chains are stitched by placement once the cells stand, and before the tree, so that
# the lockup latches become sinks of their launching trees.
source $::env(FRL_ROOT)/flow/scan_stitch.tcl

# SCAN PORT BUFFERS
# The stitch connects scan_in[*] straight to the first cell of each chain and scan_clk to the
# clock muxes, after buffer_ports, which also skips inputs under case analysis. Each of these
# ports gets a buffer at its pin, moved 1 um inside the core.
# scan_out[*] keeps the buffer that synthesis put between its tie cell and the port, but the
# placer left it where the tie cell wanted it, up to 182 um from the pin, and the chain-end
# gate now drives it from beside the last flop. It is moved to its pin like the others, so
# that the long wire lies inside the block, where the flow's repairs see it.
set core [$block getCoreArea]
set port_buffers 0
set moved 0
foreach port [concat [get_ports {scan_in[*]}] [get_ports scan_clk] [get_ports {scan_out[*]}]] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min([$core xMax] - $units, max([$core xMin] + $units, [$box xMin]))}]
  set y [expr {min([$core yMax] - $units, max([$core yMin] + $units, [$box yMin]))}]
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {$buffered && [$bterm getIoType] eq "OUTPUT"} {
    set buffer [[lindex $iterms 0] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
    continue
  }
  if {$buffered} continue
  set cell [expr {$name eq "scan_clk" ? "BUFx6f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name scan_port_buffer_[incr port_buffers]
}
utl::info FLW 722 "$port_buffers scan port buffers, $moved moved to their pins"

# SPARE CELLS
# The groups are made after the stitch, so that the stitcher never sees a spare flop, and
# are fixed before the last legalization.
source $::env(FRL_ROOT)/flow/spares.tcl

detailed_placement
optimize_mirroring

# SUPPLIES
# Buffers added by placement and repair join the supply nets.
global_connect
