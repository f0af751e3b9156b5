route-5: the rebuild to the final database, and its sign-off
===========================================================

route-4's make (a clean checkout of 67f0faa with an empty build folder) stopped in detailed
routing when its session ended. route-5 is the same build carried to its end: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of 23827f4, whose flow inputs equal those of
67f0faa (later commits changed records and documents only), with build/ a copy of route-4's
cache folder. The stage hashes matched, so synthesis, floorplan, placement and the tree stage
stood as route-4's make had built them::

  synth: inputs unchanged            (c471946d17395bb6)
  floorplan: inputs unchanged        (921a36f879fd2348)
  place: inputs unchanged            (63d56d32b39acad1)
  cts: inputs unchanged              (89bb37a11bae505b)

and the route stage ran from the tree stage's database, on 12 threads. Its global route wrote
a database bit for bit equal to route-4's (sha1 ``d566391a08ba``, the same 1.488 ps setup slack
and 140 hold buffers), which shows that the stages repeat exactly at a fixed thread count.

Stage times
-----------

From ``make stage-times`` (ORFS's own lines) and the ECO passes' own lines; seconds on 12
threads. Synthesis to the tree stage are route-4's.

==========================  ========  ==============
stage                       elapsed   peak memory MB
==========================  ========  ==============
1 synthesis                 184       930
2 floorplan                 115       1,012
3 placement                 705       1,273
4_1_cts                     2,485     1,747
4_2_hold_fast               147       1,106
5_1_grt                     770       2,755
5_2_route                   5,308     25,391
5_3 to 6 fill and report    315       2,563
ECO setup pass              222
ECO hold pass               132
ECO route pass              4,548     25,268
ECO finish and report       243       2,628
total                       15,174
==========================  ========  ==============

The build takes 4 h 13 min from an empty folder, before the views and the sign-off run. The
tree stage (41 min), the flow's detailed route (88 min) and the ECO's new route (76 min) are
three quarters of it.

Detailed routing
----------------

Violations at the end of each iteration, the flow's route against the ECO's:

==================  ======  =====  =====  ====  ====  ====  ====  ====  ====
iteration           0       1      2      3     4     5     6     7     8
==================  ======  =====  =====  ====  ====  ====  ====  ====  ====
5_2_route           19,946  2,916  2,107  46    23    21    19    19    0
ECO route pass      19,858  3,176  2,180  61    23    21    20    20    0
==================  ======  =====  =====  ====  ====  ====  ====  ====  ====

Total wire length after the ECO: 661,522 um, no violation.

The ECO stage
-------------

The routed block of the flow, on its extracted parasitics at SS, started at::

  ECO before   slow corner: setup WNS    -12.8 ps, TNS      -12.8 ps; hold WNS      8.8 ps, TNS        0.0 ps
  ECO before max slew violations: 65, max capacitance violations: 0

The slew misses came from wires that the placement estimate had not seen. The worst of them
were at port buffers, which stand far from their pins (runs/place-8.rst): ``input705/A``, the
buffer of ``frl_data[47]``, had 504.0 ps at the end of 186 um of port wire, and ``input712/A``
447.1 ps. The setup pass swapped one cell's threshold voltage, and repair_design resized 18
cells and inserted 117 buffers in 75 nets; the hold pass at FF added buffers for 85 endpoints::

  ECO pass setup: setup WNS -12.8 to 7.8 ps, TNS -12.8 to 0.0 ps; hold WNS 8.8 to 17.3 ps, TNS 0.0 to 0.0 ps
  ECO pass setup: slew violations 65 to 1, capacitance violations 0 to 0, 119 new instances, 217 nets to route, 3.7 min
  ECO pass hold: setup WNS 155.5 to 155.5 ps, TNS 0.0 to 0.0 ps; hold WNS -1.9 to 5.0 ps, TNS -14.3 to 0.0 ps
  ECO pass hold: slew violations 1 to 1, capacitance violations 0 to 0, 77 new instances, 362 nets to route, 2.2 min
  ECO routed   slow corner: setup WNS     10.3 ps, TNS        0.0 ps; hold WNS     15.1 ps, TNS        0.0 ps
  ECO routed max slew violations: 1, max capacitance violations: 0

Since nets had changed, the route pass routed the block again (75.8 min). The one slew miss
that neither pass removed is ``u_clock_reset/wire1678/A`` (338.1 ps at SS against 320), on a
net that a BUFx16f SLVT buffer (``load_slew1679``) drives from (79.5, 8.1) um to a NAND2 at
(104.1, 5.9) um and up the east side to ``wire1678`` at (108.2, 144.5) um. The driver is the
strongest there is, so only a buffer part way along the wire mends it; repair_design, which
judges the wire by its placement estimate, left it.
