# deliberate test bug: the METADATA flop is cut out of chain 4 on the eco1 database, with
# last_stage[0] taking its scan input from last_stage[1] again and the flop's own scan input
# tied low, so the chain check with the ECO's table fails with "FAIL coverage".
set odb_file build/flow/results/asap7/frl_decoder/eco1/6_final.odb
read_db $odb_file
set block [ord::get_db_block]
set flop [$block findInst spare_g28_dff_0]
set next [$block findInst {u_trigger/last_stage\[0\]$_SDFFE_PP0P_}]
if {$flop eq "NULL" || $next eq "NULL"} { utl::error FLW 746 "METADATA flop or last_stage\[0\] not found in $odb_file" }
set previous [[$flop findITerm SI] getNet]
set tie [$block findNet spare_g28_tie0]
$tie setDoNotTouch 0
[$next findITerm SI] disconnect
[$next findITerm SI] connect $previous
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $tie
puts "spare_g28_dff_0 cut out of its chain, its SI tied to spare_g28_tie0"
file delete $odb_file
write_db $odb_file
