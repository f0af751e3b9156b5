instance	pin	net	function
spare_g28_dff_0	CLK	@clock:u_trigger/last_stage\[0\]$_SDFFE_PP0P_	METADATA register on the clk_div4 leaf of LAST
spare_g28_dff_0	SE	@scan_enable	nearest leaf of the scan_en tree
spare_g28_dff_0	SI	u_trigger/_00184_	chain 4 after last_stage[1]
spare_g28_dff_0	D	eco1_metadata_next	next METADATA
spare_g28_dff_0	QN	eco1_metadata_n	METADATA inverted, and the scan output
u_trigger/last_stage\[0\]$_SDFFE_PP0P_	SI	eco1_metadata_n	chain 4 continues after METADATA
spare_g28_inv_0	A	u_trigger/_18311_	SEQ_CTRL write, inverted
spare_g28_inv_0	Y	eco1_control_write	SEQ_CTRL write
spare_g28_inv_1	A	eco1_metadata_n
spare_g28_inv_1	Y	eco1_metadata	METADATA
spare_g28_aoi22_0	A1	eco1_control_write
spare_g28_aoi22_0	A2	u_trigger/_18289_	write data bit 4
spare_g28_aoi22_0	B1	u_trigger/_18311_
spare_g28_aoi22_0	B2	eco1_metadata
spare_g28_aoi22_0	Y	eco1_metadata_hold_n	written or held METADATA, inverted
spare_g28_nor2_0	A	eco1_metadata_hold_n
spare_g28_nor2_0	B	u_trigger/net1849	core reset
spare_g28_nor2_0	Y	eco1_metadata_next
spare_g23_nand2_0	A	u_trigger/_18234_	reg_addr[2]
spare_g23_nand2_0	B	eco1_metadata_n
spare_g23_nand2_0	Y	eco1_read_address	reg_addr[2] clear or METADATA set
u_trigger/_34162_	A2	eco1_read_address	control_word[4] term of 0x080, and of 0x084 with METADATA
spare_g23_ao22_0	A1	u_trigger/_18210_	pattern_enable[4] below 0x090
spare_g23_ao22_0	A2	u_trigger/_18210_
spare_g23_ao22_0	B1	u_trigger/_18234_
spare_g23_ao22_0	B2	u_trigger/_14824_	reg_addr[4], inverted, a branch whose endpoints have 77 ps at SS
spare_g23_ao22_0	Y	eco1_read_enable	pattern_enable[4] or reg_addr[2], below 0x090
u_trigger/_34162_	A3	eco1_read_enable
spare_g13_ao22_0	A1	u_trigger/_20432_	HB0 type 0x04 to 0x06 or 0x0D, not audio
spare_g13_ao22_0	A2	eco1_metadata_n
spare_g13_ao22_0	B1	u_trigger/_20432_
spare_g13_ao22_0	B2	u_trigger/_20417_	HB0 bit 3, inverted
spare_g13_ao22_0	Y	eco1_metadata_match	the same, less HB0 = 0x0D while METADATA is set
u_trigger/_40745_	A	eco1_metadata_match	earlier input of the type block's OR
