route-2: the routed block, GDS and the first whole sign-off run on it
=====================================================================

Detailed routing of the global route of route-1 (clock-tree database of flow commit
82972f3: stitched chains, the own clock tree, hold repaired at the fast corner alone), then
filler cells, the final database, SPEF and GDS. The run was made from the ORFS steps
``do-5_2_route``, ``do-5_3_fillcell``, ``do-5_route``, ``do-finish`` and ``do-gds`` on
that database, not through ``make route``: the func SDC changed in commit 06ff7e1 (the bound
on the scan lockup path into pclk), which changes the stage hashes, and a make run would
have placed the block again. The sign-off run and the own checks read the SDCs of their
own commits (below).

Detailed routing
----------------

On 12 threads, with a CI run on the machine during the first two iterations. The router's
own lines (build/flow/logs/asap7/frl_decoder/base/5_2_route.log):

=========  ==========  ======================  ================
iteration  elapsed     violations at its end   peak memory
=========  ==========  ======================  ================
0          21 min 45   26,167                  22.2 GB
1          24 min 53   4,489                   25.0 GB
2          26 min 49   3,460
3          11 min 26   69
4 to 7     2 min 28    8, 4, 3, 3
8          2 min 45    0
=========  ==========  ======================  ================

``[INFO DRT-0267] cpu time = 15:47:40, elapsed time = 01:30:16`` for the whole route;
antenna check: ``[INFO ANT-0002] Found 0 net violations`` (the kit has no antenna rules).
``Design area 11716 um^2 58% utilization.``

The whole sign-off run
----------------------

``signoff run signoff/frl_decoder.toml --record`` on build/flow/.../base/6_final.odb and
6_final.gds, with the SDCs of commit 06ff7e1 and the pending list of the first pass (made
before routing). Verdict: ``SIGNOFF FAIL``. Three checks have misses of the design:

- slack (open): the table below;
- electrical (open): slew over Liberty's 320 ps on 151 pins at SS and 10 at TT and FF
  (worst ``input695/A``, 415 ps at SS), and ``port_buffers``: ``scan_clk`` and
  ``scan_in[0]`` to ``scan_in[7]`` reach logic with no buffer, since the chains are
  stitched after the flow buffers the ports;
- sdc (open): ``read/shift`` stopped on ``object 'NULL' not found`` in the shift SDC, whose
  trace of the clock trees met the tree builder's 931 dummy loads (``clkload*``, output
  unconnected). Fixed in commit 61064b3; ``signoff run --only sdc,exceptions`` on the same
  database then passed every item of both (22 of 23 and 3 of 4, the last being the stale
  pending row in each).

