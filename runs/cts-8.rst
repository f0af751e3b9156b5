cts-8: SLVT clock cells, clk_core insertion under the limit
============================================================

The routed block of route-3 (ECO database) had clk_core insertion at SS of 362.3 ps in
function and 392.6 ps in shift, against the specification's 350 ps. We rebuilt the tree of
the committed clock script on that build's placed database, which gave the flow's own
lines again::

  [INFO FLW-0085] clock target 365.8 ps, set by u_trigger/g_pattern\[1\].u_bank_gate/u_icg
  [INFO FLW-0087] 210 delay pads

The target counts the 5% late derate of the flow SDC. scripts/clock_report.tcl, which takes
the derates out, read clk_core at 327.3/345.8/361.4 ps (min/mean/max) on placement
parasitics. The tree stage already had the excess, and routing added about 1 ps to the
latest pin. In the routed database 59% of the clock wire lies on M2 and M3 (M2 6,223 um,
M3 7,492, M4 3,931, M5 4,633, M6 624, M7 339), but those are the short leaf nets, and the
M5 estimate of the tree stage matched the routed maximum. We left the clock routing layers
as they are.

The latest clk_core pin (``u_trigger/reg_rdata[28]``) is reached through ten cells and no
long wire: the root mux (AO22x2, RVT, 51 ps), the gate buffer (33), the regional buffer
(31), two pads (44), the bank gate (ICGx2, 17) and three levels of the builder (28, 39 and
52). The registers' trees of the roots have four builder levels. Insertion is cell delay, so
we changed the cells and kept the structure.

Experiments on a copy of the placed database, SS, func mode, placement parasitics, no
repair, tree and balance only (ps):

=================================================  ================  ================  ================  ===============  ======
variant                                            clk_core          clk_div2          clk_div4          pclk             target
=================================================  ================  ================  ================  ===============  ======
committed script (LVT buffers and gates)           327/346/361 34    339/351/358 19    331/346/374 43    339/343/349 10   365.8
buffers, gates and root muxes SLVT                 269/287/303 33    275/280/290 16    258/285/312 54    276/280/291 15   295.7
the same, regional buffers on the root net         279/289/311 32    282/288/298 16    264/290/305 41    282/289/296 14   302.4
SLVT, bank gates ICGx4                             273/290/303 29    277/285/295 17    260/287/312 53    278/282/291 13   300.7
=================================================  ================  ================  ================  ===============  ======

Dropping the gate buffer put nine more loads on the root mux, and every branch behind it got
slower. A larger bank gate loaded its regional buffer more than it gained. We kept the second
row. flow/clock_tree.tcl now takes SLVT for the root and gate buffers, the builder's buffer
list, the divider and bank gates and the root muxes. The delay pads stay LVT BUFx2.

We judged and left out two further changes. pclk does not set the common target (its mean is
7 ps under clk_core's), so leaving it apart would save only its own pads, and in shift the
four trees are one scan_clk domain. A matched ICG delay on the clk_core registers' branch was
not needed, since crossing skew at FF stayed at 25 to 30 ps.

Flow run
--------

One run of the CTS stage as the flow makes it (``do-cts``, then flow/hold_fast.tcl), on a
copy of the same placed database, 4 threads, 21 December 2026, with the final scripts::

  [INFO FLW-0085] clock target 295.6 ps, set by u_trigger/g_pattern\[1\].u_bank_gate/u_icg
  [INFO FLW-0087] 179 delay pads
  [INFO RSZ-0046] Found 2455 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2795 hold buffers.

do-cts took 19 minutes and the hold step at FF 3 minutes. We compared its 4_cts database
with that of the build before (the committed script) using scripts/clock_report.tcl, flow/report_cts.tcl,
scripts/crossing_report.tcl and scripts/check_cells.tcl, on placement parasitics (ps):

==================================================  ===================  ===================
figure                                              before               cts-8
==================================================  ===================  ===================
clk_core insertion SS func, min/mean/max            327.3/345.8/361.4    269.0/287.5/304.2
clk_div2 insertion SS func                          339.0/350.7/358.0    276.5/281.3/292.6
clk_div4 insertion SS func                          330.7/346.2/373.8    259.4/286.3/315.8
pclk insertion SS func                              338.5/343.2/348.7    276.8/281.2/293.0
clk_core insertion FF func, max                     209.4                193.8
latest pin SS shift (clk_div4 tree)                 406.3                342.0
spread SS func, clk_core/clk_div2/clk_div4/pclk     34.0/19.0/43.1/10.2  35.2/16.2/56.5/16.2
spread of all four trees, shift SS/FF               61.8/not read        60.0/44.4
crossing skew SS, to clk_div2/clk_div4              18.1/29.9            25.1/37.1
crossing skew FF, to clk_div2/clk_div4              20.1/23.7            29.6/26.9
setup WNS SS (func), failing endpoints              -7.2, 2              -3.1, 1
hold WNS FF (func), worst clock group               +14.2                +14.9
least hold slack FF at crossing endpoints           not read             +15.2
hold buffers, tree stage and FF step                2,941 and 2,524      2,795 and 2,109
SLVT share                                          16.8%                19.3%
==================================================  ===================  ===================

The "before" insertion figures are from the tree that the committed script rebuilt on the
placed database without repair; the others are from the build's own 4_cts database. The
setup miss is the output ``trig_phase[0]`` from its flop, the latest clk_core sink, which is
16.7 ps after the mean. The clock tree has 1,259 SLVT cells and 179 LVT pads, against 1,489
LVT cells before.

scripts/clock_report.tcl now gives a verdict on insertion only where the specification
limits it: clk_core at 350 ps and each divided tree at 420 ps, in function. pclk, and every
tree in shift, get a NOTE line against the plan's 320 ps target. On the committed script's
tree it fails as it should::

  FAIL insertion/func/slow/clk_core 361.4 <= 350.0 ps, latest at u_trigger/reg_rdata[28]$_SDFF_PP0_/CLK

Open
----

- The new tree has not been routed. The routed insertion should come out about 1 ps over
  the 304.2 ps of the tree stage, as before, but we have not checked this.
- Clock-pin slew at TT was not read. At SS the worst is 92 ps at
  ``u_packet_ram_4/u_macro/wclk``, and it was 101 ps before.
- The clk_div4 spread of 56.5 ps is within the specification's 80 ps but over the plan's
  50 ps target. Its latest pin, ``u_trigger/write_data[18]``, sits on the registers' tree of
  the divider.
