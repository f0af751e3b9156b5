# deliberate test bug: one stream-buffer macro is turned back to R0 in the placed database,
# with its pins facing the middle band, so the floorplan check fails with
# "FAIL macro_orientation".
set odb_file build/flow/results/asap7/frl_decoder/base/3_place.odb
read_db $odb_file
set macro [[ord::get_db_block] findInst u_stream_ram_0/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $odb_file
