route-10: the ECO's causes repaired before detailed routing, so that the ECO keeps the routing
===========================================================================================

The ECO stage routed every signal net again in route-8 and route-9 (33 min of route-8's
2 h 36 min), because its edit passes added buffers: 42 slew misses at SS and hold misses at
FF in route-8, 51 and 68 in route-9. This record traces both to their causes, moves their
repair into the route stage before detailed routing (flow/grt_repair.tcl), and makes the
ECO's threshold-voltage swaps keep their wires (flow/eco.tcl). The sessions below were
scratch sessions outside the flow, on route-8's and route-9's databases, unless a section
names the flow.

Slew: the estimate of long nets
-------------------------------

On route-8's flow database (6_final of the clean make of bb3b015), the 42 pins over
Liberty's 320 ps at SS on the extraction (flow/eco_extract.tcl's rules) were timed again on
the global router's estimate of the same database (``estimate_parasitics -global_routing``):

==========================================  ===========  ==========
pin                                         extracted    estimated
==========================================  ===========  ==========
``u_capture_drain/_2960_/B1``               398.8 ps     276.4 ps
``u_capture_drain/_2879_/B1``               367.4 ps     275.4 ps
``u_packet_writer/_276_/A``                 351.2 ps     256.9 ps
``u_clock_reset/wire1606/A``                333.2 ps     232.6 ps
``u_trigger/_45061_/A3``                    321.9 ps     244.8 ps
==========================================  ===========  ==========

Every one of the 42 read 232 to 280 ps on the estimate, under the global-route stage's
repair target (10% margin, 288 ps), and 1.3 to 1.45 times that on the extraction. They are
long nets with a weak driver: ``u_capture_drain/_0678_`` runs 101 um from the QN pin of a
capture-queue flop (SDFHx1) at (96, 18) um to its drain gate at (96, 119) um. The wire
capacitance of every 40th signal net (1,490 nets) against the estimate: median 0.55 of the
estimate on nets under 1 fF, 1.00 on 1 to 5 fF, 1.03 on 5 to 10 fF and 1.11 above 10 fF
(90th percentile 1.26, at most 1.56), and 1.00 summed over all. So the platform's wire
figures fit the block as a whole, and long nets come out up to about 40% heavier; the stage's
10% margin does not cover them. The repair is a margin sized on that tail: 35% (208 ps), so
that a pin at 1.45 times its estimate stays near 300 ps.

Hold: a two-corner session at the fast corner
---------------------------------------------

In route-9 (branch scan-en-budget, whose flow SDC is now on main), every hold miss under
the ECO's 5 ps margin at FF was a ``u_apb_regs`` snapshot flop (70 endpoints on the
extraction, worst -0.1 ps at ``u_apb_regs/g_snapshot[0].value[13]$_SDFF_PP0_/D``). The
path is one NOR2 from a counter flop; the snapshot's gated clock arrives 44 ps after the
counter's (187.9 against 143.6 ps at FF). On the same endpoint:

=============================================================  ==========
session                                                        hold slack
=============================================================  ==========
global-route stage, both corners, after its repair (its log)   +20.0 ps, all endpoints
fast corner alone, global-route estimate of 5_1_grt            +2.4 ps (worst)
fast corner alone, extraction of the routed database           -0.1 ps
=============================================================  ==========

So the loss from the estimate to the extraction is about 3 ps; the rest is the two-corner
session, in which the stage's hold repair reads the fast corner wrongly (the same effect as
the tree stage's, which flow/hold_fast.tcl repairs at FF alone).

The route-stage repair
----------------------

flow/grt_repair.tcl runs after the global-route stage and before detailed routing, in two
sessions of one corner each, on the global router's parasitics: slew at SS to a 35% margin
(and hold at SS to 10 ps, since buffers on slow nets shorten short paths), then hold at FF
alone to a 12 ps margin, with a second round where legalization and the new routes leave
less than 8 ps. Each round legalizes the changed cells and routes their nets globally
(``global_route -start_incremental`` and ``-end_incremental``).

Trial on route-9's global-route database (5_1_grt.odb), then ORFS's detailed route:

===============================  =================================================
step                             result
===============================  =================================================
slew pass, SS                    266 nets over 208 ps: 338 buffers in 160 nets, 106
                                 cells resized, 1 hold buffer; setup WNS 10.5 to
                                 16.9 ps, hold WNS 18.6 ps (estimate)
hold pass, FF alone              hold WNS -7.6 ps: 183 buffers, then 3 in a second
                                 round (5.1 ps after the first), +12.0 ps (estimate)
detailed route                   36.4 min on 12 threads, 20,745 violations at
                                 iteration 0, 0 at the end
ECO setup pass, SS (extraction)  0 slew misses; setup WNS -8.0 ps at one endpoint
                                 (``u_trigger/pattern_word[0][31]$_DFF_P_/D``), hold
                                 WNS 7.1 ps; one swap to SLVT gives +17.9 ps
