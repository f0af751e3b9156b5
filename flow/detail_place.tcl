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
set core [$block getCoreArea]
set port_buffers 0
foreach port [concat [get_ports {scan_in[*]}] [get_ports scan_clk]] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min([$core xMax] - $units, max([$core xMin] + $units, [$box xMin])) / double($units)}]
  set y [expr {min([$core yMax] - $units, max([$core yMin] + $units, [$box yMin])) / double($units)}]
  set cell [expr {$name eq "scan_clk" ? "BUFx6f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list $x $y] \
    -buffer_name scan_port_buffer_[incr port_buffers]
}
utl::info FLW 722 "$port_buffers scan port buffers"

# SPARE CELLS
# The groups are made after the stitch, so that the stitcher never sees a spare flop, and
# are fixed before the last legalization.
source $::env(FRL_ROOT)/flow/spares.tcl

detailed_placement
optimize_mirroring

# SUPPLIES
# Buffers added by placement and repair join the supply nets.
global_connect
