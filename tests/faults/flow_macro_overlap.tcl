# deliberate test bug: the second packet-buffer macro is moved onto the first in the placed
# database, so the flow check fails with "FAIL macro placement".
set odb_file build/flow/results/asap7/frl_decoder/base/3_place.odb
read_db $odb_file
set block [ord::get_db_block]
set first [$block findInst u_packet_ram_0/u_macro]
set second [$block findInst u_packet_ram_1/u_macro]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
write_db $odb_file
