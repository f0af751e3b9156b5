place-1: first placement of the full RTL
========================================

The first run of the full RTL through global placement, with the outline fixed from its
synthesis and the units guided into their bands. It decided the outline, the band widths
and the way the unit regions are applied.

Outline
-------

Synthesis gave 47,174 cells and 6,796 um2 of standard cells. The scan-flop swap in the
floorplan stage turns 10,357 flops into SDFHx1 and adds 781 um2, so the floorplan holds
7,577 um2 of cells. An outline sized from the synthesized area alone (a 102.4 x 169.8 um
core) stood at 57% after the swap, and with the macro columns and their keep-outs taken
out, the bands could not be held under 60%. The outline was therefore sized from the
cells as the floorplan holds them:

===============================  ====================
cells after the swap             7,577 um2
macros                           2,294 um2
core at 52%                      107.082 x 177.39 um
die (1.08 um margins, 4 um east) 112.162 x 179.55 um
===============================  ====================

Bands
-----

The trigger came out at 3,057 um2 (21,328 cells), twice the plan's estimate, and with
apb_regs it fills the north half of the middle band. With every band at 55%, the middle
band needs 52 um, so the stream-buffer column moved east to x = 75.3 um and the channel
between the two columns' pin faces is 16.2 um wide, not 20 um. The channel's units hold
547 um2 (31% of their region).

Regions
-------

Fencing the units during both global placements failed. The placer counts every fixed
cell of the core into each region (``Fixed instances area: 840.100 um^2`` for all four), so
the small middle-south region read 101.8% (``GPL-0301``), and once the split followed the
areas, the timing- and routability-driven placement diverged twice (``GPL-0307`` at
PLACE_DENSITY 0.62, ``GPL-0305`` at 0.75). Empty regions also fail, since the placer keeps
every other cell out of them (``Utilization 1504.741 % exceeds 100%``).

This run fenced the units in the placement without pins only, released the regions and
started the placement with pins from there (``-skip_initial_place``). West band and
channel stayed (94% and 93% of their cells inside), but the middle band did not: 66% of
the trigger and APB cells and 0.6% of the island path are inside their halves, because the
island path moved north next to the trigger that it feeds. The next run keeps the fences
through both placements with routability-driven placement off.

Results
-------

Timing at SS in the func SDC, with ideal clocks:

=====================  =========  ===========
group                  WNS (ps)   TNS (ps)
=====================  =========  ===========
clk_core               -98.2      -1,213.8
clk_div2               364.4      0
clk_div4               216.7      0
pclk                   4,469.9    0
pclk to clk_core       780.3      0
clk_core to pclk       587.2      0
=====================  =========  ===========

Every failing clk_core path runs from ``u_apb_regs/reg_addr`` to
``u_apb_regs/response_data`` through 8 to 12 levels of logic (the register read
multiplexer), for example::

   -98.2 ps   10 levels  u_apb_regs/reg_addr[5]$_SDFF_PP0_/QN -> u_apb_regs/response_data[6]$_SDFF_PP0_/D

No timing repair ran after placement. The read multiplexer needs a pipeline stage in
the RTL; the placement does not hide it.

Utilization is 51.7% (9,828 um2 with macros, 46,660 cells), placement overflow 0.099,
SLVT 13.3% of cells. The early sign-off run passes in both modes (SIGNOFF PARTIAL). The
placed database had 6,322 supply pins of placement buffers on no net, which the CI check
caught; supplies are now connected after detailed placement.
