route-11 and route-12: release 1.1 with spare cells
===================================================

route-11 is one make of 45bf09e from an empty build folder (build/ a link to an empty cache
folder, 12 threads). It brings in the spare groups (flow/spares.tcl), the scan_out buffers at
their pins, the capture registers moved to their loads after global placement
(flow/macro_registers.tcl, runs/place-9.rst), and the ECO and GDS scripts with their shared
code (flow/eco_common.tcl, flow/wire_shapes.py). Every stage was built again. route-12 is
route-11's flow database with the ECO stage run again after the ECO gained a shift pass.

Build
-----

The make started at 19:02:53 and the GDS stage of the ECO variant ended at 20:40:03
(1 h 37 min). Stage times from ``make stage-times`` (elapsed seconds):

===============================  ========  ========
stage                            route-10  route-11
===============================  ========  ========
synthesis                        88        76
floorplan and power grid         71        49
placement                        384       316
clock tree                       2,140     1,385
hold at FF after the tree        52        62
global route                     305       456
route-stage repair (SS, FF)      116       136
detailed route                   2,070     2,379
fill and final report            170       200
ECO passes and route pass        281       331
swap stage and check             136       165
ECO fill, report and GDS         175       195
===============================  ========  ========

The detailed router went from 20,502 violations after its first iteration to 3,077 and 2,303,
and ended at 0. The ECO made one threshold-voltage swap and kept the flow's routing::

  ECO pass setup: setup WNS -14.9 to 6.9 ps, TNS -14.9 to 0.0 ps; hold WNS 6.6 to 6.6 ps
  ECO the edit passes changed no net: the routing of the flow is kept

Placement
---------

The detailed-placement hook logged::

  [INFO FLW-0026] moved 227 of 576 registers on macro outputs to their loads
  [INFO FLW-0722] 9 scan port buffers, 8 moved to their pins
  [INFO FLW-0742] 40 spare groups, 570 cells, 65.2 um2

The placement repair ended at -14.6 ps (route-10: -9.9 ps), on the core reset into the
trigger's pattern registers, as in the trials of runs/place-9.rst. The flow checks of the placed
database accept the 50 tied spare clock pins and nothing else::

  PASS unclocked/func         50 unclocked register pins, 50 of them tied spare clocks; 50 spare flops and latches on their tie nets; 50 in the spare map

The map that the build wrote is byte-equal to flow/spare_map.tsv, which was made from the
floorplan of an earlier build. The groups' places depend on the floorplan alone.

Capture registers
-----------------

``make capture-report`` (scripts/report_capture.tcl) on the hand-off databases, distance
from a ``u_capture_drain`` flop to its farthest load through repair buffers:

=========================================  ======================  ======================
figure                                     route-10                route-11
=========================================  ======================  ======================
farthest load of a ``g_capture`` register  101.3 um (functional)   40.7 um (a scan input)
farthest functional load of one            101.3 um                30.5 um
drain flop nets with buffers (buffers)     321 (562)               536 (842)
=========================================  ======================  ======================

The ten farthest drain nets of route-11's hand-off database are control flops that reach both
ends of the column by design, 57 to 93 um (``stream_next[7]`` 93.4 um, ``read_macro[4]``
90.9 um, the two select decoders ``_4204_`` and ``_4203_`` 88.4 and 86.5 um, the
``beat_macro`` selects 57 to 83 um). They stood so in route-10 too, below its capture
registers. The buffer counts of the table take in the hold buffers, of which the tree
stage's fast-corner repair added 2,835 (route-10: 2,443). The capture registers now stand
beside their selection gates, so their clock nets span the column, and the tree buffers them.

Ports and scan_en
-----------------

``make port-slew-check`` on route-10's hand-off database failed at every corner, as it
should have, on the scan_out ports that stood far from their drivers::

  FAIL port-slew/func/slow 2 of 112 output ports over 320 ps, worst 370.0 ps at scan_out[5]
  FAIL port-slew/func/typical 1 of 112 output ports over 320 ps, worst 348.8 ps at scan_out[5]
  FAIL port-slew/func/fast 1 of 112 output ports over 320 ps, worst 335.6 ps at scan_out[5]

On route-11 it passed in both modes, with the worst port ``cap_tdata[50]`` at 47.7 ps (SS),
34.6 ps (TT) and 27.3 ps (FF). No scan_out port is among the ten worst (all under 40.2 ps at SS).

