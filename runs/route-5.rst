route-5: the rebuild to the final database, and its sign-off
===========================================================

route-4's make (a clean checkout of 67f0faa with an empty build folder) stopped in detailed
routing when it was stopped. route-5 is the same build carried to its end: ``make signoff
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

Views
-----

``make views`` on the final database wrote every view in 15 min (three model sessions of two
threads side by side, then the shift SDC)::

  NOTE views/model/slow: timing models with 114 constrained inputs, 104 clocked outputs, 2 clock ports
  PASS views: frl_decoder.gds frl_decoder.lef frl_decoder.v frl_decoder_supply.v frl_decoder.spef ...

views/ holds the abstract and the six models from this run (commit ae748a5), and sign-off's
rebuilt check held them equal to the ones built again by ``make signoff`` (7 of 7 items).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ae748a5, build/ a copy of the
cache above (every flow stage ``inputs unchanged``), ran the views again and the whole
sign-off run, both modes at SS, TT and FF::

  SIGNOFF FAIL frl_decoder (not signed off): 25 passed; failed: routing, drc, lvs; open: electrical; not applicable: lock, frozen, antenna, levels, record

The checkout had no lock folder beside it, so lock was not applicable; the CI run of the
same commit compared it. Passed: design, bench, coverage, mutants, gatesim (20 of 20
items), size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners,
parasitics, slack (39 of 39), clocks, sdc, constrained, exceptions, rebuilt, goals and faults
(11 of 11). The figures::

  setup slack  func 15.4 / 123.4 / 161.5 ps at SS / TT / FF, shift 4,416 / 4,496 / 4,542 ps
  hold slack   func 18.5 / 10.9 / 4.1 ps, shift 15.9 / 10.9 / 4.1 ps
  power 30.5 mW on the workload at TT, IR drop 0.76% (5.3 mV)
  cell area 9,327.4 um2 in 61,527 placed cells, utilization 57.7%, wire 661,523 um

What failed:

- electrical: the one slew pin of the ECO stage above, in both modes at every corner
  (338.1 / 336.2 / 337.1 ps at SS / TT / FF).
- routing: ``Min_Area`` on M2 to M6 (11,719 on M2) and ``Corner_Spacing`` on M2 to M7 (4,356
  on M3), with the check's note that no wire has a patch. The ECO's route pass calls
  ``extract_parasitics`` for its own timing report before ``write_db``, and the extraction
  drops the router's patches, so the database that the ECO stage wrote has none. The flow's
  own routed database, which ORFS writes before any extraction, kept them.
  We read the flow's own final database in a scratch session and wrote its DEF before and
  after ``extract_parasitics`` (the ECO's call, with the kit's rules): the DEF held 114,972
  ``RECT`` patches before and 15 after. The ECO stage's final DEF has 12, the flow's 114,969.
- drc: M2.S.6 (182), M3.S.6 (1,046), V1.M2.EN.2 (14,977) and V1.S.3 (7) in the 46 windows that
  the deck drew, and the 10 wire ends below. The drc check alone, run on the flow's own final
  GDS of this build (a scratch copy of the configuration pointing at it), passed with no judged
  marker (21,304 markers in 16 rules that stock blocks break too), so the markers came with
  the ECO stage's database, most likely with the missing patches.
- lvs (and drc's ``gds/wires``): 10 wire ends on M2 of the database are not in the GDS's
  routing. For example net6034 ends ``( 70680 * ) ( 70677 * 0 )`` in the DEF: OpenDB gives the
  segment that ends at 70680 its own extension, so its metal reaches 70671, while KLayout ends
  the path at 70677. The flop's own M2 pin covers the 6 nm there (the GDS flattened has the
  metal), but the GDS's routing and the database differ. A step that lists the database's
  wire shapes with OpenDB and adds to the GDS's top cell what it lacks of them found exactly
  these 10 pieces on this block; it is not in the flow of this build.

With those four failures as rows in signoff/pending (commit c57a71f), the whole sign-off run
of the same database, ``signoff run signoff/frl_decoder.toml`` in the same checkout, gave::

  SIGNOFF OPEN frl_decoder (not signed off): 26 passed; open: routing, drc, lvs, electrical; not applicable: lock, frozen, antenna, levels

record passed there (17 of 17 items) against runs/signoff.csv of the first run. .ci/run on a
clean clone of c57a71f printed ``ci: 40 passed, 0 failed``.

``signoff run signoff/frl_decoder.toml --release`` on the same database at commit 27c7fd9
planted every fault, the five that need the clock tree or the routed block among them, and
all were caught (faults 16 of 16 items). With the release bars nothing may be open, so the
four pending checks fail there::

  SIGNOFF FAIL frl_decoder (not signed off): 26 passed; failed: routing, drc, lvs, electrical; not applicable: lock, frozen, antenna, levels

