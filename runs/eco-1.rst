eco-1: new nets timed before the ECO judges them, and an incremental route that failed
======================================================================================

route-3 left the ECO with setup at -13.1 ps and three pins over Liberty's 320 ps slew at SS,
although its edit pass had reported +6.4 ps and two pins. The edit passes timed every new
or rerouted net without parasitics (``[WARNING EST-0027] no estimated parasitics``), so they
could not see the slews that they made. We changed flow/eco.tcl so that every net without a
wire gets estimated parasitics while the rest keep the extraction, added a second repair round
on that view, and tried to route the ECO incrementally. The scripts ran from the repository
root on copies of the flow's databases in a scratch folder, for example:

.. code-block:: text

   ECO_PASS=setup ECO_ODB=.../base/6_final.odb ECO_OUT=.../5_3_eco_setup.odb \
     ECO_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
     openroad -exit -no_init -threads 8 flow/eco.tcl

Timing of new nets
------------------

OpenROAD's estimate of a single net (``est::estimate_parasitic_net``) follows a Steiner tree
over the placement whatever source is set, so the new nets are timed on placement estimates,
not on a global route. We found three traps on the way:

- The per-net estimate crashed (``Signal 11`` in ``computeAverageCutResistance``) until a
  whole ``estimate_parasitics -placement`` had run, and ``read_spef`` replaces every figure
  that such an estimate made. The pass now estimates the whole block, reads the extraction
  over it, and then estimates the nets without wires.
- After that mix, ``insert_buffer`` and ``repair_design`` stopped with ``[ERROR EST-0104]
  inconsistent parasitics state`` until the fillers were removed first and the source was set
  again after ``read_spef``.
- With the source set to global routing, ``insert_buffer`` crashed in the placer (``Signal 8``
  in ``pointOffMacro``) and ``repair_design`` stopped with ``[ERROR RSZ-0074] Failed to build
  tree from global routes``. The repairs therefore run with the placement source.

Edit passes on route-2's final database (the input of route-3), SS for the setup pass and FF
for the hold pass:

================================  ============  ============  ============  ============
figure                            setup before  setup after   hold before   hold after
================================  ============  ============  ============  ============
setup WNS / TNS (ps)              -56.3 / -426  +7.3 / 0      +183.2 / 0    +183.2 / 0
hold WNS / TNS (ps)               -73.0 / -299  +11.2 / 0     -2.7 / -9.9   +5.2 / 0
slew violations                   151           1             0             0
new instances                                   272                         18
nets without wires                              500                         533
time                                            4.2 min                     2.7 min
================================  ============  ============  ============  ============

The setup pass inserted 255 buffers for slew, resized 33 + 7 cells and added 12 hold
buffers. The hold pass, which now sees the setup pass's 500 nets on estimated wires,
started at -2.7 ps and added 18 hold buffers. In route-3, where those nets had no
parasitics, it started at -21.4 ps and added 98. The one pin left over the limit is
``output758/Y`` (324.9 ps), the buffer of an output port. A second round ran because of it
and changed nothing.

The setup pass on route-3's ECO database (a second ECO round) reported ``setup WNS -16.7 to
7.1 ps`` and ``slew violations 3 to 1``, with 29 new instances and 52 nets to route. It found
the five write clock pins buffered already (``already buffered by
u_packet_ram_0/eco_wclk_17589`` and so on) and added none. The pin left is
``u_clock_reset/core_rst_stage_1$_DFF_PN0_/SETN`` at 322.1 ps. The hold pass was not run on it.

Incremental detailed routing
----------------------------

The route pass was run on the hold pass's database with the changed nets' wires removed and
every other wire kept, on 8 threads:

=================================  ==================  ============================================
guides                             track assignment    first iteration
=================================  ==================  ============================================
on every net                       293,093 + 215,606   10% at 3 min 19 s, 14.7 GB; every net
                                   wires               routed again, as a full route (stopped)
on the 534 nets without wires      4,083 + 3,336       0 violations at 20% (8 min 01 s), then
                                   wires               ``Completing 30% with 1189037 violations``
                                                       at 10 min 15 s, 27.0 GB (stopped)
=================================  ==================  ============================================

Pin access of the whole block came first in both runs and took 9 min 31 s and 10 min 04 s. With guides
left only on the changed nets the router assigned only their wires, but its first iteration
still worked over the whole block and met more than a million violations at 30%. route-2
records the same end (about two million violations, then a segmentation fault) for the first
form of the stage. No run stopped with DRT-1231. The route pass therefore still removes every
signal wire and routes the block afresh from a new global route (1 h 50 min at 12 threads in
route-3), and the DRT-1231 retry was left out, since it depends on the incremental mode.

The route pass now fails when the router ends with violations or with a net that has no
wire, and prints the extracted timing of the routed block. That part was checked on route-3's
routed database (the routing commands taken out): ``ECO routed slow corner: setup WNS
-16.7 ps`` and the three slew pins that sign-off lists, ``u_trigger/_41761_/B`` at 326.69 ps
first. The whole route pass of this script has not run.

Flow changes
------------

- flow/config.mk sets ``SLEW_MARGIN`` and ``CAP_MARGIN`` to 10, which ORFS gives to
  repair_design after placement and after global routing. The tree stage here runs no
  repair_design, so it is not covered.
- flow/detail_place.tcl buffers ``scan_in[*]`` and ``scan_clk`` after the stitch and legalizes.
  Run on the placed database of the flow, it reported ``[INFO FLW-0722] 9 scan port buffers``,
  with each port driving one buffer, and 0 on a second run. The ECO no longer adds port
  buffers or the APB reset buffer.
- Not run: the flow from placement with these changes, ``make eco``, the ORFS finish of the
  eco variant and sign-off. The figures above come from the edit passes' own timer and not
  from sign-off.
