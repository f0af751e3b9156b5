eco-2: an incremental ECO route with the router's patches kept
==============================================================

eco-1's incremental route (guides on the changed nets only, every other wire kept) met more
than a million violations in its first iteration. Its edit passes had extracted parasitics in
the session that then wrote their database, and the extraction drops the router's patches
from every wire in memory (runs/route-5.rst), so every kept wire of that database lacked
its patches. route-6's edit passes extract in a
session of their own, and its hold pass's database (5_3_eco_hold.odb of route-6) keeps the
patches on the 60,958 nets that the ECO did not change. This run repeats the incremental
route on that database, as a scratch script outside the flow, on 12 threads:

- the ECO's layers and global-route adjustments (flow/eco.tcl), then ``global_route`` (7 s;
  364 nets had no wire);
- ``clearGuides`` on every net that has a wire, leaving guides on 367 nets;
- ``detailed_route`` with every other wire kept.

Results
-------

==========================  ==============================  ==========================
step                        this run                        route-6's full route pass
==========================  ==============================  ==========================
pin access                  5 min 13 s (3,802 pins)         part of the 81.3 min
track assignment            9 s (3,261 + 207 wires)
iteration 0                 2,659 violations, 17 min 08 s   20,007, 16 min 24 s
iteration 1                 422 violations, 16 min 39 s     2,925, 23 min 31 s
iteration 2                 stopped at 20% with DRT-1231    2,147, then 63, 27, 27, 0
==========================  ==============================  ==========================

After iteration 1 the 422 violations were mostly metal spacing on M1 (118) and M2 (224).
In iteration 2 the router stopped::

  [ERROR DRT-1231] Pin u_capture_drain/g_capture\[4\].data\[18\]$_DFF_P_/SE does not have access point

So with the patches kept the incremental route converges (2,659 against eco-1's 1,189,037
violations at 30% of its first iteration), which bears out the cause above, but the first two
iterations still work over the whole block and took as long as the full route's, and the
third stops on a pin that the ECO did not touch. The next step is the one that ``signoff help
closing`` gives for DRT-1231: destroy the wires of the nets whose pins lost access and run the
detailed route again. That run, and the stage in flow/eco.tcl, were not done: the route pass
of the flow still routes the whole block again.
