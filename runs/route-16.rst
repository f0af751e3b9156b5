route-16: release 1.3, a new layout of changed RTL
==================================================

route-16 is the layout of release 1.3. The RTL differs from release 1.1's in three places,
so the netlist changes and the block is laid out again from synthesis:

- ``SEQ_CTRL[4]`` METADATA in ``trigger``, the change that release 1.2 made as a metal-only
  ECO (eco/eco1/eco1.patch, now in rtl/).
- A packet that ends on lane 1 completes on the front half of its last group
  (``lane_deskew``, ``framer``, ``classifier``, ``island_gather``). Before, the group left the
  FIFOs only once lanes 2 and 3 had it, and with those lanes late by k cycles the packet
  completed k cycles later: the bench's ``lane1_latency`` saw ``trig_out`` 28 cycles after
  the packet's own last character against the specification's 26.
- The APB response registers have no core reset (``apb_regs``). A core reset between the
  core's answer and the bridge's sample cleared them, so a read of ``ID`` ended without
  PSLVERR and returned 0 (bench ``apb_core_reset``, reset asserted 21 cycles after the
  setup phase).

Synthesis gave 51,827 cells against 51,785 for release 1.1's RTL.

Build
-----

``make views`` on a clean checkout of df248f1, with build/ a link to an empty cache folder,
12 threads, ran through the ECO stage in 1 h 23 min and stopped in the swap stage's check::

  SWAP before  fast corner: setup WNS    201.6 ps, hold WNS     -4.9 ps
  [ERROR FLW-0941] the swapped database misses hold, slew or capacitance at FF

The swap stage (flow/eco_swap.tcl) read the flow SDC before the parasitics. The port budgets
count from the register that ``at_mean_arrival`` finds nearest the mean clock arrival when the
SDC is read, and on the tree without wires that register is another one, as runs/route-13.rst
found for the repair sessions. The same database and extraction, timed in a session of its own
with the SDC read first and then after the SPEF:

=====================================  ===========  ===========
figure (flow SDC)                      SDC first    SPEF first
=====================================  ===========  ===========
setup WNS at SS                        -8.2 ps      +6.8 ps
hold WNS at FF                         -4.9 ps      +5.5 ps
=====================================  ===========  ===========

With the func SDC and the SPEF first the same session read +7.8 ps and +9.2 ps. The misses
that the swap check saw were on ``cap_tready`` to the ``cap_tdata`` registers (setup) and the
APB inputs to ``u_apb_regs/hold_addr`` and ``hold_wdata`` (hold), all port paths. The swap
stage now reads the SDC after the parasitics, and so does the summary of the ECO's route pass,
which had printed the same -8.2 ps (7d41a84). make then redid the ECO, swap, GDS and view
stages on the same build in 21 min, and every earlier stage was ``inputs unchanged``.

Stage times from ``make stage-times`` (elapsed seconds):

===============================  ========  ========
stage                            route-13  route-16
===============================  ========  ========
synthesis                        74        113
floorplan and power grid         51        68
placement                        315       306
clock tree                       1,064     726
hold at FF after the tree        87        86
global route                     336       327
route-stage repair (SS, FF, FF)  161       160
detailed route                   2,153     2,270
fill and final report            187       224
ECO passes and route pass        2,867     508
swap stage and check             153       165
ECO fill, report and GDS         204       209
===============================  ========  ========

Repair sessions
---------------

The tree stage's fast-corner pass delayed SE pins in four rounds (39, 91, 9 and 0 pins) and
inserted 2,835 hold buffers. The route-stage passes::

  GRT before slow corner: setup WNS     13.3 ps, hold WNS     22.2 ps
  GRT round1 slow corner: setup WNS     13.3 ps, hold WNS     12.9 ps   (361 slew buffers)
  GRT before fast corner: hold WNS     -4.5 ps                             (func)
  GRT round1 fast corner: hold WNS      5.3 ps                             (85 hold buffers)
  GRT round2 fast corner: hold WNS      5.3 ps
  GRT before fast corner: hold WNS     12.5 ps                             (shift)
  GRT round1 fast corner: hold WNS     15.1 ps                             (33 hold buffers)

