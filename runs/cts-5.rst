cts-5: divider gates at the root
================================

cts-4 showed the divided trees 400 ps behind clk_core at FF, behind chains of delay
buffers that the builder's insertion-delay balancing had put ahead of each divider gate.
Three variants of the builder were tried on the place-6 database, each without repair, at
FF, in a session of one corner:

==========================================  ==============  ==============  ==============
variant                                     clk_core        clk_div2        clk_div4
==========================================  ==============  ==============  ==============
cts-4 settings                              171 to 579      779 to 930      818 to 975
-no_insertion_delay -balance_levels         115 to 246      371 to 523      352 to 522
the same, divider gates joined to the root  126 to 262      206 to 338      186 to 337
==========================================  ==============  ==============  ==============

The builder takes the divider gates for sinks of the clk_core tree and clocks them at
leaf depth (``u_clock_reset/u_div2_gate/u_icg was on clknet_leaf_74_core_clk``). They stand
beside the clock mux at the die centre, so flow/cts_post.tcl joins their clock pins to the
mux output after the tree, and the divided trees then start at the root as clk_core's does.
The flow took the last row (commit 6a26733). The tree and its repair took 24 minutes,
against 85 for cts-4, with 3,335 hold buffers (2.2% area).

Timing of the func SDC, one corner a session:

=====================  =============  =============  =============  =============
clock                  setup WNS SS   setup TNS SS   hold WNS FF    hold TNS FF
=====================  =============  =============  =============  =============
clk_core               -75.9          -699.2         -79.8          -17,873.6
clk_div2               +152.6         0              -53.0          -2,409.0
clk_div4               +86.2          0              -28.5          -55.1
pclk                   +4,179.8       0              +10.4          0
=====================  =============  =============  =============  =============

Latency at SS: clk_core 229 to 493 ps, clk_div2 397 to 619, clk_div4 325 to 602, pclk
203 to 340. The setup misses are port paths (``frl_data[58] -> u_lane_deskew/
input_data[58]``, -75.9 ps; ``cap_tready`` into the capture registers, -46.5 ps), whose
budgets now count from the mean arrival of a tree with 265 ps of spread.

The hold misses are the macro pins at FF (``u_capture_drain/packet_next[5] ->
u_packet_ram_4/u_macro/raddr_in[5]``, -79.8 ps), which the flow's repair reported met at
+20 ps. The flow reads the same Liberty file for the macros in both corners, and OpenSTA
skips the second read (``[WARNING STA-1140] ... library fakeregfile_128x64 already
exists``), so the fast corner had no macro checks. The fast corner now reads a copy of the
file under another library name (commit e30e401), and the next tree (cts-6) repairs them.
