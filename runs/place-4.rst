place-4: TRIG_PATTERNS = 9 and the regrown outline
==================================================

The RTL moved to TRIG_PATTERNS = 9 (52,095 cells at synthesis, 7,421 um2), and the trigger
grew to 4,558 um2 with the scan flops. In the place-1 outline the middle band then needed
59 um, and the channel region was left 3.2 um wide at 95% density. As the plan states for
more than eight patterns, the outline grew:

===============================  ====================  ====================
                                 place-1 to place-3    place-4
===============================  ====================  ====================
cells after the scan swap        7,577 um2             8,263 um2
core at 52%                      107.082 x 177.39 um   110.754 x 183.33 um
die                              112.162 x 179.55 um   115.834 x 185.49 um
stream column x                  75.3 um               79.2 um
channel, pin face to pin face    16.2 um               15.9 um
===============================  ====================  ====================

The run went through every stage to the placed database with the unit regions held
through both global placements and setup repaired after detailed placement with the flops
kept as LVT SDFHx1. The CI checks, the floorplan check and the early sign-off run
(SIGNOFF PARTIAL, both modes) passed.

Results
-------

Setup at SS in the func SDC, with ideal clocks:

=====================  =========  ===========
group                  WNS (ps)   TNS (ps)
=====================  =========  ===========
clk_core               8.8        0
clk_div2               105.6      0
clk_div4               22.4       0
pclk                   4,311.9    0
clk_core to clk_div2   105.6      0
clk_div2 to clk_core   338.6      0
clk_core to clk_div4   22.4       0
clk_div4 to clk_core   320.1      0
pclk to clk_core       801.3      0
clk_core to pclk       632.2      0
=====================  =========  ===========

The repair started from -18.1 ps on 332 endpoints after legalization and ended at +1.5 ps
(267 s). The worst paths left are the trig_phase output register (8.8 ps, no logic) and
the APB writes into ``u_trigger/pattern_word`` (12.4 ps, 3 levels). Hold at FF reads
-11.5 ps before the tree; hold is repaired after the tree.

================  ==========  ==========  ========
region            cells um2   density     inside
================  ==========  ==========  ========
west              1,960       55.0%       99.1%
middle north      4,569       54.8%       99.9%
middle south      1,169       54.9%       100.0%
channel           550         31.5%       97.8%
================  ==========  ==========  ========

53,947 cells and 10,822 um2 with the macros (53.8% utilization with taps), placement
overflow 0.094, SLVT 17.8% of cells. The trigger alone holds 25,813 cells and 3,991 um2.

Run times on 6 cores: synthesis 2 min 46 s, floorplan 1 min 53 s, placement 11 min 45 s
(setup repair 4 min 27 s of it), CI checks 5 min, early sign-off 2 min 55 s.
