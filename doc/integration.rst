Integration notes
=================

``frl_decoder`` is hardened once and placed twice on the analyzer chip, one copy per
monitored port. These notes give the top-level owner what is needed to place, connect,
time and power the copies. Ports and registers are specified in doc/interface.rst, and
the function, clocking and floorplan in the specification.

Every figure below names the run that produced it. Figures marked (route-19) come from the
present hand-off of release 1.4, the final database of the ECO and swap stages of run
route-19, and its own checks and recorded sign-off run on commit 11fba18. That run gave the
M7 track count, the reference registers of the standalone SDCs, the clock insertion, the
models' clock tree paths, the abstract check with BUFx4, the OCV margins, the scan chains,
the power and the IR drop again, so no figure below is still marked (route-16). route-19's
abstract has the same supply straps as route-5's, and its pins on the same edges and
layers. Of its signal pins, 218 lie at other places along their edges than in route-16's
abstract, so the pin positions marked (route-5) are only approximate for route-19. The run is recorded in runs/route-19.rst. A few
figures were measured on the earlier blocks of route-8 (runs/route-8.rst) and route-3 (runs/route-3.rst) and are marked
so.

Hand-off views
--------------

``make views`` writes the views from the ECO stage's final database into build/views/, and
``make views-copy`` copies the abstract and the timing models into views/, where they are
kept in the repository. Sign-off checks that the kept copies equal the built ones.

=========================  ==============================================================
view                       content
=========================  ==============================================================
frl_decoder.gds            the layout, cells and macros as instances
frl_decoder.lef            abstract with pins, supply pins and obstructions by layer, the
                           three M7 host bands left open (also in views/)
frl_decoder.v              gate-level netlist, scan chains included, without fillers, taps
                           or supply pins
frl_decoder_supply.v       the same netlist with VDD and VSS on every cell
frl_decoder.spef           parasitics of the routed layout, for SS, TT and FF alike
frl_decoder_slow.lib       late timing model at SS, 0.63 V, 100 C (also in views/)
frl_decoder_typical.lib    late timing model at TT (also in views/)
frl_decoder_fast.lib       late timing model at FF (also in views/)
frl_decoder_*_early.lib    early timing models at SS, TT and FF (also in views/)
frl_decoder_func.sdc       constraints of the functional mode
frl_decoder_shift.sdc      constraints of scan shift
=========================  ==============================================================

