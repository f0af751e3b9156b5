cts-4: the first complete clock tree
====================================

The tree of commit bfdb1a8 on the place-6 database, with the macro pins left on their
nets, hold repaired first (1,133 buffers, 0.7% area) and setup repaired on the worst 5%
of endpoints. It took 85 minutes, 60 of them in hold repair. The timing below is the
func SDC at one corner per session (flow/report_cts.tcl), since a session that holds
both corners mixes a divided clock's latency between them (clk_div4 hold read -703.9 ps
that way).

=====================  =============  =============  =============  =============
clock                  setup WNS SS   setup TNS SS   hold WNS FF    hold TNS FF
=====================  =============  =============  =============  =============
clk_core               -354.5         -44,176.7      -38.3          -1,385.5
clk_div2               +439.5         0              -319.3         -61,945.2
clk_div4               +367.0         0              -386.6         -393,065.4
pclk                   +4,180.5       0              +15.3          0
=====================  =============  =============  =============  =============

Latency at the registers, SS (FF in parentheses):

=====================  ====================  ===============  ============
clock                  source latency        total            skew
=====================  ====================  ===============  ============
clk_core               0                     316 to 425       109
clk_div2               617 to 702            1,417 to 1,658   241
clk_div4               637 to 724            1,510 to 1,804   294
pclk                   0                     327 to 406       78
=====================  ====================  ===============  ============

Two faults of the tree stand out.

- Setup: the failing clk_core endpoints are clock-gate enables, worst the capture
  drain's read gates fed by the packet write pointer (``u_packet_writer/packet_wptr[2] ->
  u_capture_drain/g_packet_read_gate[0].u_read_gate/u_icg/ENA``, -354.5 ps). The pointer
  is a clk_div4 register, launched 1.5 to 1.8 ns into the divided tree, and the gate is
  clocked 174 ps into clk_core's, where the builder's macro tree puts every gate (cts-1).
- Hold: the tree builder's latency balancing put a chain of 14 delay buffers
  (``u_clock_reset/delaybuf_75_clk_core`` to ``delaybuf_88``) ahead of the divider gate
  and four more behind it, so the divided trees end 400 ps after clk_core at FF. Every
  clk_core to clk_div4 path then misses hold (``u_apb_regs/reg_wdata[27] ->
  u_trigger/write_data[27]``, -386.6 ps at FF); the plan's budget is a 15 ps offset
  between the trees.

Two variants of the builder were tried on the same placement without repair, at FF:

=============================  ==================  ===================  ============
variant                        clk_div4 source     clk_div4 total       clk_core
=============================  ==================  ===================  ============
-delay_buffer_derate 0         345 to 392          818 to 975           171 to 579
-no_insertion_delay            134 to 156          352 to 523           115 to 595
=============================  ==================  ===================  ============

Neither brings the divided trees within the 80 ps skew limit of clk_core at the crossing
flops. The plan's clock structure (one insertion target for every tree, a matched delay on
the clk_core branch at the root, gates balanced with the registers) needs a tree script of
its own, with the trunk and the gates placed by the script and the builder run below them
(``-clk_nets``). That is left open, and the flow stops at placement for CI.