ECO hold pass, FF (extraction)   hold WNS +4.4 ps: no repair
===============================  =================================================

Swaps that keep their wires
---------------------------

In that trial the one swap still left two nets without wires (``reg_addr[3]`` and
``u_trigger/_09530_``): the resizer's swap move needs an incremental global route open, and
in it a swapped cell's nets lose their wires, so the route pass would have routed the whole
block for one swap. The setup pass now runs the swap move in a session of its own, which
writes the swaps that it chose and no database, and makes them with ``swapMaster``, which
keeps every wire; the estimator is then set up again (without that the next repair stopped
with EST-0104). On the trial database the setup pass then ended with ``0 nets to route``,
and on route-8's database, where misses remain after the swaps, it went on to the same
repairs as before (98 cells new or resized, 8 swapped, 158 nets to route against 160).

A clean make
------------

``make signoff`` on a clean checkout of ea38273, with build/ a link to an empty cache folder,
built the whole block and ran the sign-off in one go, on 12 threads, in 2 h 08 min (from
07:03 to 09:11 by the machine's clock). The route-stage repair gave the trial's figures to
the digit (338 buffers in 160 nets and 106 resized at SS; 183 and 3 hold buffers at FF,
hold +12.0 ps on the estimate), and so did the ECO:

.. code-block:: text

   ECO pass setup: setup WNS -8.0 to 17.9 ps, TNS -8.0 to 0.0 ps; hold WNS 7.1 to 7.1 ps
   ECO pass setup: slew violations 0 to 0, capacitance violations 0 to 0, 0 new instances, 0 nets to route, 2.1 min
   ECO pass hold: setup WNS 240.0 to 240.0 ps, TNS 0.0 to 0.0 ps; hold WNS 4.4 to 4.4 ps
   ECO the edit passes changed no net: the routing of the flow is kept
   SWAP 0 cells to SLVT, 1.1 min

The one swap (``u_trigger/_25193_`` to INVx2 SLVT, on the path into
``u_trigger/pattern_word[0][31]``) kept its wires,
so the ECO stage took 9.9 min in all against route-8's 41 min. Stage times
(``make stage-times``; elapsed seconds):

===============================  =======
stage                            seconds
===============================  =======
synthesis                        88
floorplan and power grid         71
placement                        384
clock tree                       2,140
hold at FF after the tree        52
global route                     305
route-stage repair (SS, FF)      116
detailed route                   2,070
fill and final report            170
ECO passes and route pass        281
swap stage and check             136
ECO fill, report and GDS         175
===============================  =======

The detailed router went from 20,745 violations after its first iteration to 2,920, 2,232,
60 and 0 (31.7 min). The views, the sign-off run and the own checks took the remaining 27 min
after the ECO stage ended at 08:44; a trial of runs/eco-5.rst ran beside them on 8 threads
from 08:43.

The first sign-off run failed only ``rebuilt``, since views/ still held route-8's views.
They were copied from this build (``make views-copy``, commit aac1d18), and ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of aac1d18 with the same build (every stage
``inputs unchanged``) gave::

  SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

with rebuilt 7 of 7 and faults 11 of 11, and every own check passed. runs/signoff.csv is
from that run.

==========================================  ==============================  ==============================
figure                                      route-8                         route-10
==========================================  ==============================  ==============================
setup slack, func SS / TT / FF              15.8 / 167.3 / 231.1 ps         17.9 / 165.0 / 236.1 ps
hold slack, func SS / TT / FF               16.8 / 8.1 / 2.8 ps             24.6 / 16.7 / 6.5 ps
setup slack, shift SS / TT / FF             4,441 / 4,516 / 4,558 ps        4,432 / 4,507 / 4,551 ps
hold slack, shift SS / TT / FF              16.8 / 8.1 / 2.8 ps             8.7 / 8.0 / 5.4 ps
worst cell-pin slew, SS                     303.4 ps                        273.9 ps (limit 320)
clock-pin slew at TT, pclk                  56.0 ps                         54.1 ps (limit 60)
clk_core insertion at SS (func)             309.4 ps                        302.3 ps (limit 350)
standard cells, area                        61,510, 9,274.2 um2             61,790, 9,303.0 um2
SLVT share                                  21.2%                           21.2%
wire, router violations                     617,148 um, 0                   617,969 um, 0
static IR drop (VDD, VSS)                   0.66%, 0.64%                    0.68%, 0.65%
power (workload, TT)                        30.08 mW                        30.09 mW
ECO stage                                   41 min, full route              9.9 min, no route
whole make signoff                          2 h 36 min                      2 h 08 min
==========================================  ==============================  ==============================

The worst hold is now in shift at FF, +5.4 ps from the port ``scan_in[6]`` to the SI pin of
its chain's first flop (``u_trigger/g_pattern[3].mask[219]``), a port path that only the
shift SDC times. In func at FF the worst is +6.5 ps, at a packet-buffer write-data pin
(``u_packet_ram_3/u_macro/wdata_in[30]``, from ``u_bch_correct``).
