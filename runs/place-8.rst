place-8: port buffers at their pins (placement only, not in the flow)
=====================================================================

The abstract check and the ECO of route-5 both pointed at the port wires: the timing model's
inputs were off by up to 26 ps on nets of 10 to 38 fF, and the worst slew of the routed block
was at a port buffer at the end of 186 um of wire. We measured, on route-5's final database
of the flow, the distance from each port buffer (``inputN`` and ``outputN`` of buffer_ports on
a port net with one other pin) to its pin:

==================================  =========  ==============
database                            buffers    over 50 um
==================================  =========  ==============
route-5, 6_final of the flow        198        172 (at most 241.6 um, ``apb_prdata[13]``)
place-8, 3_place                    221        0 (at most 17.2 um, ``cap_tdata[35]``)
==================================  =========  ==============

The cause: a buffer on a two-pin chain has the same wire length anywhere between its pin and
its logic, so the placer leaves it wherever its logic pulls. ``output740`` (``apb_prdata[13]``,
pin on the north edge at x 69.8 um) stood at (12.6, 1.1) um, in the south-west corner;
``input663`` (``cap_tready``, east edge at y 55.7 um) at (86.5, 177.4) um. The port's wire then
lies outside the buffer, where the top's driver or the output buffer drives it. This is
likely part of the miss at ``cap_tready`` in route-3 (not measured there): its 150 um of wire
are timed inside the input's budget.

The fix moves each port buffer to its pin, 1 um inside the core, at the start of the resizing
step (ORFS's PRE_RESIZE_TCL, ahead of repair_design, which then buffers the wire inside the
block), and the detailed placer legalizes it there. The script, as it was run:

.. code-block:: tcl

   # PORT BUFFERS AT THEIR PINS
   # buffer_ports adds a buffer between each port and its logic, but a buffer on a two-pin
   # chain has the same wire length anywhere between its pin and its logic, so the placer
   # left most of them far inside the core (172 of 198 more than 50 um from their pin in
   # route-5, up to 242 um). The port's wire then lies outside the buffer: an input's driver
   # at the top sees it, and an output's buffer drives it. Each buffer is moved to its pin,
   # 1 um inside the core, ahead of repair_design, which then buffers the wire inside the block,
   # and the detailed placer legalizes it there.
   set block [ord::get_db_block]
   set units [$block getDbUnitsPerMicron]
   set core [$block getCoreArea]
   set moved 0
   foreach bterm [$block getBTerms] {
     if {[$bterm getSigType] in {POWER GROUND}} continue
     set net [$bterm getNet]
     if {$net eq "NULL"} continue
     set iterms [$net getITerms]
     if {[llength $iterms] != 1} continue
     set inst [[lindex $iterms 0] getInst]
     if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
     set box [$bterm getBBox]
     set x [expr {min([$core xMax] - $units, max([$core xMin] + $units, ([$box xMin] + [$box xMax]) / 2))}]
     set y [expr {min([$core yMax] - $units, max([$core yMin] + $units, ([$box yMin] + [$box yMax]) / 2))}]
     $inst setLocation $x $y
     $inst setPlacementStatus PLACED
     incr moved
   }
   utl::info FLW 730 "$moved port buffers moved to their pins"

It ran on a scratch build on 3 threads from route-5's floorplan (flow/place.mk with
``export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl``, and the script among
PLACE_INPUTS of flow/flow.mk)::

  [INFO FLW-0730] 221 port buffers moved to their pins
  [INFO RSZ-0034] Found 357 slew violations.          (route-4's placement: 441)
  [INFO RSZ-0038] Inserted 1002 buffers in 357 nets.  (1154 in 441)
  final | ... | -9.916 | -15009.9 | -2542.1 | 618 | u_trigger/g_pattern\[7\].mask\[185\]...

The placement repair ended at -9.9 ps with 618 endpoints short, where route-4's (12 threads)
ended at -20.5 ps with 1,453; the thread counts differ, so the comparison is indicative only.

The change is not in the flow of this commit: it moves placement, so every later stage would
have to be built and signed off again, which takes more than the 4 h 13 min of route-5. It is
the first change for the next build of the block.
