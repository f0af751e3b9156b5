# deliberate test bug: the VDD pin of one stream-buffer macro is taken off its net in the
# placed database, so the flow check fails with "FAIL supply pins".
set odb_file build/flow/results/asap7/frl_decoder/base/3_place.odb
read_db $odb_file
set macro [[ord::get_db_block] findInst u_stream_ram_2/u_macro]
[$macro findITerm VDD] disconnect
write_db $odb_file