Detailed routing ended with 0 violations in 37.8 min (25.4 GB). The ECO's passes on the flow's
final database::

  ECO before   slow corner: setup WNS    -27.2 ps, TNS      -86.2 ps; hold WNS     16.9 ps
  ECO swaps made: 2 cells
  ECO pass setup: setup WNS -27.2 to 6.8 ps, 0 new instances, 0 nets to route
  ECO pass hold:  hold WNS 5.5 to 5.5 ps, 0 new instances
  ECO pass shift: hold WNS 7.0 to 7.0 ps, 0 new instances
  ECO the edit passes changed no net: the routing of the flow is kept
  ECO routed   slow corner: setup WNS      6.8 ps; hold WNS     16.9 ps
  SWAP 0 cells to SLVT; check at the fast corner: hold WNS 5.5 ps

Detailed routing took 27.2 ps from the setup that global routing had estimated (+13.3 ps),
and two threshold-voltage swaps on the routed block, which keep every wire, gave it back.

Figures
-------

From the recorded sign-off run (below) and its own checks:

=======================================  ================  ================
figure (sign-off)                        route-13          route-16
=======================================  ================  ================
setup, func SS / TT / FF (ps)            +0.6 / +164.0 /   +7.8 / +141.8 /
                                         +234.4            +214.0
hold, func SS / TT / FF (ps)             +27.9 / +17.0 /   +16.9 / +13.4 /
                                         +5.5              +7.3
hold, shift SS / TT / FF (ps)            +5.5 / +4.3 /     +16.9 / +13.4 /
                                         +2.5              +6.9
standard cells (spares)                  62,835 (570)      62,457 (570)
cell area (um2)                          9,413.9           9,384.6
SLVT share                               21.0%             19.4%
wire (um)                                620,250           610,534
IR drop, VDD / VSS                       0.65% / 0.66%     0.66% / 0.58%
power (mW)                               30.19             30.23
clk_core insertion, SS (ps)              312.6             293.6
=======================================  ================  ================

The worst setup path at SS is ``cap_tready`` to ``u_capture_drain/cap_tdata[34]`` (+7.8 ps),
the worst hold at FF ``frl_data[45]`` to ``u_lane_deskew/input_data[45]`` in shift (+6.9 ps)
and ``apb_paddr[10]`` to ``u_apb_regs/hold_addr[8]`` in function (+7.3 ps). The eight chains
hold 1,401 flops each (the METADATA flop is the 11,208th), scan_en drives one repeater at the
port and is at most 24 deep, and the 434 model figures of each corner are within 5 ps of the
block.

Sign-off
--------

With route-16's views, pictures and digest committed (d27aab3), ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of d27aab3, with build/ a link to route-16's
build, found every stage ``inputs unchanged``, wrote the views again and gave::

  PASS  slack        39 of 39 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       13 of 13 items passed
  SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed but the spare check::

  FAIL cts/spares/rebuilt_map build/flow/spare_map.tsv differs from flow/spare_map.tsv
  FAIL cts/spares/location 512 spares moved or turned: spare_g00_ao22_0 at 12.150 12.690 MX, ...

flow/spares.tcl placed 36 of the 40 groups one site (0.054 um) east of release 1.1's map,
every cell of a group by the same step, and the other four where they were. The flow is
release 1.1's, so the step comes from the new netlist; its cause was not traced.
flow/spare_map.tsv is now route-16's map (721e0fb).

Release
-------

``make release`` on a clean checkout of 721e0fb (runs/signoff.csv of the recorded run and the
new spare map committed), with the same build, gave::

  PASS  faults       21 of 21 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels

and every own check passed, the spare check on the tree, routed and hand-off databases and the
digest compare with release/frl_decoder-1.3.placement.tsv.gz (136,539 instances) among them.
