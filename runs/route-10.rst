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

The block from one make of these commits in a clean checkout is below.
