route-18: route-17 with the clock-pin buffers and setup swaps of the ECO
========================================================================

route-18 is route-17's build (runs/route-17.rst) from the ECO stage on: the flow's stages
through the final database are route-17's (``inputs unchanged``), and the ECO and swap stages
are those of b4bb866 and 990428f.

Build
-----

``make views`` of b4bb866 on a copy of route-17's build folder, 12 threads, redid the ECO stage
and everything after it in 68 min (a CI run beside it for 21 of them). The setup pass put the
three clock-pin buffers in::

  ECO clock pin u_clock_reset/div2_toggle$_SDFF_PP0_/CLK: 109.1 um from clkbuf_2_2__f_clk_div2_registers_clock, buffer eco_clock_1 at (68.4, 118.7) um
  ECO clock pin u_clock_reset/div4_toggle$_SDFF_PP0_/CLK: 89.6 um from clkbuf_3_7_0_clk_div4_registers_clock, buffer eco_clock_2 at (54.3, 129.0) um
  ECO clock pin u_clock_reset/apb_rst_stage_1$_DFF_PN0_/CLK: 74.2 um from clkbuf_1_0_0_pclk_registers_clock, buffer eco_clock_3 at (75.5, 104.1) um
  ECO pass setup: setup WNS -53.6 to 5.1 ps, 15 new instances, 26 nets to route
  ECO pass hold:  hold WNS -4.5 to 5.0 ps, 34 new instances, 94 nets to route
  ECO detailed route: 0 violations, 0 nets without wires, 46.0 min
  ECO routed   slow corner: setup WNS     -3.2 ps, TNS       -3.5 ps; hold WNS     24.3 ps

The route pass routed every signal net again and took 8.3 ps of the estimated setup, where
route-17's had taken 4.3. The swap stage only mended slew, so it wrote a block that missed
setup. It now also takes the logic cells of the worst paths within 2 ps of a miss to SLVT,
round by round (flow/eco_swap.tcl, 990428f); ``make views`` of 990428f redid the swap stage and
everything after it in 12 min::

  SWAP setup round 1: 20 cells, setup WNS 1.9 ps
  SWAP setup round 2: 4 cells, setup WNS 3.2 ps
  SWAP 25 cells to SLVT
  SWAP before  fast corner: setup WNS    195.0 ps, hold WNS      4.8 ps
  SWAP check passed

A trial of the command's parasitics, slack and clocks on it passed 3 of 3, the clocks check
13 of 13.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ae97a83, with build/ a link to
route-18's build, found every stage ``inputs unchanged`` and gave::

  PASS  clocks       13 of 13 items passed
  PASS  faults       14 of 14 items passed
  SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

Setup at SS / TT / FF +3.2 / +140.7 / +195.0 ps, hold in function +24.3 / +12.5 / +4.8 ps and in
shift the same, 62,829 standard cells (9,589.3 um2), SLVT 19.8%, 663,920 um of wire,
30.32 mW. The own checks failed on two items::

  FAIL spread/shift/slow/scan_clk 81.2 <= 80.0 ps, over all four trees
  FAIL scan_en/port_chain 2 repeaters in series at the port: input734 (BUFx12_ASAP7_75t_R) > wire2423 (BUFx24_ASAP7_75t_R)

Both come from placement and the tree, which route-18 shares with route-17. The record that the
command wrote to runs/signoff.csv is not committed, and runs/signoff.csv stays release 1.3's.
