instance	master	x_um	y_um	orient	connections
spare_g13_ao22_0	AO22x1_ASAP7_75t_R	70.740	58.590	MX	A1=u_trigger/_20432_,A2=eco1_metadata_n,B1=u_trigger/_20432_,B2=u_trigger/_20417_,Y=eco1_metadata_match
spare_g23_ao22_0	AO22x1_ASAP7_75t_R	70.740	104.490	MX	A1=u_trigger/_18210_,A2=u_trigger/_18210_,B1=u_trigger/_18234_,B2=u_trigger/_14824_,Y=eco1_read_enable
spare_g23_nand2_0	NAND2x1_ASAP7_75t_R	67.716	104.490	MX	A=u_trigger/_18234_,B=eco1_metadata_n,Y=eco1_read_address
spare_g28_aoi22_0	AOI22x1_ASAP7_75t_R	69.012	127.440	R0	A1=eco1_control_write,A2=u_trigger/_18289_,B1=u_trigger/_18311_,B2=eco1_metadata,Y=eco1_metadata_hold_n
spare_g28_dff_0	SDFHx1_ASAP7_75t_L	67.716	127.170	MX	CLK=clknet_leaf_13_clk_div4_registers_clock,D=eco1_metadata_next,QN=eco1_metadata_n,SE=net1736,SI=u_trigger/_00184_
spare_g28_inv_0	INVx1_ASAP7_75t_R	70.200	127.170	MX	A=u_trigger/_18311_,Y=eco1_control_write
spare_g28_inv_1	INVx2_ASAP7_75t_R	70.362	127.170	MX	A=eco1_metadata_n,Y=eco1_metadata
spare_g28_nor2_0	NOR2x1_ASAP7_75t_R	68.364	127.440	R0	A=eco1_metadata_hold_n,B=u_trigger/net1849,Y=eco1_metadata_next
