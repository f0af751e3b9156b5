instance	pin	net	function
spare_g28_dff_0	CLK	@clock:u_trigger/last_stage\[0\]$_SDFFE_PP0P_	METADATA register on the clk_div4 leaf of LAST
spare_g28_dff_0	SE	@scan_enable	nearest leaf of the scan_en tree
spare_g28_dff_0	SI	u_trigger/_00184_	chain 4 after last_stage[1]
spare_g28_dff_0	D	eco1_metadata_next	next METADATA
spare_g28_dff_0	QN	eco1_metadata_n	METADATA inverted, and the scan output
u_trigger/last_stage\[0\]$_SDFFE_PP0P_	SI	eco1_metadata_n	chain 4 continues after METADATA
spare_g28_inv_0	A	u_trigger/_18311_	SEQ_CTRL write, inverted
spare_g28_inv_0	Y	eco1_control_write	SEQ_CTRL write
spare_g28_aoi22_0	A1	u_trigger/_04624_	write data bit 4, inverted
spare_g28_aoi22_0	A2	eco1_control_write
spare_g28_aoi22_0	B1	u_trigger/_18311_
spare_g28_aoi22_0	B2	eco1_metadata_n
spare_g28_aoi22_0	Y	eco1_metadata_hold	written or held METADATA
spare_g28_ao22_0	A1	eco1_metadata_hold
spare_g28_ao22_0	A2	u_trigger/_18278_	core reset, inverted
spare_g28_ao22_0	Y	eco1_metadata_next
spare_g23_nand2_0	A	u_trigger/_18234_	reg_addr[2]
spare_g23_nand2_0	B	eco1_metadata_n
spare_g23_nand2_0	Y	eco1_read_address	reg_addr[2] clear or METADATA set
u_trigger/_34162_	A2	eco1_read_address	control_word[4] term of address 0x080 and 0x084
spare_g23_ao22_0	A1	u_trigger/_00006_	pattern_enable[4], inverted
spare_g23_ao22_0	A2	eco1_metadata_n
spare_g23_ao22_0	B1	u_trigger/_00006_
spare_g23_ao22_0	B2	u_trigger/_18183_	reg_addr[2], inverted
spare_g23_ao22_0	Y	eco1_read_data	neither pattern_enable[4] nor METADATA at 0x084, inverted
u_trigger/_34155_	A	eco1_read_data
spare_g13_ao22_0	A1	u_trigger/_20418_	HB0 bit 2
spare_g13_ao22_0	A2	eco1_metadata_n
spare_g13_ao22_0	B1	u_trigger/_20418_
spare_g13_ao22_0	B2	u_trigger/_20417_	HB0 bit 3, inverted
spare_g13_ao22_0	Y	eco1_metadata_match	HB0 bit 2, cleared for HB0 = 0x0D while METADATA is set
u_trigger/_40742_	C	eco1_metadata_match	type decode of HB0 0x04 to 0x06 and 0x0D
