place-9: capture registers moved to their selection gates (placement only)
=========================================================================

The QN nets of the ``u_capture_drain`` capture registers (``g_capture[i].data``, one SDFHx1 per
macro output bit) ran up to 101 um to their loads in route-10, and only the route stage's
35% slew margin buffered them. ``make capture-report`` (scripts/report_capture.tcl) lists the
drain flops' output nets by the distance from the driver to its farthest load, followed
through repair buffers.

On route-10's 3_3_place_gp and 3_place the ten farthest are all ``g_capture[3]`` (stream
macro 3), 99.2 to 101.0 um with a half-perimeter of 99.6 to 103.3 um. The far load is always
the functional one, an OA22 of the selection (``_2849_/B1`` for bit 61). The scan input of the
next flop stands a few um away, so the stitch does not cause it. The channel region spans
the whole core height and holds both ends, and timing repair did not move these flops
between 3_3 and 3_place. In 5_route the same ten nets carry 3 buffers each, and 321 of the
914 drain flop nets carry 562 buffers, against 97 on 17 nets at placement.

The cause is in the netlist and the placer's wire model. Synthesis pairs the nine capture
banks of each bit in OA22 gates without regard to the column (bit 61 pairs packet macro 1 at
y 120 um with stream macro 3 at y 20 um), so one input of each pair must cross the column.
A capture register has two two-pin nets, D from its macro pin and QN to its gate, and lies
anywhere between them at the same wire length. Its gated clock holds the 64 registers of a
bank together at the macro, so the x1 QN drives the long wire. The macro's read port is the
far stronger driver (227 ps at 500 fF, against 199 ps at 15 fF for SDFHx1's QN), and the D
side had 645 ps of setup slack at placement. Raising the weight of the QN nets did not
help, since global placement ignores the database's net weights (3_3 was placed again with
weight 8 on the 576 nets and came out unchanged).

flow/macro_registers.tcl, sourced at the end of flow/release_regions.tcl, moves each register
on a macro output to the centroid of its functional loads when global placement left it more
than 30 um from them, and the resizing and detailed placement that follow legalize it. One
trial at 10 um moved 354 registers, the flow's 30 um moves 227::

  [INFO FLW-0026] moved 227 of 576 registers on macro outputs to their loads

=====================================  ==========  ==========  ============
3_place                                route-10    10 um       30 um
=====================================  ==========  ==========  ============
farthest capture register load         101.0 um    27.2 um     40.7 um
drain QN pins over 208 ps slew at SS   43          1           1
placement repair, final WNS            -9.9 ps     -29.4 ps    -14.6 ps
placement repair, endpoint TNS         -2,542 ps   -19,938 ps  -7,474 ps
placement repair, endpoints short      618         1,647       1,271
=====================================  ==========  ==========  ============

The slew count is taken with placement parasitics, 208 ps being the limit less the route
stage's 35% margin. The ten farthest drain nets are now control flops (``stream_next[7]``
93 um, ``read_macro[4]`` 90 um, the ``beat_macro`` selects), which reach both ends of the
column and stood where they stand in route-10. The region density and chain checks pass.

Setup at placement came out worse in both trials. The worst paths are the core reset into
the trigger's pattern registers, which the change does not touch. Both trials took another
buffering of that reset tree during repair. route-10's placement repaired again on 4 threads
ended at exactly -9.9 ps, so the thread count does not explain it. The clock tree and route
were not run, and the capture clock nets now span up to 105 um (43 um before), which the
tree must buffer.
