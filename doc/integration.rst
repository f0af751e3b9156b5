Integration notes
=================

``frl_decoder`` is hardened once and placed twice on the analyzer chip, one copy per
monitored port. These notes give the top-level owner what is needed to place, connect,
time and power the copies. Ports and registers are specified in doc/interface.rst, and
the function, clocking and floorplan in the specification.

Every figure below names the run that produced it. Figures marked (route-3) come from the
present hand-off, the ECO stage's block of run route-3 (runs/route-3.rst), and are to be
refreshed from the final run.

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
stage's database with its SPEF and the func SDC without its port driver, with propagated
clocks, at nominal (the SDC's derates removed) and without clock uncertainty. It writes two
libraries with the same cell, pins and arcs: frl_decoder_CORNER.lib holds the late figures
and frl_decoder_CORNER_early.lib the early ones.

- Each input with a timing check has setup and hold tables against the clock port of its
  capturing register, over the transition at the port from 5 to 160 ps. The two resets have
  a recovery table instead, counted from their set_max_delay bound. The tables are measured
  from an ideal transition at the port, so the port's wire lies inside the arcs. Each
  constraint is the time from the port's arrival to the capturing edge, less the slack. Both
  libraries carry the same constraints.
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
clock arrival was nearest the mean of its tree at SS when the views were written. On the
route-3 database at SS, each gives the same slack at every port that we compared as the
project's own SDC of its mode, and the same worst setup and hold (-13.1 and +19.3 ps in
func). The
generated clocks, case analysis and exceptions keep their reasons as comments. Both SDCs
use OpenSTA's Tcl (``get_property`` and loops) to collect the synchronizers and the clock
tree registers by name.

Outline and pins
----------------

The die is 115.834 um east-west by 185.49 um north-south, the core 1.08 to 111.834 um by
1.08 to 184.41 um. A 4 um strip east of the core holds no cells, only the drops of the
capture and trigger nets to their pins. Pin positions below are the pin centres, in um
from the die's south-west corner (route-3).

=====  =====  ===================================================  =================
edge   layer  ports                                                along the edge
=====  =====  ===================================================  =================
west   M4     ``frl_data[63:0]``                                   y 11.3 to 182.0
west   M4     ``rst_core_n``, ``clk_core``                         y 81.4, 92.8
west   M4     ``frl_valid[3:0]``                                   y 94.0 to 107.1
east   M4     ``cap_tdata[63:0]``, ``cap_tvalid``, ``cap_tready``  y 55.7 to 129.8
east   M4     ``cap_tid``, ``cap_tlast``                           y 94.8, 94.9
east   M4     ``trig_out``, ``trig_phase[1:0]``                    y 55.8 to 126.6
north  M5     ``apb_pwdata``, ``apb_psel``, ``apb_pwrite``,        x 19.5 to 25.9
              ``apb_pready``, ``apb_pslverr``
north  M5     ``apb_prdata[31:0]``                                 x 49.6 to 75.1
north  M5     ``pclk``, ``presetn``                                x 58.8, 76.5
north  M5     ``apb_paddr[11:0]``, ``apb_penable``                 x 24.9 to 115.0
south  M5     ``scan_in``, ``scan_out``, ``scan_en``,              x 0.8 to 112.0
              ``test_mode``, ``scan_clk``
=====  =====  ===================================================  =================

Host bands on M7
----------------

A third of the M7 tracks over the block stays free for the analyzer's host-interface
buses: three vertical bands of 12.87 um, centred at one, three and five sixths of the die
width, over the whole height of the die. The block has no wire, strap or pin on M7 there
(scripts/check_routed.tcl, route-3: 603 of 1,810 M7 tracks, 33.3%).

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
0.544 um wide and 0.4 um apart, from y 1.071 to 184.419 um. Their west edges (route-3):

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
gives it from the clock report (scripts/clock_report.tcl, own checks of route-3), without
derates and with the SDC's BUFx4 driver at the port, which adds about 25 ps at SS; min,
mean and max over the registers of each tree, in ps.

