route-4: the clean rebuild, as far as it went
=============================================

The flow was started from clean checkouts with an empty build folder (``make final``, 12
threads), to build the block in one invocation with the fixes of runs/cts-8.rst,
runs/place-7.rst and runs/eco-1.rst. It was started four times; each earlier start was
stopped at the first miss that called for a change of its inputs.

=====  ========  =====================================================  ================================
start  commit    stopped at                                             cause and change
=====  ========  =====================================================  ================================
1      2ef62e1   placement: setup repair stalled at -141.4 ps on        the capture queue read by pointer
                 ``cap_tdata[35]``                                      (runs/place-7.rst); RTL withdrawn
2      2341bc3   the tree stage, stopped by hand                        a CI run of 650ab8c failed early
                                                                        sign-off: a func SDC bound for a
                                                                        lockup path from a divided tree
                                                                        into pclk matched no path
3      9ed3c75   the tree stage: setup repair at -391.2 ps on           that bound is needed where
                 ``u_clock_reset/apb_rst_stage_1`` D after 1,070        scan_en is free: chain 7 runs
                 iterations                                             from a clk_div4 lockup latch
                                                                        through the APB synchronizer's
                                                                        scan multiplexer; it moved to the
                                                                        flow SDC (67f0faa)
4      67f0faa   running when the session ended (routing)
=====  ========  =====================================================  ================================

The path of start 3, on its placed database with the flow SDC of 9ed3c75::

  scan_lockup_7_0/Q (DLLx1_ASAP7_75t_R)        clocked by clk_div4 (fall edge)
  scan_sync_mux_0/Y (AO22x1_ASAP7_75t_R)
  u_clock_reset/apb_rst_stage_1$_DFF_PN0_/D    clocked by pclk
  -553.2   slack (VIOLATED)

and with the flow SDC of 67f0faa (``set_max_delay 941.18 -ignore_clock_latency`` from the
divided clocks to pclk, hold cut)::

  941.2  941.2   max_delay
         573.4   slack (MET)

Sign-off's modes hold scan_en, which closes that multiplexer, so only the flow SDC carries
the bound.

Start 4
-------

Stage times (``make stage-times``, from ORFS's own lines; seconds):

==========================  ========  ==============
stage                       elapsed   peak memory MB
==========================  ========  ==============
1_2_yosys                   146       494
1_synth                     33        930
2_1 to 2_4 floorplan        115       1,012
3_1_place_gp_skip_io        219       906
3_3_place_gp                152       948
3_4_place_resized           68        1,044
3_5_place_dp                242       1,273
4_1_cts                     2,485     1,747
4_2_hold_fast               147       1,106
==========================  ========  ==============

Placement ended with the setup repair's last line at -20.5 ps and 1,453 endpoints short
(route-2's flow: +2.0 ps and none). We repeated the resizing and detailed-placement steps
on the same global placement without the new 10% slew and capacitance margins: repair_design
found 389 slew violations and inserted 1,007 buffers (489 and 1,246 with the margins), and
the placement repair ended at -23.2 ps with 1,522 endpoints short. The margins are not the
cause; the repair's end point moves with small changes of the netlist (synthesis gave 18
more cells in ``apb_regs``, 51,794 in all).

The tree stage built the SLVT tree of runs/cts-8.rst::

  [INFO FLW-0085] clock target 294.2 ps, set by u_island_gather/gen_entry\[1\].u_entry_gate/u_icg
  [INFO FLW-0087] 166 delay pads
  [INFO RSZ-0032] Inserted 2773 hold buffers.

Its setup repair ended at -36.6 ps on a bank gate's enable (the tree clocks the gates a
subtree ahead of their registers) with 1,584 endpoints short in the flow's view, after 41
minutes (route-2's flow: 31). The own clock and crossing reports on its database, placement
parasitics, no derates (ps):

===================================  =====  =====  =====  =================
figure                               SS     TT     FF     limit
===================================  =====  =====  =====  =================
clk_core insertion (latest pin)      305.5  236.7  198.7  350
clk_div2 insertion                   291.0  214.1  174.2  420
clk_div4 insertion                   299.7  224.6  187.8  420
pclk insertion                       302.7         185.0  none (target 320)
spread, clk_core                     42.9          36.4   80
spread, clk_div2                     15.1          10.1   80
spread, clk_div4                     36.7          30.1   80
skew at crossing flops, to clk_div2  17.3          19.4   80
skew at crossing flops, to clk_div4  40.7          36.3   80
clock-pin slew, worst                       59.7          60 (at TT)
===================================  =====  =====  =====  =================

The crossing report at SS read 6,015 endpoints with no negative setup or hold slack. The
worst clock-pin slew at TT is at ``u_clock_reset/apb_rst_stage_2`` on the pclk tree, 0.3 ps
under the limit before routing; the APB synchronizer's flops are a risk for the clocks
check of the routed block.

Global routing with the layer adjustments of flow/route_pre.tcl (0.5 on M2, 0.4 on M3,
0.15 above, in place of the platform's 0.25 on all) had no overflow, and moved a quarter of
the demand off M2 and a fifth off M3::

  [INFO GRT-0303] Global routing runtime = 00:00:58

=====  ==================  ======================  ======================
layer  route-2 demand      route-4 demand          route-4 usage
=====  ==================  ======================  ======================
M2     204,430             154,681                 50.2%
M3     400,734             316,960                 62.5%
M4     165,128             203,257                 35.9%
M5     228,786             287,007                 49.8%
M6     77,980              95,162                  23.8%
M7     72,156              88,014                  33.4%
=====  ==================  ======================  ======================

Total wire length 778,899 um (route-2: 780,972 um), overflow 0 on every layer. The stage's
repairs on global-route parasitics then left setup met and hold within its margin, which is
the state detailed routing should start from::

  final |  0 |   6 | 0 | 0 | 0 | +0.0% |  1.488 | ... |  0.0 |  0 | u_trigger/g_pattern\[4\].value\[156\]...
  [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
  [INFO RSZ-0032] Inserted 140 hold buffers.

The stage took 819 s (route-2: 1,367 s), 2.75 GB at its peak.

Detailed routing began from that global route. Its first iteration, against route-2's
(both on 12 threads)::

  [INFO DRT-0199]   Number of violations = 19946.
  [INFO DRT-0267] cpu time = 04:11:04, elapsed time = 00:22:21, memory = 19475.57 (MB), peak = 21955.44 (MB)

=========================  ============  ============
first iteration            route-2       route-4
=========================  ============  ============
violations at its end      26,167        19,946
at 60% of the block        9,990         6,494
M2 eolKeepOut              6,279         4,422
M2 shorts                  2,296         1,190
M2 recheck                 4,166         4,002
M3 metal spacing           1,575         1,102
elapsed                    21 min 45     22 min 21
second iteration: end      4,489         2,916
second iteration: elapsed  24 min 53     27 min 44
=========================  ============  ============

The adjustments took a quarter of the first iteration's violations away, most of them on
M2, and a third of the second's, but not their time, with a CI run on the machine during
both of route-4's; the third iteration and the end of routing were not seen.

Not reached in this session: detailed routing past its second iteration, the final
database and GDS, the ECO stage, the views from the final database, and the whole sign-off
run. The routed figures of the README are therefore still those of route-3.
