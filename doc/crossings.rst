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

All figures are from route-19, the final database of the ECO and swap stages of release
1.4. Its own checks ran in the recorded sign-off run on commit 11fba18, and
doc/crossing_report.rst was generated from the same tables. Each figure below is the worst
over the direction's endpoints in the corner's table: the least setup and hold slack, and
the largest skew of the flops and macros. Slack and skew are in ps.

====================  =========================  ========  ========  =======  =======  =======  =======
direction             endpoints                  setup SS  setup FF  hold SS  hold FF  skew SS  skew FF
====================  =========================  ========  ========  =======  =======  =======  =======
clk_core to clk_div2  293 (289 flops, 4 gates)   147.6     421.7     52.4     16.6     70.1     39.7
clk_div2 to clk_core  88 (70 flops, 9 gates,     225.4     516.0     90.3     38.5     62.3     36.3
                      9 macros)
clk_core to clk_div4  5,246 (5,231 flops,        2.8       269.2     50.0     16.0     43.1     35.0
                      15 gates)
clk_div4 to clk_core  388 (370 flops, 9 gates,   253.6     532.1     63.1     27.1     30.7     26.1
                      9 macros)
clk_div2 to clk_div4  0                          \-        \-        \-       \-       \-       \-
clk_div4 to clk_div2  0                          \-        \-        \-       \-       \-       \-
====================  =========================  ========  ========  =======  =======  =======  =======

Every crossing meets setup and hold at both corners, and the worst skew at the crossing
flops, 70.1 ps at SS, is within the 80 ps limit. It is above the 65 ps target of the clock
budget, and it lies on the clk_div2 toggle register that feeds ``trig_phase[0]``
(``u_clock_reset/div2_toggle``), the latest register of the clk_div2 tree, launched from
the core reset synchronizer. The setup edges are one clk_core period apart in every
direction (the clk_core edge just before the divided capture edge, or the divided edge
just before the next clk_core edge), and the hold edges coincide.

No path runs directly between clk_div2 and clk_div4. The video packer writes the stream
buffer on clk_div2 and the island path writes the packet buffer on clk_div4, and the drain
reads both on clk_core.

The tightest case is setup at SS into clk_div4 (2.8 ps), the trigger's pattern registers
(``u_trigger/g_pattern[3].value[77]`` first), whose synchronous reset comes from the core
reset synchronizer (``u_clock_reset/core_rst_stage_2``). All 65 endpoints of that direction
with less than 20 ps of setup slack at SS are pattern registers on that path. The tightest
hold is at FF into clk_div4 (16.0 ps), the trigger's write strobe
(``u_trigger/write_sampled``), which the core side of the APB bridge drives from
``u_apb_regs/reg_write``. Into clk_div2 it is 16.6 ps, a clk_div2 counter
(``u_apb_regs/g_div2_counter[4].value[24]``) behind ``u_apb_regs/div2_strobe[1]``. Launch
and capture sit on different trees, and the divided tree's extra gate delay shows up as
hold.
