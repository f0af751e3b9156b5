eco-5: the router's own incremental route, started again after DRT-1231
=========================================================================

When the ECO's edit passes add or resize cells, its route pass routes every signal net
again. eco-2 tried the router's own incremental route (guides on the changed nets only,
every other wire kept as a regular net) and stopped in its third iteration with DRT-1231 on
a pin that the ECO had not touched. The tool's closing notes give the way round: remove the
wires of the nets whose pins lost their access too, and route again. This record runs that
loop on route-10's block.

Set-up
------

route-10's ECO edits nothing but one swap, so the trial made an edit of its own: the ECO's
hold pass (flow/eco.tcl, a scratch copy outside the repository) on route-10's setup-pass
database, with its repair at FF forced to a 10 ps margin. It added 15 hold buffers and left
30 nets without wires, a small ECO (route-8's had 399 nets). flow/eco_trial/retry.tcl then
routed that database in rounds of sessions of their own (flow/eco_trial/retry_round.tcl):
global route, guides cleared on every net that keeps a wire, detailed route, and after a
DRT-1231 a new round from the same database with the wires of the named pins' nets removed
as well. A second run (``RETRY_ACCESS=1``) first computed pin access for every pin in a
session with every net regular (flow/eco_trial/access.tcl, 6.3 min) and routed with
``-no_pin_access``. The first run used 8 threads, the second 4, side by side with route-10's
sign-off run.

Results
-------

- Round 1, the router's own pin access: 353 violations after iteration 0 (12.0 min), 336
  after iteration 1 (9.4 min), then DRT-1231 at ``u_framer/map[49]`` D, 26.2 min in all.
- Round 2: DRT-1231 at ``u_framer/map[51]`` D in iteration 2, 24.4 min.
- Round 3: 360 violations, then 336 after each of eight more iterations (2.2 to 10.0 min
  each), then DRT-1231 at ``u_trigger/g_pattern[8].mask[87]`` SE, 41.1 min.
- Round 1 with pin access computed first: 357 and 336 violations (18.5 and 17.2 min on 4
  threads), then DRT-1231 at the same pin as the first run's round 1, 38.0 min.

Both runs were stopped there. The 336 violations that stay from the second iteration on are
metal spacing on M1 (117) and M2 (219), and 328 of them name a clock net (for example
``clknet_0_u_video_packer/hold_clk``), and 290 lie against a supply rail. Those
clock wires are kept, with their guides cleared, so the router cannot route them again, and
the flow's own detailed route of the same block ended with 0 violations. A round also took
as long as the flow's route does: its first two iterations cover the whole die (about 10
min each on 8 threads), against 31.7 min for the flow's whole detailed route of route-10 on
12 threads.

What it shows
-------------

- The loop of the closing notes does not close here. Each round stops on one more pin of a
  net that no edit touched, in the third to ninth iteration, and a pin access computed for
  every pin first does not prevent it.
- Even without DRT-1231, this router does not reach 0 violations with kept clock wires, and
  each round costs as much as a full route. So the ECO's route pass keeps its full route for
  ECOs that add or resize cells, and the flow avoids such ECOs by repairing slew and hold
  on the global route (runs/route-10.rst).
- Not tried: keeping the guides of the clock nets, or of every net within a routing window
  of the new cells, so that the router may route them again.

``make eco-retry`` (``RETRY_ACCESS=1`` for the second run) repeats the loop on the build's
hold-pass database; on a build whose ECO changed no net it has nothing to route.