Every other check passed all its own items and failed only on its pending row from before
routing (``nothing fails under the pending row``): placement (61,705 cells, 9,317.8 um2 of
cells, 57.7% with taps and macros), macros, grid, antenna, routing (0 router violations,
666,954 um of wire, 745,285 vias), drc (0 markers judged; 20,818 markers in 14 rules that
stock blocks break too, on 46 of the die's 228 windows), lvs, power (29.6 mW, of which
17.1 mW in the macros' Liberty), ir (0.67% on VDD and 0.68% on VSS, 4.7 mV, limit 3%),
corners, parasitics, clocks (clock-pin slew at TT at most 36.95 ps over 11,206 register
pins; port registers within 17.5 ps of the mean), constrained, exceptions, equiv, rtl,
structure, crossings and gatesim. Lock, design, bench, coverage, mutants, size, goals and
faults (12 of 12) passed. The figures went to runs/signoff.csv (written by the command).

Slack of the routed block (sign-off, ps):

=====  ======  ========  ==============================================  ======  =========================================
mode   corner  setup     worst setup path                                hold    worst hold path
=====  ======  ========  ==============================================  ======  =========================================
func   SS      -56.3     reg_addr[3] to u_trigger/pattern_word[0][13]    +14.1   u_framer/map[26] to payload_data[26]/SI
func   TT      +98.7     trig_phase[0] to its port                       +2.2    same
func   FF      +162.6    trig_phase[0] to its port                       -3.8    same
shift  SS      +4,477    scan_lockup_7_0 to hold_wdata[22]/SI            -70.1   scan_in[0] to the first flop of chain 0
shift  TT      +4,530    same                                            -56.6   same
shift  FF      +4,560    same                                            -47.7   same
=====  ======  ========  ==============================================  ======  =========================================

Setup at SS misses on 23 of 23,140 endpoints (-415 ps in all), and the output
``trig_phase[0]`` by 9.3 ps. Hold misses on 7 endpoints in func at FF (-14.8 ps in all),
and in shift on 8, 7 and 13 endpoints at SS, TT and FF (-275.5, -168.9 and -145.1 ps in
all). Removal in shift of ``presetn`` at ``apb_rst_stage_2`` misses by 2.4 ps at TT and
1.0 ps at FF. The scan inputs' hold misses come from the flow SDC, which held scan_in at 0
like the func SDC, so no stage repaired those paths; commit c2ec77f times them in the flow.

Own checks
----------

``make own-checks`` on the same database and its SPEF (build/own/, the Makefile of commit
d0702ae with the check scripts of commit e2f855b): floorplan and cells pass (SLVT 16.8% of
61,705 cells; utilization 57.7%; regions 31.3% to 55.5%; pins, macros and keep-outs as
placed), the M7 reserve passes (no signal wire, strap or pin in the three bands, 33.3% of
the M7 tracks), the chain check and the shift simulation pass (8 chains, 11,203 flops,
SCAN PASS), the four-state reset check passes (XCHECK PASS). The clock report misses:

==============================  ==========  ======================================  ==============================
figure                          limit (ps)  func                                    shift
==============================  ==========  ======================================  ==============================
insertion clk_core at SS        350         356.5                                   384.4
insertion pclk at SS            350         355.2                                   349.9
insertion clk_div2, div4 at SS  420         365.4, 372.3                            393.3, 400.2
spread at SS, core/d2/d4/pclk   80          32.8, 29.5, 48.6, 14.6                  same; 65.0 on scan_clk
skew at crossing flops at SS    80          22.9 to clk_div2, 31.3 to clk_div4      same
clock-pin slew at TT            60          104.8 at u_packet_ram_4/u_macro/wclk    same
==============================  ==========  ======================================  ==============================

The fault of the M7 reserve check (tests/faults/cells_band_strap.tcl, a strap drawn down the
middle band of this database) was run by hand on a copy: the check printed
``FAIL m7_reserve/straps 1 strap shapes`` and exited 1. Its ``wires`` item, rewritten for
this run, has not been seen to fail on a bad input.

The slew miss is a macro pin, which sign-off's clocks check does not count; it is one of
three macro pins on a tree buffer 36 um away. The crossing report (scripts/crossing_report.tcl,
extracted parasitics):

====================  =========  ========  ========  =======  =======  =======  =======
direction             endpoints  setup SS  setup FF  hold SS  hold FF  skew SS  skew FF
====================  =========  ========  ========  =======  =======  =======  =======
clk_core to clk_div2  293        147.4     399.5     31.4     3.1      22.9     18.8
clk_div2 to clk_core  88         146.8     481.8     99.7     43.7     19.3     22.6
clk_core to clk_div4  5245       54.7      275.5     49.6     10.8     31.3     23.0
clk_div4 to clk_core  389        141.6     467.6     83.0     41.1     25.9     22.2
====================  =========  ========  ========  =======  =======  =======  =======

Nothing crosses between clk_div2 and clk_div4; every crossing meets setup and hold at both
corners with skew under 32 ps.

Hand-off views
--------------

flow/views.tcl on the same database, one corner a session (the commands of ``make views``,
run by hand for the reason above): GDS, abstract LEF (3.1 MB, bands open), netlist, SPEF,
both SDCs and a timing model for each corner (frl_decoder_slow.lib and
frl_decoder_fast.lib), under build/views/. Both sessions ended without an error.

Next
----

The ECO stage (flow/eco.tcl, commit 0d58dd3) repairs the slack, slew, port-buffer and
macro clock-slew misses on the extracted parasitics. Its first form rerouted only the
touched nets after ``global_route -start_incremental``; the router then routed every net
again over the kept wires and stopped with a segmentation fault at about two million
violations in its first iteration, so the stage now routes the block afresh from a new
global route.