The timing models of a corner are written in a session of that corner alone, since a
session that holds several corners gives the fast view the slow clock-to-output and hides
hold at the top. flow/timing_model.tcl measures the block in that session, on the ECO
stage's database with its SPEF and the func SDC, whose port driver is kept on the data
inputs and taken off the clock ports. It times with propagated clocks, at nominal (the
SDC's derates removed) and without clock uncertainty. It writes two libraries with the same
cell, pins and arcs: frl_decoder_CORNER.lib holds the late figures and
frl_decoder_CORNER_early.lib the early ones.

- Each input with a timing check has setup and hold tables against the clock port of its
  capturing register. The two resets have a recovery table instead, counted from their
  set_max_delay bound. Both libraries carry the same constraints.
- The constraints are measured with the func SDC's driver (BUFx4_ASAP7_75t_R) on the port,
  at input transitions of 0, 10, 20, 40, 80 and 160 ps, so that the port's wire is timed as
  the top will drive it. A top times that driver into the pin's lumped capacitance, so each
  constraint is the time from the pin's arrival behind the lumped driver to the capturing
  edge, less the slack. The driver's delay and slew into the lumped capacitance are
  measured in the same session with OpenSTA's lumped_cap delay calculator, and the tables
  are indexed by that slew, pin by pin.
- Into a large capacitance the driver's slew hardly follows its input transition. On
  ``frl_data[62]`` (29.5 fF, route-3) at SS it is 113.6 ps from 0 to 40 ps and 115.8 ps at
  160 ps, and the kit's table is not monotonic below 40 ps. A table therefore keeps a point only
  0.5 ps of slew above the last one kept (two or three of the six), and repeats its end
  values at 1 and 1000 ps. A driver whose slew lies outside the measured range reads the
  nearest measured constraint, not an extrapolation.
- Each output has a rising_edge arc from the clock port of its launching register, over a
  load of 0.5 to 32 fF at the port: the latest arrival and its transition in the late
  library, the earliest in the early one. The SPEF is read again for each load, because
  OpenSTA times a load that is set after the parasitics with the old reduction of the net.
- An input pin carries the total capacitance of its port's net, wire included. An output
  pin carries none, since its wire is inside the arcs and OpenSTA adds an output pin's
  capacitance to the load that the arcs are looked up at.
- The ports that have no path in func (scan, ``test_mode`` and the APB inputs that drive
  nothing) have a pin and no arc. No input reaches an output without a register, so there is
  no combinational arc.

A top that times with the models reads, at each corner, the late library with
``read_liberty -max`` and the early one with ``read_liberty -min``. OpenSTA keeps only the
first of two timing groups of one type between the same pins, so the early arcs cannot sit
beside the late ones in one library. On a small example we checked that a cell linked from
the -max library takes its hold checks, its clock-to-output and its pin capacitance from the
-min library in min analysis, and its setup checks from the -max library. The arcs are
nominal, so a top that times with the models must add the block's on-chip variation as a
margin (see "OCV margin at the ports").

The kit has one set of extraction rules with a single corner, so SPEF at SS, TT and FF
would be identical, and one file serves all three. It is the ECO stage's own extraction,
which has no via resistance, since the kit's technology LEF gives none. The sign-off
extraction adds via resistance.

The two SDCs stand alone. They source no installed tool, and each port budget is written
as a number against a named register clock pin (``-reference_pin``), the register whose
clock arrival was nearest the mean of its tree at SS when the views were written (on
route-19, ``u_lane_deskew/group_data[53]`` for clk_core and ``u_apb_regs/hold_wdata[8]``
for pclk). On the route-3 database at SS, each gave the same
slack at every port that we compared as the project's own SDC of its mode, and the same
worst setup and hold (-13.1 and +19.3 ps in func). This comparison was not repeated on a
later build. The generated clocks, case analysis and exceptions keep their reasons as
comments. Both SDCs use OpenSTA's Tcl (``get_property`` and loops) to collect the
synchronizers and the clock tree registers by name.

Outline and pins
----------------

The die is 115.834 um east-west by 185.49 um north-south, the core 1.08 to 111.834 um by
1.08 to 184.41 um. A 4 um strip east of the core holds no cells, only the drops of the
capture and trigger nets to their pins. Pin positions below are the pin centres, in um
from the die's south-west corner (route-5). The flow places the pins on their sides against
the placement, so their positions along an edge may move from one build to the next, and
views/frl_decoder.lef gives those of the present build.

=====  =====  ===================================================  =================
edge   layer  ports                                                along the edge
=====  =====  ===================================================  =================
west   M4     ``frl_data[63:0]``                                   y 17.7 to 181.8
west   M4     ``clk_core``, ``rst_core_n``                         y 92.7, 184.1
west   M4     ``frl_valid[3:0]``                                   y 94.9 to 104.0
east   M4     ``cap_tdata[63:0]``, ``cap_tvalid``, ``cap_tready``  y 55.7 to 129.8
east   M4     ``cap_tid``, ``cap_tlast``                           y 95.1
east   M4     ``trig_out``, ``trig_phase[1:0]``                    y 78.2 to 126.6
north  M5     ``apb_pwdata``, ``apb_psel``, ``apb_pwrite``,        x 19.5 to 25.1
              ``apb_pready``, ``apb_pslverr``
north  M5     ``apb_prdata[31:0]``                                 x 44.4 to 71.0
north  M5     ``pclk``, ``presetn``                                x 58.8, 111.5
north  M5     ``apb_paddr[11:0]``, ``apb_penable``                 x 24.3 to 115.0
south  M5     ``scan_in``, ``scan_en``, ``test_mode``,             x 0.8 to 58.0
              ``scan_clk``
south  M5     ``scan_out``                                         x 76.1 to 111.9
=====  =====  ===================================================  =================

Host bands on M7
----------------

A third of the M7 tracks over the block stays free for the analyzer's host-interface
buses: three vertical bands of 12.87 um, centred at one, three and five sixths of the die
width, over the whole height of the die. The block has no wire, strap or pin on M7 there
(scripts/check_routed.tcl, route-19: 603 of 1,810 M7 tracks, 33.3%).

====  =================  ============================================
band  x (um)             may carry
====  =================  ============================================
1     12.870 to 25.740   the top's M7 host-bus wires, north-south
2     51.482 to 64.352   the top's M7 host-bus wires, north-south
3     90.093 to 102.963  the top's M7 host-bus wires, north-south
====  =================  ============================================

The abstract obstructs each of the block's own shapes on M1 to M7, not the whole area of a
layer, so a router would find gaps between them. The top should therefore put its own
routing blockage over each copy on M1 to M6 and on M7 outside the bands, and cross the
block on M8 and M9 otherwise. This matters most on M6 in the strip east of the
packet-buffer column, where the capture and trigger nets drop to their pins.

Supply
------

The supply pins are the block's M7 straps, in pairs of VSS and VDD between the bands,
0.544 um wide and 0.4 um apart, from y 1.071 to 184.419 um. Their west edges (route-5, the
same as route-3's):

====  =================================================================
net   x of the strap's west edge (um)
====  =================================================================
VDD   6.903, 27.739, 38.539, 49.339, 66.351, 77.151, 87.951, 107.327
VSS   5.959, 26.795, 37.595, 48.395, 65.407, 76.207, 87.007, 106.383
====  =================================================================

The top connects them from its M8 straps by V7 vias. The grid below M7 (M1 and M2
follow-pins, M5 and M6 straps) and the macros' M4 supply pins are the block's own.

Clocks
------

``clk_core`` is the root of the block's clk_core, clk_div2 and clk_div4 trees, and ``pclk``
of the APB tree. ``scan_clk`` reaches every register through the clock muxes in test mode.
The insertion from the port to the registers is what the top balances against. The table
gives it from the clock report (scripts/clock_report.tcl, own checks of route-19), without
derates and with the SDC's BUFx4 driver at the port. The driver adds about 27 ps at SS
(route-8, measured in a session with the driver taken off the clock ports). The figures are
the min, mean and max over the registers of each tree, in ps.

========  =====  =====================  =====================  =====================
tree      mode   SS                     TT                     FF
========  =====  =====================  =====================  =====================
clk_core  func   269.7 / 295.8 / 320.1  198.4 / 222.7 / 241.3  159.3 / 182.8 / 197.7
clk_div2  func   287.4 / 300.5 / 348.0  215.2 / 226.1 / 257.9  175.8 / 185.2 / 206.8
clk_div4  func   286.1 / 302.4 / 321.1  208.1 / 228.1 / 242.5  162.0 / 187.4 / 202.1
pclk      func   316.5 / 320.9 / 354.9  232.8 / 240.6 / 261.3  186.3 / 196.6 / 208.8
========  =====  =====================  =====================  =====================

In shift the four trees carry ``scan_clk`` through the clock muxes, which adds about 31 ps
to the core trees at SS and leaves the APB tree's mean within 0.5 ps. clk_core's registers
are then at 301.2 / 327.2 / 351.5 ps, and all four trees span 301.2 to 379.4 ps at SS (185.6
to 233.1 ps at FF; route-19).

The timing models give the nominal insertion without a port driver, as the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path``. Each is the earliest and the latest
arrival over every register that the port clocks, the divided clocks' registers included
(rise edge, ps, written from route-19):

========  =============  =============  =============
port      SS             TT             FF
========  =============  =============  =============
clk_core  230.7 / 323.5  174.4 / 243.4  143.0 / 197.4
pclk      268.1 / 316.8  204.6 / 240.1  167.9 / 195.5
========  =============  =============  =============

The divided clocks exist only inside the block. ``trig_phase`` shows their phase at the
boundary: bit 0 toggles on clk_div2 and bit 1 on clk_div4, each registered on clk_core.

Port budgets
------------

The specification's budgets, as the func SDC sets them. Each counts from the mean arrival
of the port's clock at the block's registers, not from the clock port.

============================================  =========  ========  ======
ports                                         direction  clock     budget
============================================  =========  ========  ======
``frl_data``, ``frl_valid``                   input      clk_core  380 ps
``cap_tready``                                input      clk_core  420 ps
``cap_tdata``, ``cap_tvalid``, ``cap_tlast``  output     clk_core  420 ps
and ``cap_tid``
``trig_out``, ``trig_phase``                  output     clk_core  520 ps
APB inputs                                    input      pclk      5 ns
APB outputs                                   output     pclk      5 ns
============================================  =========  ========  ======

The minimum delay of every budget is 0, against the same mean arrival. ``rst_core_n`` and
``presetn`` are bounded to one clk_core period by set_max_delay, since each enters a reset
synchronizer.

Timing models against the block
-------------------------------

``make abstract-check`` (scripts/check_abstract.tcl, part of the own checks) times every
budgeted port twice at each corner: once in a top-level session of a wrapper around the
corner's models, the late one read with -max and the early one with -min, and once on the
block's own database with its SPEF. The models carry no derates, so both sessions time at
nominal. The block session removes the func SDC's derates after reading it, and the model
session sets none. Both have the same clocks and uncertainty, the SDC's BUFx4 driver on the
data inputs, an undriven clock port, 4 fF on the outputs, and the budgets above. A port
fails when the two slacks differ by more than 5 ps.

On route-19's final database, with the models in views/, the check passes at SS, TT and FF
(own checks of route-19). The table gives the largest difference of the model's slack from
the block's, and the number of the 434 figures of a corner that differ by more than 5 ps.
The rows for BUFx2_ASAP7_75t_R and BUFx12_ASAP7_75t_R were measured on route-3's ECO
database, with models of the same writer, in both sessions of the check run with that
driving cell in place of BUFx4. The BUFx4 rows agreed on route-3 as on route-19.

==========  ===============================  =====  =====  =====
driver      figure                           SS     TT     FF
==========  ===============================  =====  =====  =====
BUFx4       largest difference (ps)          0.0    0.0    0.0
BUFx4       figures over 5 ps                0      0      0
BUFx2       largest difference (ps)          8.8    7.4    7.8
BUFx2       figures over 5 ps                16     15     8
BUFx12      largest difference (ps)          8.4    7.8    5.9
BUFx12      figures over 5 ps                18     11     1
==========  ===============================  =====  =====  =====

With BUFx4 every input and output agrees to the last digit that the check reads. The check
gives the driver no input transition. With its driving cell given 60 ps, between the
measured points, the inputs agreed within 0.3 ps at SS, and with 300 ps, beyond them,
within 2.5 ps (route-3).
The models are exact for that driver because the constraint of each pin already holds the
block's response to a BUFx4 on the distributed wire. Measured from an ideal transition at
the port instead, the wire was counted twice. The pin's lumped capacitance loaded the top's
driver in full, and the arc still held the wire's delay from the ideal source. On
``frl_data[62]`` at SS the block's BUFx4 takes 79.1 ps into the RC net, and OpenSTA gives no
delay on the wire. In the model the BUFx4 took 51.8 ps into the lumped 29.5 fF, and the arc
added 45.8 ps of wire, so the model was 21.3 ps late. Of 434 figures, 131, 131 and 122
differed by more than 5 ps at SS, TT and FF, by up to 26 ps (route-3).

A top that drives an input with another cell still times that cell into the lumped pin,
while in the block it drives the distributed wire, and that difference is not in the model.
The table gives the model's slack minus the block's with the other drivers, in ps, over the
inputs of each group (route-3). A positive figure is slack that the model promises and the
block does not have. The outputs do not depend on the input driver and stay within 0.01 ps.

==========  ==============  =====  ============  ============  ============
driver      ports           check  SS            TT            FF
==========  ==============  =====  ============  ============  ============
BUFx2       character bus   setup  -5.8 to +8.8  -7.4 to +1.8  -3.5 to +0.2
BUFx2       character bus   hold   -4.3 to +4.3  -1.9 to +6.2  -0.5 to +6.3
BUFx2       ``cap_tready``  setup  +0.1          -1.5          -1.6
BUFx2       ``cap_tready``  hold   +0.1          +1.5          +1.7
BUFx2       APB inputs      setup  -3.4 to +6.7  -6.2 to +1.9  -4.5 to +0.8
BUFx2       APB inputs      hold   -5.7 to +4.7  -2.8 to +5.5  -0.8 to +7.8
BUFx12      character bus   setup  -5.7 to +6.5  -2.2 to +6.2  -1.1 to +3.6
BUFx12      character bus   hold   -4.6 to +4.3  -6.3 to +2.0  -4.9 to +0.9
BUFx12      ``cap_tready``  setup  +0.1          +1.5          +1.5
BUFx12      ``cap_tready``  hold   +0.5          -1.5          -1.5
BUFx12      APB inputs      setup  -4.7 to +8.4  -2.2 to +4.7  -1.1 to +4.2
BUFx12      APB inputs      hold   -6.4 to +4.1  -7.8 to +1.9  -5.9 to +1.0
==========  ==============  =====  ============  ============  ============

Two effects of the wire meet, and which one wins depends on the net, so the sign varies
from port to port.

- The driver's delay into the RC net changes less with its strength than its delay into
  the lumped capacitance, since the wire's resistance shields part of the load. On
  ``frl_data[56]`` at SS, BUFx2 in place of BUFx4 adds 22.2 ps into the RC net and 30.5 ps
  into the lumped 20.3 fF. That alone makes the model 8.3 ps pessimistic at setup there
  (5.7 ps in all).
- The first buffer behind the port sees the driver's ramp through the wire, and a table held
  flat outside the BUFx4's slews does not follow it. On ``frl_data[63]`` at SS the slower
  ramp of a BUFx2 costs that buffer 10.8 ps, which the model does not see (8.8 ps
  optimistic at setup in all).

Models measured from an ideal transition at the port gave up to 36.5 ps with BUFx2 at SS. A
top that drives the block's inputs with another cell must therefore allow about 9 ps at the
inputs on top of the OCV margin below, or time the crossings flat.

With ``ABSTRACT_ITEMS=figures`` the slack item is printed as a note and only the figures
item sets the exit status, so a model that lacks the arcs of a port is still caught while
the slack item fails. We also shortened the SS setup table of ``frl_data[0]`` by 20 ps by
hand, and its setup difference moved by exactly 20 ps (from 0.0 to +20.0 ps).

OCV margin at the ports
-----------------------

The check also notes the block's slack with the SDC's 5% derates (10% on the macros) minus
its nominal slack, per class of port. It is the margin that a top must add at the block's
ports when it times with the nominal models. The figures are in ps over every timed port
of the class (own checks of route-19).

=============  =====  ===============  ===============  ===============
ports          check  SS               TT               FF
=============  =====  ===============  ===============  ===============
inputs         setup  -44.4 to -30.0   -33.4 to -22.5   -27.2 to -18.2
inputs         hold   -34.9 to -29.9   -26.3 to -22.4   -21.6 to -18.2
outputs        setup  -14.7 to -5.3    -10.2 to -3.4    -7.6 to -2.4
outputs        hold   -14.2 to -4.9    -10.0 to -3.3    -7.5 to -2.3
=============  =====  ===============  ===============  ===============

A top that times with the models must take the OCV margin from the model's slack. With a
BUFx4 driver the model adds no error of its own, so the margin is the block's derated slack
against the model's at the worst port of each class. That is 45 ps of setup and 35 ps of
hold margin at the inputs at SS (34 and 27 ps at TT, 28 and 22 ps at FF), and 15 ps of
setup and 15 ps of hold margin at the outputs (11 and 10 ps at TT, 8 and 8 ps at FF).
With another driver the difference given above comes on top at the inputs.

Resets
------

Each reset asserts its synchronizer asynchronously and is released on its own clock. In
test mode both synchronizers are bypassed.

- ``rst_core_n`` resets every register on clk_core, clk_div2 and clk_div4 and the capture
  interface. A core reset alone clears the lane FIFOs, lock, both buffers, the counters,
  the patterns, the sequencer and the control registers, and drops the item in flight on
  the capture port. ``cap_tvalid`` is low from the first clk_core edge after assertion,
  and the first beat after release starts a new item, so the capture consumer must be
  reset with ``rst_core_n``. APB accesses during a core reset, and for at most 8 pclk
  cycles after ``rst_core_n`` rises, end with PSLVERR.
- ``presetn`` resets the APB bridge on pclk. An APB reset alone returns the bridge to idle,
  and the core side follows. An access in flight is completed by the core once or not at
  all, and no new access is started by the reset.

The dividers leave every core reset in the same phase to clk_core, so ``trig_phase`` and
``trig_out`` keep the same timing after each release.

Test
----

``test_mode`` selects ``scan_clk`` at every clock root, opens every clock gate and
bypasses the reset synchronizers, so all registers shift on ``scan_clk`` with the
dividers bypassed. ``scan_en`` selects the scan inputs. Eight chains run from
``scan_in[k]`` to ``scan_out[k]``, of 1,404 flops each, with three lockup latches where a
chain changes clock tree (scripts/check_scan.tcl, own checks of route-19). The 40 spare flops and 10 spare latches are on no chain. ASAP7's
scan flop has only an inverted output, so a chain inverts or not as the stitching's chain
description gives (build/flow/scan_chains.tsv). ``scan_out`` is 0 while ``test_mode``
is 0. The shift constraints time every data port against ``scan_clk`` with a 2 ns budget.

Note that OpenSTA passes no rising edge through a clock gate whose test enable is held at
1, so a session with frl_decoder_shift.sdc alone leaves the registers behind the bank
gates untimed (17,563 unconstrained endpoints on the route-3 database, with the standalone
SDC as with constraints/shift.sdc). Our clock report sets the gates' SE pins to 0 in its
own session for that reason, and sign-off times those registers.

Power and IR drop
-----------------

The specification's 3% static drop per rail is shared between the levels, since their
drops add. The block's own share is its drop with the supply held ideal at its M7 straps,
on the workload's activity at TT (sign-off of route-19):

======================  ========================================
figure                  route-19
======================  ========================================
power on the workload   30.49 mW
worst drop, VDD         0.74% (5.18 mV, at ``clk_core_gates_0_0``)
worst drop, VSS         0.67% (4.69 mV, at ``clk_core_gates_0_2``)
======================  ========================================

The top's own drop, from its bumps to the block's M7 straps, must therefore stay under
2.2% per rail.

Two copies
----------

The LEF allows both mirror images (``SYMMETRY X Y``). Place the copies with place_macro,
so that their pins fall on the top's tracks.

- Unmirrored copies stacked north-south keep every pin on its side, and their M7 bands
  and straps line up at the same x, so the host buses run straight over both.
- Mirrored about the east-west axis (MX), a copy has APB on the south edge and the test
  ports on the north edge. The bands and straps keep their x, and the west and east pins
  keep their side, mirrored in y.
- Mirrored about the north-south axis (MY), a copy takes its characters on the east edge
  and drives the capture stream and trigger from the west edge. The three bands lie
  symmetrically about the block's centre (to 1 nm), so they keep their x, but the straps
  do not: each strap moves to 115.834 um minus its east edge, and VSS then lies east of VDD
  in each pair.

Orientation changes no timing view. Each copy is timed with the same model and SDC, and
with its own copy of the SPEF in flat timing.

What the views do not model
---------------------------

- The macros have a typical view only, which stands at every corner with a 10% derate.
  Every figure that rests on a path through a macro is an estimate at SS and FF.
- The timing models are nominal. Their input arcs are exact for the func SDC's BUFx4
  driver, and an input's wire reaches them as one pin capacitance, so another driver moves
  an input by up to 9 ps against the block (see above).
- The timing models cover the functional mode only. Scan shift is timed from the netlist,
  the SPEF and frl_decoder_shift.sdc.
- The LEF has no antenna figures, so the top's antenna check does not see the gate area
  behind the block's pins.
- The SPEF has no via resistance (see above).
