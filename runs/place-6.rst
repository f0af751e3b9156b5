place-6: port registers in the channel, east pins on the middle of the edge
============================================================================

The RTL change of the trigger's APB read (two registered stages) brought a resynthesis,
and the placement that followed (place-5) missed setup at SS by 106.6 ps on clk_core,
with no logic on the worst path:

.. code-block:: text

   -106.6 ps    0 levels  u_clock_reset/trig_phase[0]$_SDFF_PP0_/QN -> trig_phase[0]
    -70.1 ps    2 levels  cap_tready -> u_capture_drain/cap_tdata[28]$_DFFE_PP_/D

The trig_phase registers belong to clock_reset, which has no region, and stood beside
the clock root at the die centre, 55 um from their pins. The capture registers were
spread over the whole 183 um of the channel, because place_pins spread the east pins over
the whole edge, so cap_tready fanned out along the full height.

Two floorplan rules followed:

- a register that drives an east output joins the channel region (flow/regions.tcl);
- the capture and trigger pins gather on the middle 40% of the east edge (flow/pins.tcl).

=====================  =========  =========
worst setup at SS      place-5    place-6
=====================  =========  =========
trig_phase[0]          -106.6     +13.3
trig_phase[1]          +8.8       +2.1
cap_tready paths       -70.1      +14.4
clk_core WNS           -106.6     +2.1
clk_core TNS           -1,173.9   0
clk_div4 WNS           -1.3       +7.8
=====================  =========  =========

Every region holds 97% or more of its cells at 30 to 55% density, the CI checks and the
floorplan check pass. 53,616 cells, 53.6% utilization with taps, overflow 0.097, SLVT
18.5%. Hold at FF reads -11.3 ps before the tree.

The repair's own last line reads -21.2 ps, on ``u_packet_ram_0/u_macro/ren_in``, while a
fresh timer session on the saved database reads +62.5 ps on that pin with the flow SDC
(a path from the core reset synchronizer through nine buffers across the die). The
difference was not examined.
