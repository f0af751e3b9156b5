eco-4: an incremental ECO route that keeps every other wire, and why it does not close
======================================================================================

The ECO stage routes every signal net again whenever its edit passes change a net (33.3 min
of route-8's route pass, flow/eco.tcl). eco-1 and eco-2 tried an incremental route with the
router's default strategy and failed (1.19 million violations; DRT-1231 in the third
iteration). This record follows that route further: what this OpenROAD's router does with a
routed block and a few changed nets, a way to make it route only those nets, and the rule
checks of the result. Every run used route-8's ECO databases (a clean make of bb3b015): the
hold pass's database, 5_3_eco_hold.odb, has 399 signal nets without wires (402 counting
three with one pin) that the edit passes changed, and 60,898 routed nets. All runs used 12
threads; the steps up to E8 were scratch scripts, the trial at the end is the committed
flow/eco_trial/ (``make eco-trial``).

What the router does with a routed block
----------------------------------------

======  ================================================  =============================================
run     set-up                                            result
======  ================================================  =============================================
E1      global route; guides cleared on every net that    first iteration (every net of a window torn
        has a wire; ``detailed_route -single_step_dr``,   up) 6.2 min, 3,392 violations, then
        first step with the default first iteration's     ``[ERROR DRT-0206] checkConnectivity error``:
        arguments                                         102 kept nets with ``pin not visited``
E2      E1 with each kept net's wire type set to FIXED    the same 3,392 violations and 102 broken nets
E3      kept nets marked special (guides cleared), then   only the 402 nets routed: 29 violations, 0
        ``detailed_route``                                after the second iteration, 2 min 40 s; then
                                                          ``Signal 11`` in
                                                          ``dbITerm::setAccessPoint`` (the writer's
                                                          ``updateDbAccessPoints``)
E4      ``pin_access`` first, in the same session, then   the router kept the design that it read at
        the kept nets special                             ``pin_access`` (61,300 regular nets, 2 special),
                                                          so E1 again; stopped
E5      ``pin_access`` in a session of its own, written   routed, 0 violations, 3.1 min; but the writer
        to the database; then kept nets special and       removed the wire of every special net: 60,898
        ``detailed_route -no_pin_access``                 nets without wires
E6      E5 with a copy of each kept wire made before      0 violations, 0 nets without wires, kept wire
        (``dbWire create`` and ``append``) and            data equal (7,028,143 bytes before and after);
        attached again after                              but see the check below
======  ================================================  =============================================

So the router tears up and re-routes every regular net that it meets in a routing window in
its first iterations, and cannot route again a net whose guides are gone (E1, E2). A special
net it leaves alone. Its own pin access with special nets stops its writer (E3), and the
design it reads at its first command stays for the session (E4), so pin access has to come
from a session of its own. Its writer deletes a special net's regular wire (E5), which a
copy restores (E6).

The router's check (``drt::check_drc``, which stops out of memory on the whole die here, so it
ran in 10 um windows) on the first 12 of the 159 windows that the new nets' guides touch:

==================================================  =======
database                                            markers
==================================================  =======
hold pass (new nets without wires)                  18
route-8's route pass (every net routed again)       21
E6                                                  381
==================================================  =======

E6's extra markers are shorts between new and kept nets: the router does not read a special
net's regular wire, so it routed blind to the kept wires.

Kept wires as fixed shapes
--------------------------

E7 copied each kept net's shapes, as OpenDB's path iterator gives them, onto a special wire of
the same net (551,223 wire segments and 692,356 vias, 7 s in Python; now
flow/eco_trial/keep.py), marked the kept nets special, routed, deleted the special wires and
restored the copies. The router then saw the kept wires: 598, 46, 32, 13, 13 and 8 violations
in its first six iterations (5.5 min), and the last 8 stayed to iteration 63 (30.6 min): shorts
on M2 where a kept net's wire crosses a new cell's pin and cannot move. A second round (E8)
removed the wires of the 15 nets that the report names, on both sides, and routed those and
the 3 nets of one pin again: 75, 14, 6 and 0 violations in 1.3 min.

