# Hand-off views of the routed block, one corner a session: with both corners loaded the
# fast timing model takes the slow corner's clock-to-output and hides hold at the top.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEWS_ODB)
set ::env(FRL_ROOT) [pwd]
set corner $::env(FLOW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# TIMING MODEL
# The func SDC with an ideal driver on the clock ports, since the model would count the
# driving cell into every arc. Source latency is left out, as the top's tree starts at the port.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_drive 0 [get_ports {clk_core pclk scan_clk}]
write_timing_model -library_name frl_decoder_$corner $views/frl_decoder_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# The host bands are routing obstructions in the database. They are removed before the
# abstract is written, so that the three M7 bands stay open to the top's buses.
if {$corner eq "slow"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $views/frl_decoder.lef
  write_verilog $views/frl_decoder.v
  file copy -force constraints/func.sdc $views/frl_decoder_func.sdc
  file copy -force constraints/shift.sdc $views/frl_decoder_shift.sdc
  file copy -force $::env(VIEWS_SPEF) $views/frl_decoder.spef
  file copy -force $::env(VIEWS_GDS) $views/frl_decoder.gds
}