========  =====  =====================  =====================  =====================
tree      mode   SS                     TT                     FF
========  =====  =====================  =====================  =====================
clk_core  func   327.6 / 344.2 / 362.3  235.3 / 249.4 / 266.0  181.3 / 195.3 / 211.1
clk_div2  func   339.2 / 356.2 / 369.5  242.0 / 256.8 / 268.0  186.8 / 200.1 / 210.4
clk_div4  func   333.9 / 351.5 / 375.7  239.7 / 252.9 / 274.6  185.8 / 197.0 / 216.8
pclk      func   345.9 / 356.3 / 362.1  250.5 / 259.9 / 265.0  195.1 / 204.8 / 209.8
scan_clk  shift  342.4 / 378.2 / 406.0  251.3 / 278.9 / 302.3  197.5 / 221.8 / 242.4
========  =====  =====================  =====================  =====================

The timing models give the nominal insertion without a port driver, as the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path``. Each is the earliest and the latest
arrival over every register that the port clocks, the divided clocks' registers included
(rise edge, ps, written from route-3):

========  =============  =============  =============
port      SS             TT             FF
========  =============  =============  =============
clk_core  277.7 / 346.0  206.0 / 257.7  162.7 / 206.7
pclk      296.5 / 324.5  222.5 / 244.7  177.6 / 197.3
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
fails when the two slacks differ by more than 5 ps. The table gives the model's slack minus
the block's, in ps, over the ports of each group (route-3 database, models of this
commit's flow/timing_model.tcl). A positive figure is slack that the model promises and
the block does not have.

==============  =====  ===============  ===============  ===============
ports           check  SS               TT               FF
==============  =====  ===============  ===============  ===============
character bus   setup  -22.2 to -0.1    -14.9 to -0.1    -11.1 to -0.1
character bus   hold   +0.5 to +20.8    +0.3 to +14.9    +0.2 to +11.2
``cap_tready``  setup  -6.1             -5.5             -4.3
``cap_tready``  hold   +7.2             +5.5             +4.3
APB inputs      setup  -26.1 to -0.4    -16.9 to -0.3    -12.7 to -0.2
APB inputs      hold   +0.8 to +24.0    +0.6 to +17.0    +0.4 to +12.2
capture stream  setup  0.0              0.0              0.0
capture stream  hold   0.0              0.0              0.0
trigger         setup  0.0              0.0              0.0
trigger         hold   0.0              0.0              0.0
APB outputs     setup  0.0              0.0              0.0
APB outputs     hold   0.0              0.0              0.0
==============  =====  ===============  ===============  ===============

The outputs agree to 0.05 ps at every corner, early and late. The check still fails at
every corner on the inputs: of 434 figures compared at each, 131, 131 and 122 differ by
more than 5 ps. Each such input is late in the model, so the model is pessimistic at setup
and optimistic at hold by the same amount.

The error follows the port's wire. At SS, 41 of the 42 timed inputs whose net is under
10 fF agree within 5 ps (the other, at 9.7 fF, by 5.2 ps), and 67 of the 71 inputs at 10 fF
or more differ by more than 5 ps, by up to 26 ps (``apb_pwdata[2]``, 35.2 fF). The wire
reaches the model as one pin capacitance, and the arc behind the pin is measured from an
ideal source at the port, so the wire loads the top's driver in full and also delays the
arc. On ``frl_data[62]`` at SS (29.5 fF) the block's BUFx4 takes 79.1 ps into the RC net,
and OpenSTA gives 0.0 ps of wire from the port to the input buffer, with a transition of
216.7 ps there. In the model the BUFx4 takes 51.8 ps into the lumped 29.5 fF, and the arc
adds the wire's 45.8 ps from the ideal source before the buffer. The register sees the
data 21.3 ps later than in the block. A pin capacitance that made up for this would hold
for one driver only, so we keep the total capacitance. The inputs agree within 5 ps only
where the port's net is short.

With ``ABSTRACT_ITEMS=figures`` the slack item is printed as a note and only the figures
item sets the exit status, so a model that lacks the arcs of a port is still caught while
the slack item fails. We also shortened the SS setup table of ``frl_data[0]`` by 20 ps by
hand, and its setup difference moved by exactly 20 ps (from -6.9 to +13.1 ps).

