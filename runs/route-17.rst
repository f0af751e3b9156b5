route-17: release 1.4, a new layout of the deskew mend
======================================================

route-17 is the layout of release 1.4. Its RTL differs from release 1.3's in ``lane_deskew``
alone (and the ``lock_loss`` input that ``frl_decoder`` wires to it), so the netlist changes
and the block is laid out again from synthesis.

RTL
---

The bench runs ``skew_false_lock`` and ``skew_lock_loss`` (commit e4aa496) fail on release
1.3's RTL in all 44 streams: with one lane 16 characters ahead and its start character
damaged, the other lanes keep theirs and the block locks with the lanes a super-block apart::

  skew_false_lock: lane 0 leading by 16, 50% valid: 61 of 61 captured items hold characters of
  different sent groups, the first video word 0, its first group with lanes 0 to 3 from sent
  groups 124/90/90/90

The head order compared fills registered from the cycle before with a margin of 17, and in
the cycle in which the leading lane's next start character reached its head that lane had
been empty, so no lane was marked. Three trials, each run on the bench and on the lock-rate
sweep (``make lock-rate``, 72,000 runs, commit 2fbd3e6):

================================================  ==============================  ==========================================
RTL                                               bench                           lock-rate sweep
================================================  ==============================  ==========================================
release 1.3 (registered order, margin 17)         44 of 44 streams fail           FAIL: 14,032 failed, 13,439 false locks
order of the same cycle, margin 16, ``lane_gap``  ``skew_lock_loss`` fails at     FAIL: 1,988 failed, 0 false locks (lock
                                                  75% in 4 streams (late relock,  loss at 70% to 75%: relock 6 super-blocks
                                                  ``LANE_OVERFLOW`` 4)            after the first clean start group)
the same and ``lane_stale`` (55d0bc8)             all streams pass                PASS: 0 failed, 0 false locks
================================================  ==============================  ==========================================

