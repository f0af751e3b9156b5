route-6: the ECO stage with its database written before extraction, and the swap stage
=====================================================================================

route-5's sign-off failed on the ECO stage's layout (runs/route-5.rst): its route pass
extracted parasitics before it wrote its database, which dropped the router's patches, and
one pin stayed over the slew limit at the end of a long wire. route-6 is the same build
carried on from route-5's routed block with the ECO stage mended, in a clean checkout of
d31019c and then e5e3462, build/ a copy of route-5's cache folder. The flow's stage hashes
matched, so synthesis, floorplan, placement, the tree stage, routing and the final stage
stood as route-4's and route-5's make had built them::

  synth: inputs unchanged            (c471946d17395bb6)
  floorplan: inputs unchanged        (921a36f879fd2348)
  place: inputs unchanged            (63d56d32b39acad1)
  cts: inputs unchanged              (89bb37a11bae505b)
  route: inputs unchanged            (0881c91293a6b1fd)
  final: inputs unchanged

and the ECO stage ran again from the flow's final database, on 12 threads, by ``make views`` in
the checkout of d31019c. Commit e5e3462 added the swap stage and named the route pass's
database 5_3_eco_routed.odb (it was 5_route.odb) without changing an input of the ECO
stage's hash, so the route pass's files were renamed in the cache to the new names, and
``make views`` in the checkout of e5e3462 found the ECO stage unchanged and ran the swap,
finish and GDS stages.

What changed in the ECO
-----------------------

- flow/eco.tcl: no pass writes a database after an extraction. The edit passes extract in a
  session of their own (flow/eco_extract.tcl) and read its SPEF; the route pass writes its
  database and SDC first and extracts after, for its own report only.
- flow/eco.tcl, setup pass: an input pin still within 5% of Liberty's 320 ps after repair gets
  a buffer half way from its driver.
- flow/eco_swap.tcl, a stage of its own after the route pass: the driver of each pin within
  5% of the slew limit goes to its SLVT flavour on the routed database (one layout for the
  three flavours, so no wire changes), and a session at FF checks hold and slew.
- flow/gds_wires.py and flow/gds_stubs.py, a stage of its own after the swap stage: every wire
  shape of the database that the streamed GDS's top cell lacks is added to it.

The ECO stage
-------------

The edit passes made the same repairs as in route-5, and the setup pass added the buffer
along the wire to ``u_clock_reset/wire1678/A``::

  ECO before   slow corner: setup WNS    -12.8 ps, TNS      -12.8 ps; hold WNS      8.8 ps, TNS        0.0 ps
  ECO before max slew violations: 65, max capacitance violations: 0
  ECO slew at u_clock_reset/wire1678/A: 164.7 um from u_clock_reset/load_slew1679, buffer eco_wire_1 at (94.0, 76.3) um
  ECO pass setup: setup WNS -12.8 to 7.8 ps, TNS -12.8 to 0.0 ps; hold WNS 8.8 to 17.3 ps, TNS 0.0 to 0.0 ps
  ECO pass setup: slew violations 65 to 0, capacitance violations 0 to 0, 120 new instances, 219 nets to route, 3.1 min
  ECO pass hold: setup WNS 155.5 to 155.5 ps, TNS 0.0 to 0.0 ps; hold WNS -1.9 to 5.0 ps, TNS -14.3 to 0.0 ps
  ECO pass hold: slew violations 0 to 0, capacitance violations 0 to 0, 77 new instances, 364 nets to route, 1.9 min

The route pass routed the block again (61,322 nets) and wrote its database before it
extracted::

  ECO detailed route: 0 violations, 0 nets without wires, 81.3 min
  ECO routed   slow corner: setup WNS      9.1 ps, TNS        0.0 ps; hold WNS     16.2 ps, TNS        0.0 ps
  ECO routed max slew violations: 1, max capacitance violations: 0

