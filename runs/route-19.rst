route-19: release 1.4, a new placement and tree for the scan_en port and the scan_clk spread
============================================================================================

route-19 lays out the RTL of route-17 and route-18 (the deskew mend of 55d0bc8) again from
placement, with two changes that the own checks of route-18 asked for.

Causes
------

route-18's own checks failed on two items::

  FAIL spread/shift/slow/scan_clk 81.2 <= 80.0 ps, over all four trees
  FAIL scan_en/port_chain 2 repeaters in series at the port: input734 (BUFx12_ASAP7_75t_R) > wire2423 (BUFx24_ASAP7_75t_R)

``wire2423`` came from placement's repair_design, which found the port buffer too weak for the
58 loads of the ``scan_en`` tree and put a BUFx24 beside it to drive them. The POST_RESIZE hook
flow/port_chain.tcl now folds a buffer that stands alone behind an input port buffer into it
(307b7c2)::

  [INFO FLW-0735] port scan_en: input734 (BUFx12_ASAP7_75t_R) takes wire2423 (BUFx24_ASAP7_75t_R) and drives net2422

A dump of every register clock pin of route-18 in shift at SS (the clock report's session)
put the latest sinks on three ``u_trigger`` pattern banks of clk_div4 and the ``u_apb_regs``
clk_div4 counters, all gated from the north-middle ninth of the core. Their gates hung on the
net of that ninth's buffer, which stood at the root and drove 14 delay pads and gates over 50
to 80 um of wire::

  clk_div4_gates_1_2/Y          BUFx12_ASAP7_75t_SL  161.4 ps  slew  27.2 (60.5, 92.9)
  clock_pad_175/A               BUFx2_ASAP7_75t_L    228.9 ps  slew 215.5 (64.4, 140.4)

The tree stage balances its branches on the placement estimate. Against route-17's tree
database, the routed mean of these branches came out 42 to 53 ps later and that of the others
-15 to +24 ps, so the spread over all four trees grew from 68.7 ps (estimate) to 81.2 ps.

The first change put each ninth's buffer at the centre of its gates, fed from the root's gate
buffer. The tree stage then set its target at 352.1 ps (299.4 in route-17): the builder moves
each bank gate to the middle of its registers, up to 90 um from where placement leaves it
beside its enable logic, so the ninths had been formed from places the gates then left, and
one BUFx12 at the root now drove a star of long nets (161.8 ps of slew at a far ninth). The run
was stopped after the tree. In the kept version (b9b0eb0) each bank gate is put at the middle
of its registers before the split, each ninth's buffer stays at the root, and it drives a single
buffer at the centre of its gates, so the long net to each ninth carries one load. The tree
target became 310.1 ps with 167 delay pads.

==============================================  ============  ============
shift, SS, tree database, placement estimate    route-17      route-19
==============================================  ============  ============
spread over all four trees (ps)                 68.7          49.9
==============================================  ============  ============

Build
-----

``make views`` of b9b0eb0 in a working tree with build/ a link to a cache folder that held
route-17's synthesis and floorplan (``inputs unchanged``), 12 threads, ran every stage from
placement on. Stage times from ``make stage-times`` (elapsed seconds):

===============================  ========  ========
stage                            route-17  route-19
===============================  ========  ========
placement                        450       286
clock tree                       579       554
hold at FF after the tree        92        88
global route                     494       490
route-stage repair (SS, FF, FF)  195       212
detailed route                   2,640     2,891
fill and final report            195       224
ECO passes and route pass        3,277     4,091
swap stage and check             176       207
ECO fill, report and GDS         220       247
===============================  ========  ========

The tree stage inserted 2,453 hold buffers at the fast corner. The route-stage passes::

  GRT before slow corner: setup WNS      4.4 ps, hold WNS      3.3 ps   (6 slew violations)
  GRT round1 slow corner: setup WNS     10.9 ps, hold WNS     12.2 ps   (582 slew buffers)
  GRT before fast corner: hold WNS     -7.8 ps                             (func)
  GRT round1 fast corner: hold WNS     10.2 ps                             (99 hold buffers)
  GRT before fast corner: hold WNS      8.6 ps                             (shift)
  GRT round1 fast corner: hold WNS     15.1 ps                             (40 hold buffers)

Detailed routing ended with 0 violations. On the flow's final database, before the ECO, the
clock report in shift at SS gave a spread of 67.0 ps over all four trees (route-17: 81.7) and
in function at SS an insertion of 320.5 ps on clk_core (limit 350).

The first ECO stage, with b9b0eb0's flow/eco.tcl (5% slew margin for wire buffers), ended with four slew
violations at SS on one net after its route pass, and its swap check failed at FF::

  ECO routed max slew violations: 4, max capacitance violations: 0
  u_trigger/_37227_/B                   320.00  337.06  -17.06 (VIOLATED)
  [ERROR FLW-0941] the swapped database misses hold, slew or capacitance at FF

``u_trigger/wire1248`` (BUFx16f, SLVT after the setup swaps) drove four AOI21 inputs 87 to
103 um away; the flow's route had left them at 287.6 to 304.2 ps, and after the swaps they
stood under the 5% margin, so no wire buffer went in, and the route pass took them to 320.2 to
337.1 ps. The setup pass now buffers the far pins within 10% of the limit, one buffer for each
net (6fcc28c), and the ECO stage ran again::

  ECO slew on u_trigger/net1247: 3 pins from u_trigger/wire1248, buffer eco_wire_1 at (51.7, 93.1) um
  ECO slew on u_trigger/net7576: 1 pins from u_trigger/wire7577, buffer eco_wire_2 at (51.0, 83.6) um
  ECO pass setup: setup WNS -46.6 to 5.1 ps, 13 new instances, 26 nets to route
  ECO pass hold:  hold WNS -0.0 to 5.5 ps, 5 new instances, 36 nets to route
  ECO pass shift: hold WNS 11.2 to 11.2 ps, 0 new instances
  ECO route pass: 61655 nets routed, 0 violations, 57.2 min
  ECO routed   slow corner: setup WNS      2.8 ps, TNS        0.0 ps; hold WNS     13.8 ps
  ECO routed max slew violations: 0, max capacitance violations: 0
  SWAP 0 cells to SLVT, 1.4 min
  SWAP before  fast corner: setup WNS    209.8 ps, hold WNS      5.6 ps, max slew violations 0
  SWAP check passed, 1.7 min

The setup pass also put the clock-pin buffers in, two this time (``div2_toggle`` 109.3 um and
``apb_rst_stage_1`` 74.3 um from their tree buffers). The route pass ran beside a CI run for
about 20 of its 57 minutes.

Sign-off
--------

With route-19's views, pictures and digest committed (11fba18), ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of 11fba18, with build/ a link to route-19's
build, found every stage ``inputs unchanged`` and gave::

  PASS  clocks       13 of 13 items passed
  PASS  faults       14 of 14 items passed
  SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed, among them::

  PASS spread/shift/slow/scan_clk 78.3 <= 80.0 ps, over all four trees
  PASS scan_en/port_chain 1 repeaters in series at the port: input734 (BUFx24_ASAP7_75t_R)
  PASS insertion/func/slow/clk_core 320.1 <= 350.0 ps, latest at u_apb_regs/reg_addr[9]$_SDFF_PP0_/CLK
  PASS skew/func/slow/clk_core-clk_div2 70.1 <= 80.0 ps

The scan_clk spread grew from 67.0 ps on the flow's final database to 78.3 ps after the ECO
stage: its latest sink is ``u_clock_reset/div2_toggle`` (379.4 ps at SS in shift), which the
builder hung on a clk_div2 leaf 109 um away and which now takes its clock through the ECO's
buffer half way along that wire. Its earliest is a clk_core register at 301.2 ps. The record
that the command wrote is runs/signoff.csv (91b586c). ``make release`` on a clean checkout of
91b586c, with build/ a link to the same build, gave ``SIGNOFF PASS frl_decoder: 31 passed; not
applicable: frozen, antenna, levels`` with 22 of 22 faults, and every own check passed again.

=======================================  ================  ================
figure (sign-off run)                    route-18          route-19
=======================================  ================  ================
setup, func SS / TT / FF (ps)            +3.2 / +140.7 /   +2.8 / +138.4 /
                                         +195.0            +210.6
hold, func SS / TT / FF (ps)             +24.3 / +12.5 /   +29.5 / +13.9 /
                                         +4.8              +5.6
hold, shift SS / TT / FF (ps)            +24.3 / +12.5 /   +14.8 / +12.2 /
                                         +4.8              +5.6
scan_clk spread, shift SS (ps)           81.2              78.3
repeaters at the scan_en port            2                 1
standard cells (spares)                  62,829 (570)      62,329 (570)
cell area (um2)                          9,589.3           9,559.2
SLVT share                               19.8%             19.8%
wire (um)                                663,920           663,251
IR drop, VDD / VSS                       0.85% / 0.73%     0.74% / 0.67%
power (mW)                               30.32             30.49
clk_core insertion, func SS (ps)         311.5             320.1
=======================================  ================  ================

The worst setup path at SS runs from the core reset synchronizer
(``u_clock_reset/core_rst_stage_2``) to ``u_trigger/g_pattern[3].value[77]``, as in route-17 and
route-18. The worst hold at FF ends at the scan input of ``u_apb_regs/response_error`` in both
modes. route-19 has 500 standard cells fewer than route-18, 171 of them hold buffers of the tree
stage (2,453 against route-17's 2,624).
