route-8: the whole block from one make in a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of bb3b015 with build/ a link
to an empty cache folder, on 12 threads. One make built synthesis, the flow, the ECO, swap and
GDS stages, the views, the whole sign-off run and the own checks, in 2 h 36 min (17:27 to
20:04 UTC by the log's own stamps). It ended::

  SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

and the own checks passed (exit status 0). The committed views and runs/signoff.csv came out
equal to the build's, so the checkout was left without a change. The flow stages have the
same inputs and thread count as route-7's, and every figure below equals route-7's.

Stage times
-----------

Seconds, from ``make stage-times``:

===============================  =======
stage                            seconds
===============================  =======
synthesis                        103
floorplan                        63
placement (3_5_place_dp 198)     391
clock tree and hold at FF        2,243
global route                     338
detailed route                   2,007
fill, final report and GDS       178
ECO setup and hold passes        188
ECO route pass                   2,004
swap stage and check             128
ECO fill, report and GDS         174
===============================  =======

The ECO's route pass still routes every signal net again (61,297 nets, 32.3 min of detailed
routing), because its edit passes changed 160 nets at SS (42 slew misses) and 399 at FF (hold
of -13.6 ps over 129 endpoints under the 5 ps margin). runs/eco-3.rst traces both.

Figures
-------

======================================  ===========================================
figure                                  route-8
======================================  ===========================================
setup slack, func SS / TT / FF          15.8 / 167.3 / 231.1 ps
hold slack, func SS / TT / FF           16.8 / 8.1 / 2.8 ps
setup slack, shift SS / TT / FF         4,441 / 4,516 / 4,558 ps
worst slew, SS                          303.4 ps at ``u_packet_writer/_326_/A`` (limit 320)
static IR drop                          0.66% VDD, 0.64% VSS
power (workload, TT)                    30.08 mW
standard cells, area                    61,510 cells, 9,274.2 um2, SLVT 21.2%
wire                                    617,148 um, 0 router violations
clk_core insertion at SS (func)         309.4 ps (limit 350)
skew at crossing flops, SS              20.2 ps to clk_div2, 28.3 ps to clk_div4
======================================  ===========================================

Release run
-----------

``make release`` on a checkout of 1ac8101 (records and documents changed since bb3b015, every
flow stage ``inputs unchanged``) with the same build gave::

  SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels

with faults 16 of 16 (the faults that need the clock tree or the routed block included) and
record 17 of 17 (figures equal to runs/signoff.csv), and the own checks passed. That commit is
tagged v1.0.