In the second trial, after a lock loss at 75% valid the lagging lanes waited on their start
characters of the second missing start group until the leading lane neared its next start
group, and the leading lane's FIFO then overflowed while they came round. ``lane_stale`` gives
those start characters up once another lane has discarded more than 16 characters since the
step back. Making the lanes hunt on from their heads after a lock loss, tried in between,
passed ``skew_lock_loss`` but failed ``framing`` (a slip of lane 2 by one character then
relocked a super-block later than the specification's rule gives), so it was not kept.
``lane_gap`` (a lane that drops a character waits on no start character until its FIFO has
been empty while hunting) makes the ``apb`` run's ``LANE_OVERFLOW`` figure 3 in place of 24;
the bench follows the specification's text there (a17c151).

A first make of the RTL without ``lane_stale`` reached detailed routing and was stopped.
Synthesis of 55d0bc8 gave 52,028 cells against 51,827 for release 1.3's RTL.

Build
-----

``make views`` in a working tree whose RTL and flow equal 55d0bc8's, with build/ a link to the
cache folder of the stopped first make (every stage's inputs had changed, so every stage ran),
12 threads, ran every stage through the views in 147 min. Stage times from ``make stage-times`` (elapsed
seconds):

===============================  ========  ========
stage                            route-16  route-17
===============================  ========  ========
synthesis                        113       72
floorplan and power grid         68        59
placement                        306       450
clock tree                       726       579
hold at FF after the tree        86        92
global route                     327       494
route-stage repair (SS, FF, FF)  160       195
detailed route                   2,270     2,640
fill and final report            224       195
ECO passes and route pass        508       3,277
swap stage and check             165       176
ECO fill, report and GDS         204       220
===============================  ========  ========

Repair sessions
---------------

The tree stage inserted 2,624 hold buffers at the fast corner. The route-stage passes::

  GRT before slow corner: setup WNS      1.7 ps, hold WNS      7.2 ps
  GRT round1 slow corner: setup WNS     14.4 ps, hold WNS     16.4 ps   (592 slew buffers)
  GRT before fast corner: hold WNS    -10.2 ps                             (func)
  GRT round1 fast corner: hold WNS     11.7 ps                             (83 hold buffers)
  GRT before fast corner: hold WNS     13.5 ps                             (shift)
  GRT round1 fast corner: hold WNS     15.1 ps                             (17 hold buffers)

Detailed routing ended with 0 violations in 40.8 min (25.7 GB). It took 68 ps of the setup
that global routing had estimated. The ECO's passes on the flow's final database::

  ECO before   slow corner: setup WNS    -53.6 ps, TNS    -1086.7 ps; hold WNS      7.2 ps
  ECO swap plan: 61 cells
  ECO pass setup: setup WNS -53.6 to 5.1 ps, 12 new instances, 20 nets to route
  ECO pass hold:  hold WNS -0.8 to 5.2 ps, 30 new instances, 80 nets to route
  ECO pass shift: hold WNS 11.0 to 11.0 ps, 0 new instances
  ECO routed   slow corner: setup WNS      0.8 ps; hold WNS     24.6 ps
  SWAP 0 cells to SLVT; check at the fast corner: hold WNS 5.2 ps

The 114 endpoints that missed setup after detailed routing were ``u_trigger`` pattern
registers, whose synchronous reset comes from the core reset synchronizer, and ``u_trigger``
pattern words. The edit passes added cells, so the route pass routed every signal net again
(46 min, 0 violations) and took 4.3 ps of the estimated setup.

Sign-off
--------

With route-17's views, pictures, digest and spare map committed (f3cfa1c), ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of f3cfa1c, with build/ a link to route-17's
build, found every stage ``inputs unchanged`` and gave::

  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 161.58 ps (at most 60), u_clock_reset/div2_toggle$_SDFF_PP0_/CLK; 3 of 11235 pins over
        fail slew/shift/TT: 161.58 ps (at most 60), u_clock_reset/div2_toggle$_SDFF_PP0_/CLK; 3 of 11235 pins over
  PASS  faults       14 of 14 items passed
  SIGNOFF FAIL frl_decoder (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

Every other check passed. The own checks failed on::

  FAIL slew/func/typical/clk_div2 161.6 <= 60.0 ps at u_clock_reset/div2_toggle$_SDFF_PP0_/CLK
  FAIL slew/func/typical/clk_div4 107.0 <= 60.0 ps at u_clock_reset/div4_toggle$_SDFF_PP0_/CLK
  FAIL slew/func/typical/pclk 92.5 <= 60.0 ps at u_clock_reset/apb_rst_stage_1$_DFF_PN0_/CLK
  FAIL spread/shift/slow/scan_clk 81.7 <= 80.0 ps, over all four trees
  FAIL scan_en/port_chain 2 repeaters in series at the port: input734 (BUFx12_ASAP7_75t_R) > wire2423 (BUFx24_ASAP7_75t_R)

The tree builder hung ``div2_toggle`` on a clk_div2 leaf 109 um away (its buffer drives
``u_video_packer`` registers near the south edge), ``div4_toggle`` 89 um and
``apb_rst_stage_1`` 74 um from theirs. ``wire2423`` is already in the placed database
(3_place.odb): placement's repair put it behind the ``scan_en`` port buffer. The spread of
scan_clk in shift runs from the earliest clk_core sink to the latest clk_div4 sink
(``u_trigger`` pattern registers, 351.2 ps at SS in function).

The command wrote its figures to runs/signoff.csv of that checkout; they are not committed,
and runs/signoff.csv stays release 1.3's record.

=======================================  ================  ================
figure (sign-off run)                    route-16          route-17
=======================================  ================  ================
setup, func SS / TT / FF (ps)            +7.8 / +141.8 /   +0.8 / +140.9 /
                                         +214.0            +195.1
hold, func SS / TT / FF (ps)             +16.9 / +13.4 /   +24.6 / +12.8 /
                                         +7.3              +5.2
hold, shift SS / TT / FF (ps)            +16.9 / +13.4 /   +24.6 / +12.8 /
                                         +6.9              +5.2
standard cells (spares)                  62,457 (570)      62,822 (570)
cell area (um2)                          9,384.6           9,588.2
SLVT share                               19.4%             19.7%
wire (um)                                610,534           664,071
IR drop, VDD / VSS                       0.66% / 0.58%     0.85% / 0.73%
power (mW)                               30.23             30.32
clk_core insertion, SS (ps)              293.6             312.0
=======================================  ================  ================

The worst setup path at SS runs from the core reset synchronizer
(``u_clock_reset/core_rst_stage_2``) to ``u_trigger/g_pattern[3].mask[153]``, the worst hold at
FF ends at the scan input of ``u_capture_drain/cap_tdata[11]`` in both modes. The eight chains
hold 1,404 flops each (the deskew's 28 new registers less its 4 removed ones added 24 flops,
3 to each chain).

Clock-pin ECO
-------------

The ECO stage's setup pass now puts a BUFx12f half way to each register clock pin on a tree
net more than 60 um from the buffer that drives it (flow/eco.tcl, b4bb866). On route-17's
final database that selects ``div2_toggle`` (109.4 um), ``div4_toggle`` (89.2 um) and
``apb_rst_stage_1`` (73.8 um). ``make views`` of b4bb866 on a copy of route-17's build
redoes the ECO stage and everything after it: route-18 (runs/route-18.rst).
