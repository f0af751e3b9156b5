route-7: one make from an empty build folder, with the port buffers at their pins
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 6684b8f with build/ a link
to an empty cache folder, 12 threads. It built every stage from synthesis to the ECO stage's
final database, the views, the whole sign-off run and the own checks, in 2 h 33 min
(09:55 to 12:28 UTC by the run's own stamps). The placement step logged::

  [INFO FLW-0730] 221 port buffers moved to their pins

Stage times (seconds, from the flow's logs): synthesis 66, floorplan 46, placement 276
(3_5_place_dp 125), clock tree 1,981, global route 344, detailed route 2,065, fill 24, ECO
setup pass 128, ECO hold pass 78.

ECO stage
---------

On the flow's final database the ECO's setup pass read::

  ECO before   slow corner: setup WNS      3.6 ps, TNS        0.0 ps; hold WNS      2.5 ps, TNS        0.0 ps
  ECO before max slew violations: 42, max capacitance violations: 0
  ECO pass setup: slew violations 42 to 0, capacitance violations 0 to 0, 92 new instances, 160 nets to route, 2.0 min
  ECO before   fast corner: setup WNS    225.7 ps, TNS        0.0 ps; hold WNS    -13.6 ps, TNS      -66.4 ps
  ECO pass hold: setup WNS 225.7 to 225.7 ps, TNS 0.0 to 0.0 ps; hold WNS -13.6 to 5.0 ps, TNS -66.4 to 0.0 ps

so nets changed and the route pass routed the whole block again, as in route-6.

Port buffers
------------

Measured on the flow's 6_final database at SS with the func SDC and its SPEF, by a scratch
script (not in the flow) that reads every port net with one cell on it:

==============================  ======================  ==========================
figure                          route-6 (ECO final)     route-7 (flow final)
==============================  ======================  ==========================
port buffers over 50 um         172 of 198 (route-5)    0 of 117 named port buffers
worst functional output slew    550.1 ps                47.9 ps (``cap_tdata[49]``)
outputs over 100 ps             79                      6, all ``scan_out``
==============================  ======================  ==========================

The ``scan_out`` ports are driven by the AND2 gates of the chain ends (``_3_`` to ``_9_``),
which the port-buffer script does not move: ``scan_out[6]`` reaches 374.6 ps and
``scan_out[5]`` stands 182.1 um from its gate. This was not measured on the ECO's final
database.

Sign-off
--------

The sign-off run on the ECO's final database::

  SIGNOFF FAIL frl_decoder (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

rebuilt failed on all seven committed views, which were route-6's (``views/frl_decoder_slow.lib:
1441 entries differ``). Every other check passed, slack with 39 of 39 items, electrical 13 of
13, routing, drc, lvs, ir, and faults 11 of 11. The views of this build are committed in
d0e3d4b. ``make signoff SIGNOFF_FLAGS=--record`` on a checkout of 8a0e23b with the same build
(every flow stage ``inputs unchanged``) then gave::

  SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

with rebuilt 7 of 7 and faults 11 of 11, and the own checks passed. runs/signoff.csv is from
that run: setup slack 15.8 ps, hold slack 2.8 ps, 30.1 mW, 9,274.2 um2 of cells, 617,150 um
of wire.

The own checks passed except the scan check, which failed chains, coverage, balance,
scan_enable and chain_file: its walk back from a scan-enable pin to the ``scan_en`` port
stopped after 32 repeaters, and this build's scan_en tree is deeper (a chain of about 20
slew buffers and the hold buffers at its port). The shift simulation through all 8 chains
passed on the same netlist (1,467 bits compared per chain, 0 wrong). d0e3d4b raises the walk's
limit to 256, and the scan check then passed every item on the same database. The second sign-off
run's faults (scan_broken_chain among them) passed with the changed check.

Own clock report figures of this run (SS, func): insertion clk_core 309.4 ps (limit 350),
clk_div2 301.4, clk_div4 310.3; spread clk_core 58.1, clk_div2 22.3, clk_div4 48.4, pclk
27.3 ps; skew at the crossing flops 20.2 ps to clk_div2 and 28.3 ps to clk_div4. SLVT 21.2%
of 61,510 cells.
