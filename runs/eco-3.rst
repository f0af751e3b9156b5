eco-3: repair by threshold-voltage swaps alone, so that the ECO keeps the flow's routing
=====================================================================================

The ECO stage routes the whole block again whenever its edit passes change a net
(flow/eco.tcl), and the incremental route of eco-2 stopped with DRT-1231. A route is not
needed at all where the edit passes can repair by swaps between the three
threshold-voltage flavours of a cell, which share one layout and its pins. This run tried
that on route-8's flow database (the flow's 6_final of a clean make of bb3b015), with a
scratch variant of flow/eco.tcl that was not committed:

- setup pass (SS): after repair_timing's swap move, the driver of every pin within 5% of
  Liberty's 320 ps slew limit goes to SLVT; the pass then writes each output pin's setup
  slack and slew at SS for the hold pass;
- hold pass (FF): the cells on the data path of each endpoint under 5 ps of hold slack,
  back to the launching register, go one flavour slower (SLVT to LVT, LVT to RVT), at most
  four a path and once each, where SS gave the cell's output at least 50 ps of setup slack
  and at most 160 ps of slew;
- buffers and sizes only where misses remained, as before.

Result
------

Setup pass (SS, on the flow's extraction)::

  ECO before   slow corner: setup WNS      3.6 ps, TNS        0.0 ps; hold WNS      2.5 ps, TNS        0.0 ps
  ECO before max slew violations: 42, max capacitance violations: 0
  ECO slew swaps: 30 cells to SLVT
  [INFO RSZ-0034] Found 37 slew violations.
  [INFO RSZ-0038] Inserted 53 buffers in 37 nets.

The swaps took 15 scan flops (SDFHx1, LVT), 14 inverters (INVx1, RVT) and one BUFx16f to
SLVT, and 37 nets still missed the limit: the worst pins are the B1 inputs of
``u_capture_drain`` gates driven by the QN outputs of ``g_capture[3].data[*]`` flops (398.8 ps
at ``u_capture_drain/_2960_/B1``), whose nets also carry the scan chain to the next flop's SI.
An x1 flop's drive does not carry those wires, and ASAP7 has no stronger scan flop, so SLVT
alone cannot mend them; the cause lies in the placement of those flops against their loads,
which this run did not change.

Hold pass (FF)::

  ECO before   fast corner: setup WNS    225.7 ps, TNS        0.0 ps; hold WNS    -13.6 ps, TNS      -66.3 ps
  ECO hold swaps, round 1: 2 cells, hold WNS -13.6 ps, TNS -66.3 ps
  ECO hold swaps, round 2: 0 cells, hold WNS -13.6 ps, TNS -66.3 ps
  [ERROR EST-0104] inconsistent parasitics state

The four worst endpoints (-13.6 to -12.7 ps) are SE pins of ``u_lane_deskew`` flops, reached
from ``scan_en`` through a series chain of 13 hold buffers (BUFx2, RVT) and ``input734``:
every cell on the path was RVT already, so no swap was left. The next misses (-1.8 ps) are
D pins of ``u_apb_regs`` snapshot flops. After the swaps, repair_timing -hold stopped with
EST-0104 in this variant, so the pass did not finish.

What it showed
--------------

Swaps alone do not spare this build a new route: 37 slew misses need buffers, and the hold
misses lie on paths whose cells are all of the slowest flavour. The scan_en misses have a
cause in the constraints: the flow SDC gave ``test_mode`` and ``scan_en`` an input delay of
0 against the clock port, while every other port budget, ``scan_in`` included, counts from
the mean clock arrival at the registers. Hold at FF then asked about 180 ps on every path
from ``scan_en``, which the flow built as the chain of hold buffers at the port. The flow
SDC now counts them from the mean arrival too (c0d9554); on this run's database, with that
SDC, the worst hold slack at FF is -1.8 ps (the ``u_apb_regs`` D pins) and no SE pin misses
(scratch timing session, not part of the flow). A clean make of that commit is route-9 (runs/route-9.rst).

The variant of flow/eco.tcl is not in the flow, since it did not finish and would not have
spared the route here.
