Crossings among the related clocks
==================================

clk_div2 and clk_div4 are generated from clk_core by the two divider gates at the clock
root, so every path among the three clocks is timed at its real edge relation, with no
false path and no multicycle path. The crossing report lists every endpoint of such a path
with the worst setup path and the worst hold path into it, at SS and at FF, and the clock
skew between its launching and capturing registers.

The report is generated. ``make own-checks`` runs scripts/crossing_report.tcl on the ECO
stage's database with its SPEF, once at SS and once at FF (build/own/crossing_slow.tsv and
crossing_fast.tsv), and ``make crossing-report`` merges the two tables into
doc/crossing_report.rst with one line an endpoint. Both fail when an endpoint lacks a
figure: the corner's run on an endpoint without a setup or hold check, the merge on an
endpoint seen at one corner only, and the make rule on a line without a slack at either
corner or without a skew where a register launches.

Slack is that of the func constraints, with their 5% derates and the setup and hold
uncertainty. Skew is the clock arrival at the capturing register minus that at the
launching one, without derates, and the larger of the setup and the hold pair is given.
An integrated clock gate's enable is clocked ahead of its registers on purpose, so gates
are listed but left out of the skew column below and of the 80 ps limit.

Results
-------

All figures are from route-16 (runs/route-16.rst), the final database of the ECO and swap
stages of release 1.3. Its own checks ran in the recorded sign-off run on commit d27aab3, and
doc/crossing_report.rst was generated from the same tables. Slack and skew are in ps.

====================  =========================  ========  ========  =======  =======  =======  =======
direction             endpoints                  setup SS  setup FF  hold SS  hold FF  skew SS  skew FF
====================  =========================  ========  ========  =======  =======  =======  =======
clk_core to clk_div2  293 (289 flops, 4 gates)   237.4     474.8     49.5     15.9     19.1     28.2
clk_div2 to clk_core  88 (70 flops, 9 gates,     257.3     541.5     103.7    48.1     19.3     28.2
                      9 macros)
clk_core to clk_div4  5,246 (5,231 flops,        59.0      272.9     35.5     9.3      37.7     26.7
                      15 gates)
clk_div4 to clk_core  388 (370 flops, 9 gates,   239.7     522.6     70.0     22.9     25.4     25.6
                      9 macros)
clk_div2 to clk_div4  0                          \-        \-        \-       \-       \-       \-
clk_div4 to clk_div2  0                          \-        \-        \-       \-       \-       \-
====================  =========================  ========  ========  =======  =======  =======  =======

Every crossing meets setup and hold at both corners, and the worst skew at the crossing
flops, 37.7 ps at SS, is within the 80 ps limit. The setup edges are one clk_core period
apart in every direction (the clk_core edge just before the divided capture edge, or the
divided edge just before the next clk_core edge), and the hold edges coincide.

No path runs directly between clk_div2 and clk_div4. The video packer writes the stream
buffer on clk_div2 and the island path writes the packet buffer on clk_div4, and the drain
reads both on clk_core.

The tightest case is hold at FF into clk_div4 (9.3 ps), the trigger's register-write
address (``u_trigger/write_addr[5]``), which the core side of the APB bridge drives from
``u_apb_regs/reg_addr``. Into clk_div2 it is 15.9 ps. Launch and capture sit on different
trees, and the divided tree's extra gate delay shows up as hold.