The same two rounds inside the ECO stage (route-8's flow database, the edit passes of
flow/eco.tcl unchanged, then pin access, two rounds with ``-droute_end_iter 8``, and the
route pass's fill) took 9.1 min for the rounds (7.3 min the first) against 33.3 min for
route-8's full route, and the route pass reported setup WNS +11.9 ps and hold WNS +17.6 ps at
SS on the extraction. ``signoff run --only drc,routing`` on that block's GDS and database:

.. code-block:: text

   FAIL  routing      4 of 13 items passed, 384 s
           fail rules/Corner_Spacing/M2: 15 ...
           fail rules/Corner_Spacing/M3: 35 ...
           fail rules/Corner_Spacing/M4: 2 ...
           fail rules/Lef58EolKeepOut/M4: 9 ...   (and 5 more rules on M4 and M5)
   FAIL  drc          3 of 6 items passed, 192 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' ...
           note: the deck ran on 46 of the die's 228 windows; --seed draws others

The router checks the shapes that it routes against the fixed ones, but the rules that belong
to a fixed shape's own edges and corners (corner spacing, end-of-line) it does not apply, so
these pass its count of 0 and fail both checks of sign-off. route-8's full route passed them.

Checking each round, and routing the named nets again
-----------------------------------------------------

flow/eco_trial/check_round.tcl reads a round's database with every net regular and runs the
router's check in 30 um windows (1 um wider on each side) over the box of the pins of every
net routed so far, and keeps the markers that lie inside their window and name a routed net.
Calibration on the same 414 nets:

==================================================  =====================  ======================
database                                            markers in 27 windows  on the routed nets
==================================================  =====================  ======================
route-8's route pass (every net routed again)       695                    5, each on one net alone
second incremental round                            774                    79: 75 between two nets,
                                                                           4 on one net alone
==================================================  =====================  ======================

Markers on one net alone also appear on a route that passed sign-off, so the check counts only
markers between two nets; the next round removes the wires of both nets and routes them
again. The driver (flow/eco_trial/incremental.tcl) ran up to six rounds:

=====  ===========  ====================  ======================  ==========
round  nets routed  router's violations   check: markers between  time so far
                                          two nets
=====  ===========  ====================  ======================  ==========
1      399          8                     (not checked)           7.3 min
2      15           0                     75                      12.0 min
3      106          0                     22                      18.8 min
4      38           0                     20                      24.4 min
5      29           0                     11                      29.4 min
6      19           0                     12                      33.9 min
=====  ===========  ====================  ======================  ==========

It does not converge: each round's nets make new corners against the fixed wires next to them,
and after 34 min, more than the full route, 12 markers remain, so the driver fails
(``FLW-0955``). The flow is unchanged: the ECO's route pass routes every net again, as in
route-8. The scripts are committed under flow/eco_trial/ with ``make eco-trial``, outside the
flow. That target was run once on a build holding route-8's ECO databases; its result is
below.

Committed trial
---------------

``make eco-trial FLOW_CORES=12`` on a checkout of the committed scripts, with build/ holding
route-8's ECO hold-pass database (byte-equal to route-8's), 03:07 UTC end:

.. code-block:: text

   ECO trial access: 2.0 min
   ECO incremental round 1: 399 nets routed, 8 violations, 0 nets without wires, 7.1 min
   ECO incremental round 2: check of 27 windows, 75 markers on the routed nets, 11.5 min
   ECO incremental round 3: check of 27 windows, 22 markers on the routed nets, 18.9 min
   ECO incremental round 4: check of 27 windows, 20 markers on the routed nets, 24.8 min
   ECO incremental round 5: check of 27 windows, 11 markers on the routed nets, 30.1 min
   ECO incremental round 6: check of 27 windows, 12 markers on the routed nets, 35.4 min
   Error: incremental.tcl, 85 FLW-0955
   make: *** [flow/flow.mk:162: eco-trial] Error 1

The counts equal the scratch run's; the driver fails, as it should on a route that is not
clean.

What is left
------------

- The router offers no incremental mode on this block: it re-routes every regular net in
  its first iterations, and applies no edge rule of a fixed shape. An incremental ECO route
  would need a router that checks fixed shapes' corners and line ends, or a rule check that
  drives repair on every net (check-driven rounds stall at about 12 markers here).
- The cheaper way to spare the route is an ECO with no net to change: the slew misses at SS
  on the capture-queue QN nets and the hold endpoints at FF just under the 5 ps margin
  (runs/eco-3.rst), fixed in the placement and the route stage's repair.