The second command of ``make signoff``, the faults that run only with --release, stopped with
``SIGNOFF ERROR: a release runs every check: drop --only``: this version of the command
refuses --only with --release. The Makefile now leaves them to ``make release``. The own
checks passed on the final database: floorplan and cells (SLVT 21.4%), M7 reserve, chains
and the four-state shift simulation, the four-state reset check, the clock trees (clk_core
insertion 301.0 ps at SS in func, the worst clock-pin slew at TT 43.6 ps at
``u_clock_reset/apb_rst_stage_2``), the crossing report (6,015 endpoints, no negative slack
at SS or FF, skew at most 30.6 ps) and the timing models (434 port figures at each corner,
none over 5 ps).

Next build
----------

Three changes, each at a cause found here, and one rebuild from placement:

1. flow/eco.tcl writes its database before it extracts parasitics, in every pass.
2. The port buffers stand at their pins (runs/place-8.rst), which should take away the worst
   of the slew misses that the ECO had to mend (those at the end of port wires).
3. The ECO inserts a buffer part way along any wire whose far pin still misses the slew
   limit after repair_design (``u_clock_reset/wire1678/A`` here), and the GDS step above
   joins the flow after the ECO stage.

The GDS step as it was run (``openroad -python -exit -no_init -threads 1 gds_wires.py
6_final.odb wires.tsv``, 8 s, 589,180 wire shapes; then ``$PYTHON_EXE gds_stubs.py wires.tsv
6_1_merged.gds 6_final.gds``, 21 s, ``GDS M2: 222122 wire shapes, 10 pieces added`` and 0 on
M3 to M7). Compared with the flattened GDS instead of its top cell, nothing was missing:

.. code-block:: python

   # ROUTING SHAPES OF THE DATABASE
   # Every wire segment of every signal net, as OpenDB shapes it, one line a rectangle:
   # layer, then x and y of two corners in database units.
   import sys
   from openroad import Design, Tech
   import odb

   tech = Tech()
   design = Design(tech)
   design.readDb(sys.argv[1])
   block = design.getBlock()
   count = 0
   with open(sys.argv[2], "w") as table:
       table.write(f"units\t{block.getDbUnitsPerMicron()}\n")
       for net in block.getNets():
           if net.isSpecial() or net.getWire() is None:
               continue
           paths = odb.dbWirePathItr()
           paths.begin(net.getWire())
           path = odb.dbWirePath()
           shape = odb.dbWirePathShape()
           while paths.getNextPath(path):
               while paths.getNextShape(shape):
                   rect = shape.shape
                   if rect.isVia():
                       continue
                   table.write(f"{rect.getTechLayer().getName()}\t{rect.xMin()}\t{rect.yMin()}\t{rect.xMax()}\t{rect.yMax()}\n")
                   count += 1
   if count == 0:
       sys.exit("FAIL gds: no wire shapes in " + sys.argv[1])
   print(f"GDS {count} wire shapes of the database written")

.. code-block:: python

   # WIRE ENDS IN THE GDS
   # KLayout's DEF reader ends a path at its last point's extension, while OpenDB gives each
   # segment its own: a path that ends ( 70680 * ) ( 70677 * 0 ) is metal to 70671 in the
   # database and to 70677 in the GDS's routing. The cell's own pin metal covers the
   # difference where we looked, but the routing of the GDS then differs from the database's,
   # so each piece of a database wire that the top cell's shapes lack is added to them.
   import sys
   import klayout.db as db

   wires_file, merged_gds, final_gds = sys.argv[1:4]
   layers = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
             "M6": (60, 0), "M7": (70, 0)}

   layout = db.Layout()
   layout.read(merged_gds)
   top = layout.top_cell()
   wires = {}
   with open(wires_file) as table:
       units = float(table.readline().split("\t")[1])
       for line in table:
           name, *corners = line.split("\t")
           if name not in layers:
               sys.exit(f"FAIL gds: wire on unmapped layer {name}")
           box = db.DBox(*(int(value) / units for value in corners))
           wires.setdefault(name, db.Region()).insert(db.Box.from_dbox(box.transformed(db.DCplxTrans(1 / layout.dbu))))
   if not wires:
       sys.exit("FAIL gds: no wires read from " + wires_file)

   added = 0
   for name, region in sorted(wires.items()):
       index = layout.find_layer(*layers[name])
       if index is None:
           sys.exit(f"FAIL gds: no layer {layers[name]} in {merged_gds}")
       missing = region - db.Region(top.shapes(index))
       for polygon in missing.each():
           top.shapes(index).insert(polygon)
           added += 1
       print(f"GDS {name}: {region.count()} wire shapes, {missing.count()} pieces added")
   layout.write(final_gds)
   print(f"GDS {added} pieces of database wires added to {final_gds}")
