route-1: the first pass through routing
=======================================

The first pass of the stitched, clock-tree database of flow commit 82972f3 (place and
tree rebuilt with the clock and reset registers beside the root, chains stitched at the
end of placement, the own clock script, hold repaired again at the fast corner alone).

Clock tree (cts-8)
------------------

scripts/clock_report.tcl on 4_cts.odb, placement parasitics, one corner a session (ps):

==========  ======================  ======================  ======================
tree        SS min/mean/max         FF spread               TT slew (limit 60)
==========  ======================  ======================  ======================
clk_core    330.5/347.4/363.0       26.8                    29.6
clk_div2    341.6/353.2/359.9       13.0                    27.5
clk_div4    331.8/347.6/375.6       33.4                    80.0
pclk        342.3/346.5/352.5       7.5                     29.2
==========  ======================  ======================  ======================

Spread at SS is 32.5, 18.4, 43.8 and 10.2 ps, the means lie within 5.8 ps of each other,
and the worst skew at crossing flops is 18.0 ps (clk_core to clk_div2) and 28.2 ps
(clk_core to clk_div4). In shift mode all four trees on scan_clk spread over 59.7 ps at SS
and 41.9 ps at FF. Three figures miss:

- insertion on clk_core is 363.0 ps at SS (limit 350), at ``u_trigger/reg_rdata[28]``;
  the common target that the balance chose is 365.8 ps, set by the longest bank-gate
  branch (``u_trigger/g_pattern[1]``), so every tree lands there;
- pclk, which the plan holds to clk_core's target, reaches 352.5 ps;
- clock slew at TT is 80.0 ps on ``u_packet_ram_4/u_macro/wclk``, behind a macro gate's
  buffer.

The clock and reset registers now stand beside the root, and their pins read 29 to 35 ps
of slew where cts-7 had 120 to 161 ps at TT.

Timing of the func SDC after the tree, one corner a session (flow/report_cts.tcl):
setup at SS clk_core -7.2 ps (``trig_phase[0]`` to its port, and ``cap_tready`` to a
capture register at -6.2 ps), clk_div2 +130.3, clk_div4 +69.2; hold at FF +14.2 ps or
more on every clock. The pclk group shows -419.1 ps on the scan path
``scan_lockup_7_0/Q -> u_apb_regs/hold_wdata[22]/SI``, where chain 7 passes from the
clk_div4 tree into the pclk tree; the func SDC bounds the other direction only, because
the early run found no path this way on the previous placement. The stitching order
(trees laid end to end by their mean x) decides which directions occur, so the next
placement should put the pclk tree at the start of a chain, leaving one crossing from
pclk into clk_core, which the SDC bounds.

The crossing report (scripts/crossing_report.tcl) on the same database, placement
parasitics:

====================  =========  ========  ========  =======  =======  =======  =======
direction             endpoints  setup SS  setup FF  hold SS  hold FF  skew SS  skew FF
====================  =========  ========  ========  =======  =======  =======  =======
clk_core to clk_div2  293        130.3     391.0     44.8     15.1     18.0     16.0
clk_div2 to clk_core  88         157.8     489.5     103.0    44.9     13.3     19.3
clk_core to clk_div4  5245       69.2      258.0     47.6     15.8     28.2     23.5
clk_div4 to clk_core  389        187.4     484.1     83.3     36.1     25.7     22.1
====================  =========  ========  ========  =======  =======  =======  =======

Nothing crosses between clk_div2 and clk_div4. Every crossing meets setup and hold at
both corners with skew under 30 ps.

Global routing
--------------

Zero overflow on every layer, 42.1% of the resources used (M2 44.0%, M3 60.5%, M4 32.5%,
M5 44.5%, M6 22.2%, M7 31.4%), 780,972 um of wire. The repair after it inserted 22
buffers on 12 nets for slew and 172 hold buffers, and antenna repair found nothing. The
stage took 22 min 48 s on 8 threads.

Detailed routing
----------------

Detailed routing did not finish in this pass. On 8 threads, with a CI run sharing the
machine for most of the time, the router's iterations went as below. The run was stopped
in the third iteration to leave the machine to the CI run of the landing.

=========  =============  ==========================================
iteration  time           violations at its end
=========  =============  ==========================================
0          40 min         18,207
1          47 min         4,071
2          over 24 min    3,762 at 60%, when the run was stopped
=========  =============  ==========================================

No DRC report was written before the run stopped, so where the violations lie was not
read. M3, the first vertical layer above the pins, carries 60% of its capacity, and pin
access at the dense pattern banks is the first suspect. The next pass should read the
violation report of an early iteration, set the global-route layer adjustments from it,
and run the router alone on the machine with more threads.

So there is no routed database, no GDS and no whole sign-off run from this pass; the
checks that need them are listed in signoff/pending.