``make scan-en-check`` on route-11's hand-off database still fails on the series chain at the
port. Every SE pin is reached, and the tree's worst slew is 184.5 ps at SS::

  FAIL scan_en/port_chain 3 repeaters in series at the port: hold5543 (BUFx2_ASAP7_75t_R) > hold5534 (BUFx2_ASAP7_75t_R) > input734 (BUFx12_ASAP7_75t_R)
  NOTE scan_en/depth repeaters from the port to an SE pin, max 25

The two hold buffers come from flow/hold_fast.tcl. About 40 lane-3 SE pins next to the port
miss hold at FF from scan_en, and the resizer delays a path at its first driver that takes a
buffer, which is the port's net, so every SE pin takes their delay. Keeping the port net
``dont_touch`` during the repair moved the chain one level down. tests/trials/hold_scan_en.tcl
instead delays the short SE pins on their own nets and keeps the tree's inner nets from the
repair. On route-10's tree database it left no series chain at the port and no SE pin under
15 ps at FF, with the same hold WNS (14.9 ps). It is not in the flow yet, since the route-stage
and ECO hold passes would build the chain again without the same guard.

Sign-off of route-11
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of fd9597e (route-11's views and
digest committed, every stage ``inputs unchanged``) gave::

  SIGNOFF FAIL frl_decoder (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, record
  fail hold/shift/FF: -0.006118 ns (at least 0), scan_in[2] to u_lane_deskew/gen_lane[0].write_pointer[5]$_SDFFE_PP0P_/SI; 2 of 23100 endpoints miss, by 0.009265 ns in all

Every own check passed, the spare check on the tree, routed and hand-off databases included.
The flow SDC counts scan_in from clk_core's mean arrival, and scan shift from scan_clk's, so the
ECO's hold pass read these paths clean (+6.1 ps at FF on the flow SDC). The ECO stage now has
a shift pass, which repairs hold at FF on the shift SDC with a 20 ps margin. On route-11's
hold-pass database it read +3.3 ps where sign-off read -6.1 ps, and it added 429 hold buffers,
so the ECO's route pass routes the block again. That is route-12.

=======================================  ================  ================
figure (sign-off)                        route-10          route-11
=======================================  ================  ================
setup, func SS / TT / FF                 +17.9 / +165.0 /  +6.9 / +172.8 /
                                         +236.1 ps         +241.0 ps
hold, func SS / TT / FF                  +24.6 / +16.7 /   +21.4 / +14.8 /
                                         +6.5 ps           +3.9 ps
hold, shift SS / TT / FF                 +8.7 / +8.0 /     +3.1 / +0.6 /
                                         +5.4 ps           -6.1 ps
standard cells (spares)                  61,790            62,937 (570)
cell area                                9,303.0 um2       9,418.5 um2
utilization                              57.6%             58.2%
SLVT share                               21.2%             20.9%
wire                                     617,969 um        620,865 um
IR drop                                  0.68%             0.66%
power                                    30.09 mW          30.17 mW
clk_core insertion, SS                   302.3 ps          301.5 ps
=======================================  ================  ================

Without the spares route-11 has 62,367 standard cells. The own floorplan check counts
9,523 um2 of cells with the taps and 58.2% utilization with the macros; less the spares'
65.2 um2 that is 9,457.8 um2 and 57.9%.

route-12: the ECO stage with its shift pass
-------------------------------------------

``make signoff`` in a checkout of 292c7f7, with a copy of route-11's build, found every stage
through the flow's final database ``inputs unchanged`` and ran the ECO stage again from
21:28. The ECO stage's passes (``make stage-times``, seconds): setup 158, hold 83, shift 92,
route 2,211, swap 75 and its check 83, fill, report and GDS 213, 2,915 in all. ::

  ECO pass shift: hold WNS 3.3 to 20.0 ps, TNS 0.0 to 0.0 ps
  ECO pass shift: slew violations 0 to 0, capacitance violations 0 to 0, 429 new instances, 858 nets to route, 1.4 min
  ECO signal wires removed: 61765, besides the 858 nets that the edit passes changed
  ECO routed   slow corner: setup WNS      7.7 ps, TNS        0.0 ps; hold WNS      4.9 ps, TNS        0.0 ps
  ECO route pass: 62623 nets routed, 0 violations, 36.7 min
  SWAP 0 cells to SLVT, 1.1 min

The spare map of the build is equal to flow/spare_map.tsv. The views of route-12 and its
placement digest (137,507 instances: 62,796 standard cells besides 570 spares, 3,580 taps,
70,552 fill, 9 macros) are committed in 7341cc1.