Violations at the end of each detailed-route iteration: 20,007, 2,925, 2,147, 63, 27, 27
and 0 (route-5's ECO route: 19,858, 3,176, 2,180, 61, 23, 21, 20, 20, 0). The final DEF of the
ECO stage holds 115,096 ``RECT`` patches (route-5's ECO: 12; the flow's own final DEF
115,214).

The new route left a new slew miss elsewhere: ``u_capture_drain/_3153_/B1`` at 340.5 ps at SS,
at the end of 98 um of wire from a scan flop, ``g_capture[3].data[39]`` (SDFHx1 LVT) at
(94, 17) um, to an OA22 at (95, 115) um. At FF the same pin reads 194.6 ps. Only a stronger
driver or a new route mends it, and SDFHx1 is the only scan flop that the flow uses, so the
swap stage takes the flop to SLVT::

  SWAP before  slow corner: setup WNS      9.1 ps, hold WNS     16.2 ps, max slew violations 1, max capacitance violations 0
  SWAP u_capture_drain/_3153_/B1 (340.51 ps): u_capture_drain/g_capture\[3\].data\[39\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
  SWAP after   slow corner: setup WNS      9.1 ps, hold WNS     16.2 ps, max slew violations 0, max capacitance violations 0
  SWAP before  fast corner: setup WNS    152.9 ps, hold WNS      4.2 ps, max slew violations 0, max capacitance violations 0
  SWAP check passed, 1.7 min

A probe of the same swap on the routed database before the stage existed read the pin at
300.2 ps at SS, and the worst hold path through the flop at FF went from 47.6 to 39.3 ps.
The list of the swap stage also names 20 output ports above 304 ps at SS (below).

The GDS step found nothing to add on this routing (``GDS 0 pieces of database wires added``,
562,412 wire shapes); route-5's 10 short wire ends came with the wires that the extraction
had rewritten.

Stage times
-----------

Seconds on 12 threads. The flow's stages through the final one are route-4's and route-5's
(runs/route-5.rst: 10,029 s); the ECO's are this run's.

==========================  ========  ==============
stage                       elapsed   peak memory MB
==========================  ========  ==============
ECO setup pass              186
ECO hold pass               114
ECO route pass              4,986     25,267 (router)
ECO swap                    132       1,319
ECO swap check at FF        112       1,321
ECO finish and report       286       2,681
GDS wire ends               41        475
==========================  ========  ==============

From an empty build folder the block then takes 10,029 + 5,857 s, 4 h 25 min, before the
views (15 min) and the sign-off run.

Output port slews
-----------------

Sign-off judges Liberty's limits on cell pins; a port has no Liberty limit. Read at SS with
the func SDC's 4 fF load on the routed database, 79 output ports have a slew over 100 ps and
20 over 304 ps, the worst ``apb_prdata[13]`` at 550.1 ps and ``cap_tdata[56]`` at 532.6 ps:
their port buffers stand far from their pins (runs/place-8.rst), so the buffer drives the
port's wire. The timing models carry these slews into the top's timing.

Sign-off
--------

``make signoff`` on a clean checkout of 69abfbf (the views of this database committed), build/
a copy of the cache above (every flow stage ``inputs unchanged``), wrote the views again and
ran the whole sign-off run, both modes at SS, TT and FF::

  SIGNOFF FAIL frl_decoder (not signed off): 25 passed; failed: routing, drc, lvs, electrical; not applicable: lock, frozen, antenna, levels, record

Each of the four failed on its pending row alone: ``nothing fails under the pending row
frl_decoder:routing: remove the row``, and the same for drc, lvs and electrical; every other
item of the four passed. signoff/pending was emptied (commit 189f359), and ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of 189f359, with the same build, gave::

  SIGNOFF PASS frl_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, record

The checkout had no lock folder beside it, so lock was not applicable there;
``signoff run signoff/frl_decoder.toml --only lock`` in the project's own checkout passed (2
of 2 items). record wrote runs/signoff.csv (15 figures). The figures::

  setup slack  func 13.9 / 119.7 / 158.4 ps at SS / TT / FF, shift 4,416.6 / 4,496.4 / 4,542.0 ps
  hold slack   func 16.2 / 8.9 / 4.2 ps, shift 16.2 / 8.9 / 4.2 ps
  power 30.5 mW on the workload at TT, IR drop 0.69% VDD, 0.76% VSS (5.3 mV)
  cell area 9,327.7 um2 in 61,528 placed cells, utilization 57.8%, wire 661,463 um
  routing 0 router violations; drc 0 judged markers (21,323 in 16 rules that stock blocks
  break too, 46 of 228 windows); lvs 7 of 7 items; electrical 13 of 13 items

Seconds of the checks in the second run: rtl 1,149, drc 804, mutants 802, routing 746, ir
692, gatesim 609; faults (11 of 11) 317 after them.

The own checks passed in both runs with the same figures (the crossing tables byte for byte
equal): clk_core insertion 302.6 ps at SS in func (limit 350), clk_div2 297.8, clk_div4 306.2,
pclk 294.0; spread clk_core 54.9, clk_div2 28.6, clk_div4 47.7, pclk 13.3 ps, 58.4 ps over all
four trees on scan_clk in shift; crossing skew 23.2 / 30.0 ps at SS; worst clock-pin slew at
TT 44.4 ps (``u_clock_reset/apb_rst_stage_2``, pclk); SLVT 21.4% (13,197 of 61,528); regions
31.6% to 55.5%; M7 reserve, chains (8, of 1,400 and 1,401 flops, 3 lockup latches), shift
simulation and the four-state reset check; the crossing report with 6,015 endpoints and no
negative slack at SS or FF; the timing models, 434 port figures at each corner, the largest
difference from the block 0.01 ps.

Release run
-----------

``make release`` on a clean checkout of c2c7d5f (runs/signoff.csv of the run above
committed), build/ a second copy of the same cache, wrote the views again and ran the
whole sign-off run with the release bars, then the own checks::

  SIGNOFF PASS frl_decoder: 30 passed; not applicable: lock, frozen, antenna, levels

Every fault was planted and caught, the five that need the clock tree or the routed block
among them (faults 16 of 16 items, 299 s), and record compared the figures with
runs/signoff.csv (17 of 17 items). The command refuses ``--record`` with ``--release`` and a
release compares its figures with the record, so runs/signoff.csv comes from the
``make signoff SIGNOFF_FLAGS=--record`` run above; the release run's figures equal it. The own
checks gave the same lines as in both sign-off runs. Seconds of the longest checks: rtl
1,260, ir 963, routing 913, mutants 910, drc 893.

.ci/run on a clean clone of c2c7d5f, beside the release run, printed ``ci: 40 passed, 0
failed`` in 29 min 18 s (e5e3462, beside the views run: 40 passed, 0 failed).
