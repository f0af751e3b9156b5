cts-7: the clock script in the flow, and hold at the fast corner alone
======================================================================

The first flow run of flow/clock_tree.tcl (commit c48db5f) padded every branch to a
target of 242.6 ps with 473 pads and left the trees apart at SS: clk_core 369 to 458 ps,
clk_div2 and clk_div4 means 65 and 77 ps earlier, pclk 43 ps later, crossing skew 118 and
119 ps. The balance read each sink's arrival from the last clock tag that OpenSTA gave, and
with both corners loaded in the flow's session that was sometimes the fast corner's. It
now takes the latest tag, which is the slow corner's (commit 14e728f), and the flow gave
the figures of the experiments: target 335.3 ps, 205 pads.

The tree of flow commit 19f2c91, measured by scripts/clock_report.tcl in a session of one
corner, with placement parasitics, func mode (ps):

==========  ===================  ===================  ============  ===========
tree        SS min/mean/max      SS spread            FF spread     slew at SS
==========  ===================  ===================  ============  ===========
clk_core    295.0/320.6/338.2    43.2                               43.9
clk_div2    311.1/320.4/367.5    56.4                               157.2
clk_div4    296.7/322.1/358.2    61.5                               166.7
pclk        321.7/324.9/345.3    23.7                               127.4
==========  ===================  ===================  ============  ===========

The means lie within 4.3 ps of each other, and the worst skew at crossing flops is 49.0 ps
(clk_core to clk_div2) and 40.3 ps (clk_core to clk_div4). The slew of 157 and 167 ps is at
``u_clock_reset/div2_toggle`` and ``div4_toggle``, and 127 ps at ``apb_rst_stage_2``: flops
that hang on a root net with no tree buffer. At TT they read 151, 161 and 120 ps against
the 60 ps limit, so the clock script must give them a buffer; that is open.

Timing of the func SDC after the tree's repair, one corner a session (flow/report_cts.tcl):

=============  ==============  ==============  ==============
clock          setup WNS SS    hold WNS FF     failing hold
=============  ==============  ==============  ==============
clk_core       -42.3           -27.1           438
clk_div2       +72.5           +0.3            0
clk_div4       +63.3           -28.4           33
pclk           +4,168.1        -5.4            5
=============  ==============  ==============  ==============

The setup misses are ``cap_tready`` into the capture registers (-42.3 ps). The hold misses
at FF are clk_core to clk_div4 crossings (``u_apb_regs/reg_wdata[25] ->
u_trigger/write_data[25]``, -28.4 ps) and scan inputs inside clk_core, which the flow's
repair had reported fixed with its 20 ps margin in a session of both corners, where a
divided clock's latency mixes them. flow/hold_fast.tcl now repairs hold again with the
fast corner alone, as sign-off times it: 3,232 endpoints under its 15 ps margin, 2,451
buffers (1.6% of area), worst left -2.4 ps at ``u_clock_reset/apb_rst_stage_1``. The
tree stage itself had inserted 3,038 hold buffers. The clock script's larger root cells
overlapped their fixed neighbours (three pairs at the die centre), which that step
legalizes.
