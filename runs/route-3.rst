route-3: the ECO stage on the routed block
==========================================

The ECO stage (flow/eco.tcl, commit 0d58dd3) on the final database of route-2, run pass by
pass with the commands of ``make eco`` (the stage hashes changed with this session's SDC
changes, as route-2 says), then ``do-finish`` and ``do-gds`` of the flow variant eco. Each
edit pass extracts the parasitics of its input as the final stage does.

Edit passes
-----------

The tool's own lines (build/flow/logs/asap7/frl_decoder/eco/):

- setup pass, SS alone: ``ECO before slow corner: setup WNS -56.3 ps, TNS -426.2 ps; hold
  WNS -73.0 ps, TNS -298.7 ps`` and ``max slew violations: 151``. Nine port buffers (at the
  scan inputs, which sit in the south-west corner, and at scan_clk), a BUFx6f beside each
  packet buffer's write clock pin, and a buffer ahead of the APB synchronizer's reset pin;
  then ``Found 177 slew violations``, ``Inserted 243 buffers in 174 nets``, ``Resized 33
  instances``; setup ``Found 31 endpoints``, ``Resized 8 instances``; hold ``Inserted 24
  hold buffers``. ``ECO repaired slow corner: setup WNS 6.4 ps ... hold WNS 11.8 ps`` with
  2 slew violations left; 321 cells new or resized, the wires of 511 nets removed.
- hold pass, FF alone: ``ECO before fast corner: ... hold WNS -21.4 ps, TNS -241.5 ps``,
  ``Found 75 endpoints with hold violations``, ``Inserted 98 hold buffers``, ``ECO repaired
  fast corner: setup WNS 188.2 ps ... hold WNS 5.1 ps``.

Routing pass
------------

A new global route (0 overflow), every signal wire removed (61,203 nets) and detailed
routing on 12 threads, with a CI run on the machine for the first 90 minutes:

=========  ==========  ======================
iteration  elapsed     violations at its end
=========  ==========  ======================
0          24 min 01   26,007
1          31 min 37   4,625
2          25 min 16   3,311
3          14 min 56   90
4 to 8     5 min 56    21, 15, 14, 13, 13
9          7 min 50    0
=========  ==========  ======================

``[INFO DRT-0267] cpu time = 19:18:07, elapsed time = 01:49:45``;
``[INFO DPL-0001] Placed 70876 filler instances.``

The whole sign-off run
----------------------

``signoff run signoff/frl_decoder.toml --record`` on build/flow/.../eco/6_final.odb and
6_final.gds, with the SDCs of commit 61064b3 and the pending list of route-2: ``SIGNOFF
OPEN frl_decoder (not signed off): 27 passed; open: slack, electrical``. The misses, now in
signoff/pending:

- slack: ``setup/func/SS: -0.013096 ns ... cap_tready to
  u_capture_drain/cap_tdata[28]$_DFFE_PP_/D; 2 of 23140 endpoints miss, by 0.02136 ns in
  all`` and ``removal/shift/TT: -0.000825 ns ... presetn to
  u_clock_reset/apb_rst_stage_1$_DFF_PN0_/RESETN``. The ECO buffered the reset pin of the
  second stage; the first stage now sets the removal figure.
- electrical: ``slew/func/SS: 3 pins over; worst u_trigger/_41761_/B 0.3267 ns`` and at TT
  and FF one pin, ``u_clock_reset/core_rst_stage_1$_DFF_PN0_/SETN`` at 322.8 and 323.9 ps.
  ``port_buffers`` passes.

Slack by mode and corner (sign-off figures, ps; shift TT's hold figure is the removal
check):

=====  ======  ========  =======
mode   corner  setup     hold
=====  ======  ========  =======
func   SS      -13.1     +19.3
func   TT      +116.6    +11.6
func   FF      +176.7    +3.3
shift  SS      +4,475.9  +4.8
shift  TT      +4,529.1  -0.8
shift  FF      +4,559.8  +1.9
=====  ======  ========  =======

Every other check passed: placement (62,085 cells, 9,347.3 um2, 57.8%, taps within 12.4 um),
macros, grid, routing (0 violations, opens or shorts in 61,861 signal nets, 667,190 um,
748,798 vias), drc (0 judged; 21,076 markers in 14 stock rules, 46 of 228 windows), lvs,
power (29.62 mW at TT on the workload), ir (0.67% VDD, 0.68% VSS, 4.75 mV), corners,
parasitics, clocks (register clock-pin slew 34.4 ps at TT), sdc, constrained, exceptions,
equiv, rtl, structure, crossings, gatesim, lock, design, bench, coverage, mutants, size,
goals and faults (12 of 12). runs/signoff.csv was written again by the command from this run.

Own checks
----------

``make own-checks`` on the same database and its SPEF: floorplan, cells (SLVT 16.8% of
62,085 cells), M7 reserve, chains and the shift simulation (SCAN PASS, through the new
port buffers), the reset X-check and the crossing report pass. The clock report misses
the insertion budget at SS: clk_core 362.3 ps (392.6 in shift) and pclk 362.1 ps (358.5 in
shift) against 350; clk_div2 369.5 and clk_div4 375.7 ps pass 420. Spread at SS 34.7,
30.3, 41.7 and 16.1 ps, 63.6 ps over the four trees on scan_clk; clock-pin slew at TT at
most 34.4 ps, 30.0 ps at the packet buffers' write clocks (104.8 ps before the ECO).

====================  =========  ========  ========  =======  =======  =======  =======
direction             endpoints  setup SS  setup FF  hold SS  hold FF  skew SS  skew FF
====================  =========  ========  ========  =======  =======  =======  =======
clk_core to clk_div2  293        140.1     392.1     38.7     6.7      22.5     19.0
clk_div2 to clk_core  88         127.3     481.9     100.1    43.8     20.1     23.3
clk_core to clk_div4  5245       66.7      274.9     49.8     10.0     32.2     25.0
clk_div4 to clk_core  389        125.2     476.8     83.6     39.0     26.9     22.3
====================  =========  ========  ========  =======  =======  =======  =======

Next
----

The two slack misses and four slew pins are small: a second ECO round with the new nets
extracted (or a slew margin in the flow's repair) should clear them. The insertion budget
needs the clock script's balance target below the longest bank-gate branch.