OCV margin at the ports
-----------------------

The check also notes the block's slack with the SDC's 5% derates (10% on the macros) minus
its nominal slack, per class of port. It is the margin that a top must add at the block's
ports when it times with the nominal models. The figures are in ps over every timed port
of the class (route-3 database).

=============  =====  ===============  ===============  ===============
ports          check  SS               TT               FF
=============  =====  ===============  ===============  ===============
inputs         setup  -51.2 to -34.5   -39.5 to -25.3   -32.4 to -20.0
inputs         hold   -51.0 to -34.1   -38.4 to -25.1   -31.1 to -20.0
outputs        setup  -24.7 to -7.2    -19.4 to -4.9    -16.8 to -3.6
outputs        hold   -23.2 to -6.6    -19.0 to -4.6    -16.1 to -3.5
=============  =====  ===============  ===============  ===============

Until the models pass at the inputs, we recommend that the top times the crossings into
the block flat, with the netlist and SPEF of each copy. A top that times with the models
must take the OCV margin and the model's own error together from the model's slack.
Measured as the model's slack minus the block's derated slack at the worst port of each
class, that is 51 ps of setup and 71 ps of hold margin at the inputs at SS (39 and 53 ps at
TT, 32 and 41 ps at FF), and 25 ps of setup and 23 ps of hold margin at the outputs (19 and
19 ps at TT, 17 and 16 ps at FF).

Resets
------

Each reset asserts its synchronizer asynchronously and is released on its own clock. In
test mode both synchronizers are bypassed.

- ``rst_core_n`` resets every register on clk_core, clk_div2 and clk_div4 and the capture
  interface. A core reset alone clears the lane FIFOs, lock, both buffers, the counters,
  the patterns, the sequencer and the control registers, and drops the item in flight on
  the capture port. ``cap_tvalid`` is low from the first clk_core edge after assertion,
  and the first beat after release starts a new item, so the capture consumer must be
  reset with ``rst_core_n``. APB accesses during a core reset, and for a short time after
  it, end with PSLVERR.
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
``scan_in[k]`` to ``scan_out[k]``, of 1,401 flops (chains 0 to 2) and 1,400 flops (chains
3 to 7), with three lockup latches where a chain changes clock tree (scripts/check_scan.tcl,
own checks of route-3). ASAP7's scan flop has only an inverted output, so a chain inverts
or not as the stitching's chain description gives (build/flow/scan_chains.tsv).
``scan_out`` is 0 while ``test_mode`` is 0. The shift constraints time every data port
against ``scan_clk`` with a 2 ns budget.

Note that OpenSTA passes no rising edge through a clock gate whose test enable is held at
1, so a session with frl_decoder_shift.sdc alone leaves the registers behind the bank
gates untimed (17,563 unconstrained endpoints on the route-3 database, with the standalone
SDC as with constraints/shift.sdc). Our clock report sets the gates' SE pins to 0 in its
own session for that reason, and sign-off times those registers.

Power and IR drop
-----------------

The specification's 3% static drop per rail is shared between the levels, since their
drops add. The block's own share is its drop with the supply held ideal at its M7 straps,
on the workload's activity at TT (sign-off of route-3, build/signoff/full):

======================  ========
figure                  route-3
======================  ========
power on the workload   29.6 mW
worst drop, VDD         0.67%
worst drop, VSS         0.68% (4.75 mV)
======================  ========

The top's own drop, from its bumps to the block's M7 straps, must therefore stay under
2.3% per rail.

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
- The timing models are nominal, and an input's wire reaches them as one pin capacitance,
  which makes an input with a long wire up to 26 ps late at SS (see above).
- The timing models cover the functional mode only. Scan shift is timed from the netlist,
  the SPEF and frl_decoder_shift.sdc.
- The LEF has no antenna figures, so the top's antenna check does not see the gate area
  behind the block's pins.
- The SPEF has no via resistance (see above).
