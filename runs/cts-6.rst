cts-6: the project's clock script
=================================

The builder alone left 101 to 210 ps of spread inside the trees of cts-5. The per-sink
arrivals of that tree, rebuilt on the stitched placement at SS without repair, gave three
causes:

- Bank gates at leaf depth. The block has 59 bank clock gates, and they clock most of the
  registers (four lane FIFOs of 544 flops, nine pattern banks of 496). The builder took
  each gate for a sink and clocked it at 252 to 277 ps, like a register, so everything
  behind a gate came one gate and a two- or three-level subtree later (340 to 449 ps). The
  registers on the tree itself arrived at 251 to 278 ps.
- Macro clock pins late and slow. A read or write gate drove its macro pin directly, since
  the builder leaves a net with one sink alone. An ICGx1 into 25 fF took about 260 ps, so
  the macros were clocked at 444 to 461 ps with 294 ps of slew.
- Distance and clustering mattered little: among the directly clocked registers the
  spread was 25 to 45 ps.

flow/clock_tree.tcl now builds the structure of the plan. Each root cell at the die centre
(the clk_core mux, both divider gates, the pclk mux) drives a registers buffer beside it,
fixed in place, and the builder runs only below those buffers and below the bank gates'
outputs (``-clk_nets``). A second buffer at each root feeds one BUFx12 for each ninth of the
core, which drives the bank gates standing there. Each macro gate is placed at its macro
pin with a BUFx6f after it. The divider gates become ICGx4, the bank gates ICGx2 and the
root muxes AO22x2. After the tree, every branch (each root's register tree, each gate with
its registers) is padded with BUFx2 chains to the latest branch mean, which gives the
clk_core branch its matched delay for the divider gate.

Experiments on a copy of the placed database, SS, no repair; register, macro and latch
arrivals in ps (min/mean/max, spread):

=============================================  ===============  ===============  ===============  ===============
variant                                        clk_core         clk_div2         clk_div4         pclk
=============================================  ===============  ===============  ===============  ===============
cts-5 settings, divider gates at the root      251/363/461 210  282/395/421 139  253/395/449 196  218/301/319 101
own root buffers, builder on both              256/340/422 166  440/568/601 162  344/415/443 99   417/526/543 126
the same, root buffers fixed                   252/336/419 167  250/312/339 89   279/361/390 111  206/279/293 87
gates moved up to tree nets, then padded       395/435/458 63   453/571/592 139  411/509/532 121  460/650/683 223
one unbuilt BUFx16f to all gates of a tree     255/320/424 169  265/289/315 49   279/332/367 88   225/247/254 28
one BUFx12 a ninth of the core, on the root    260/323/357 96   327/343/376 49   339/383/413 73   226/250/255 29
the same behind a buffer, macro gates          241/300/339 98   236/271/286 49   250/311/343 94   217/260/268 51
buffered, divider gates ICGx4
the same, bank gates ICGx2, muxes AO22x2,      286/312/331 44   308/321/361 53   291/315/351 60   317/319/341 25
branches padded (flow/clock_tree.tcl)
=============================================  ===============  ===============  ===============  ===============

The builder moved unfixed root buffers to the middle of their sinks and left 300 to
600 ps on the root nets; moving the gates up onto existing tree nets overloaded the root
net. At FF the last variant gave means of 184 to 187 ps (offsets under 3.5 ps) and spreads
of 25 to 46 ps. Clock-pin slew was at most 168 ps at SS, at ``div4_toggle``; TT was not
read here. The tree and its balance take about a minute and a half, scan stitching
included, with 209 pad buffers.

Still short of the plan's targets here: the maxima of 331 to 361 ps against the common
320 ps target, and the divided trees' spread of 53 and 60 ps against 50. These figures
come from placement parasitics and the macros' typical-only Liberty, so they are
estimates; the routed figures are in the run that follows.
