route-13: release 1.1, hold in scan shift and the scan_en tree
=============================================================

route-13 is one make of e19b6d7 from an empty build folder (build/ a link to an empty cache
folder, 12 threads, ``make signoff``). It differs from route-11 and route-12 (runs/route-11.rst)
in the repair sessions of the tree, route and ECO stages:

- Each session that repairs hold reads its SDC after the wires are estimated or the
  extraction is read, and estimates or reads them again after it (flow/cts_post.tcl,
  flow/hold_fast.tcl, flow/grt_repair.tcl, flow/eco.tcl).
- The route stage repairs hold in scan shift at the fast corner on constraints/shift.sdc, to
  15 ps, before detailed routing (flow/grt_repair.tcl, pass ``shift``).
- The tree stage's fast-corner pass delays the SE pins that miss hold from scan_en on nets of
  their own, and every hold pass keeps the nets of the scan_en tree that feed a repeater from
  the repair (flow/scan_enable.tcl). The trial script of runs/route-11.rst is now in the flow
  and was removed from tests/trials/.
- The ECO's shift pass repairs only where hold in scan shift is missed, to 20 ps when the route
  pass will route the block again anyway and to 10 ps otherwise.

Cause of the shift miss
-----------------------

The port budgets count from the mean clock arrival at the registers. The SDC's
``at_mean_arrival`` (sign-off's sdc.tcl) turns that into ``-reference_pin`` of the register
nearest the mean at the moment the SDC is read. The flow's repair sessions read their SDC
before any parasitics, so the reference was picked on a tree without wires. Sign-off reads its
SDC after its own extraction.

tests/trials/reference_pin.tcl read route-13's flow database (base/6_final.odb with its SPEF)
at the fast corner with constraints/shift.sdc, once read before the SPEF and once after::

  SDC before the SPEF:  REF scan_clk,u_capture_drain/cap_tdata[14]$_DFFE_PP_/CLK
  SDC after the SPEF:   REF scan_clk,u_framer/payload_data[19]$_DFF_P_/CLK
  MEAN scan_clk 197.57 ps (both)
  ARRIVAL u_capture_drain/cap_tdata[14]$_DFFE_PP_/CLK  210.68 ps
  ARRIVAL u_framer/payload_data[19]$_DFF_P_/CLK        197.58 ps

Read before the SPEF, every scan_in path starts 13.1 ps later than sign-off starts it, and its
hold slack reads 13.1 ps better. That is the size of the misses that route-11 (-6.1 ps at
sign-off, +3.3 ps in the ECO's shift pass on the same database) and route-12 (-2.8 ps at
sign-off after the ECO's pass had repaired to +20 ps, before its new route) showed.

Build
-----

The make started at 03:07:04 and the GDS stage of the ECO variant ended at 05:15:35
(2 h 08 min). Stage times from ``make stage-times`` (elapsed seconds):

===============================  ========  ========
stage                            route-11  route-13
===============================  ========  ========
synthesis                        76        74
floorplan and power grid         49        51
placement                        316       315
clock tree                       1,385     1,064
hold at FF after the tree        62        87
global route                     456       336
route-stage repair (SS, FF, FF)  136       161
detailed route                   2,379     2,153
fill and final report            200       187
ECO passes and route pass        331       2,867
swap stage and check             165       153
ECO fill, report and GDS         195       204
===============================  ========  ========

route-11's ECO kept the flow's routing. Here the setup pass put four buffers half way along
one net of 90 um (``u_trigger/_42629_`` to ``_42630_/C``, ``_45049_/A3``, ``_45061_/A3``,
``_45633_/A3``, within 5% of the slew limit on the extraction), so its route pass routed every
signal net again: 41.1 min, 0 violations.

Repair sessions
---------------

The tree stage's fast-corner pass (4_2_hold_fast.log) delayed 216 SE pins in five rounds
(38, 75, 57, 41 and 5 pins on 1, 2, 4, 2 and 1 nets), kept 156 tree nets from the repair and
inserted 2,857 hold buffers (route-11: 2,835). The route-stage passes::

  GRT before slow corner: setup WNS     24.7 ps, hold WNS      2.8 ps
  GRT round1 slow corner: setup WNS     22.1 ps, hold WNS     16.4 ps   (201 slew buffers)
  GRT before fast corner: hold WNS     -0.6 ps                             (func)
  GRT round1 fast corner: hold WNS      3.0 ps                             (159 hold buffers)
  GRT round2 fast corner: hold WNS      3.0 ps                             (none)
  GRT before fast corner: hold WNS     13.7 ps                             (shift)
  GRT round1 fast corner: hold WNS     15.0 ps                             (9 hold buffers)

The ECO's passes on the flow's final database::

  ECO before   slow corner: setup WNS      5.6 ps; hold WNS      6.9 ps
  ECO buffers part way along wires: 4
  ECO pass hold:  hold WNS 2.8 to 2.8 ps, 0 new instances
  ECO pass shift: hold WNS 12.5 to 12.5 ps, 0 new instances
  ECO routed   slow corner: setup WNS      0.6 ps; hold WNS      3.9 ps
  SWAP 0 cells to SLVT; check at the fast corner: hold WNS 5.5 ps

The shift pass read 12.5 ps, as tests/trials/reference_pin.tcl read on the flow's database
with the SDC after the SPEF (12.49 ps); the new route then left 2.5 ps at sign-off.

Figures
-------

From the sign-off run of route-13 (``make signoff`` in the build, before the views were
committed; the slack, electrical, power and ir figures equal the recorded run below):

=======================================  ================  ================  ================
figure (sign-off)                        route-10          route-12          route-13
=======================================  ================  ================  ================
setup, func SS / TT / FF (ps)            +17.9 / +165.0 /  +7.7 / +168.1 /   +0.6 / +164.0 /
                                         +236.1            +238.2            +234.4
hold, func SS / TT / FF (ps)             +24.6 / +16.7 /   +22.3 / +15.3 /   +27.9 / +17.0 /
                                         +6.5              +5.6              +5.5
hold, shift SS / TT / FF (ps)            +8.7 / +8.0 /     +3.1 / +0.8 /     +5.5 / +4.3 /
                                         +5.4              -2.8              +2.5
standard cells (spares)                  61,790            63,366 (570)      62,835 (570)
cell area (um2)                          9,303.0           9,449.8           9,413.9
SLVT share                               21.2%             20.8%             21.0%
wire (um)                                617,969           621,209           620,250
IR drop, VSS                             0.68%             0.66%             0.66%
power (mW)                               30.09             30.2              30.19
clk_core insertion, SS (ps)              302.3             301.1             312.6
scan_en tree: repeaters at the port      -                 3 in series       1
=======================================  ================  ================  ================

The worst setup path at SS is ``u_apb_regs/reg_addr[3]`` to ``u_trigger/pattern_word[0][31]``
(+0.6 ps), the worst hold in shift ``scan_in[6]`` to ``u_trigger/g_pattern[3].mask[155]`` SI
(+2.5 ps at FF, +5.5 at SS). Without the spares route-13 has 62,265 standard cells. The own
floorplan check counts 9,518 um2 of cells with the taps and 58.2% utilization with the macros,
regions 31.2% to 55.7%.

Own checks of route-13 (build/own of the first sign-off run):

- scan_en (make scan-en-check): ``PASS scan_en/port_chain 1 repeaters in series at the port:
  input734 (BUFx12_ASAP7_75t_R)``; 11,199 SE pins reached, at most 23 repeaters deep, worst slew
  217.8 ps at SS (route-11: 3 in series, 25 deep, 184.5 ps).
- port slew: worst ``cap_tdata[51]`` at 46.6 ps (SS), 33.7 (TT), 26.4 (FF).
- clocks at SS: insertion clk_core 312.6, clk_div2 291.2, clk_div4 307.9 ps; spread 57.9,
  22.5, 53.4 ps, pclk 21.6 ps; crossing skew 25.9 and 32.3 ps; clock-pin slew at TT at most
  52.4 ps (pclk).
- chains: 8 of 1,400 and 1,401 flops, 3 lockup latches, the shift simulation passes; 40 spare
  flops and 10 spare latches outside the chains.
- spares: the tree, routed and hand-off databases equal flow/spare_map.tsv, 570 cells.
- crossing report: 6,015 endpoints at SS and FF (doc/crossing_report.rst).
- timing models: 434 port figures at each corner, none more than 5 ps from the block.
- digest: failed in this first run against route-12's committed digest, as it should; the
  digest of route-13 (136,930 instances: 62,265 standard cells, 570 spares, 3,580 taps,
  70,506 fill, 9 macros) and the views are committed in 168a4de.

Sign-off
--------

With the views and the digest of route-13 committed (168a4de), ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of 168a4de, with build/ a link to route-13's
build, found every stage ``inputs unchanged``, wrote the views again and gave::

  PASS  rebuilt      7 of 7 items passed
  PASS  slack        39 of 39 items passed
  PASS  faults       13 of 13 items passed
  SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

runs/signoff.csv is from that run. signoff/pending is empty. The first sign-off run of the
build (before the views were committed) had failed only ``rebuilt`` (the committed views were
route-12's) and ``slack`` on the pending row for hold in shift, which no longer failed.

Release
-------

``make release`` on a clean checkout of 01c4e37 (runs/signoff.csv of the recorded run
committed), with the same build, gave::

  PASS  faults       21 of 21 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels

The release's own faults were caught: ``spares_moved`` (``FAIL spares/location``),
``spares_removed`` (``FAIL spares/present``) and ``digest_moved_filler`` (``FAIL digest: 1
moved``). Every own check passed again. ``.ci/run`` with an empty HOME on a clean clone of
01c4e37 printed ``ci: 45 passed, 0 failed`` in 22 min, beside the release run.
