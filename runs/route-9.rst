route-9: the flow SDC times scan_en from the mean clock arrival
===============================================================

runs/eco-3.rst traced the worst hold misses that the ECO repairs at FF (-13.6 ps at four SE
pins of ``u_lane_deskew``) to the flow SDC: ``test_mode`` and ``scan_en`` had an input delay
of 0 against the clock port, so hold asked about 180 ps on every path from ``scan_en``, which
the flow built as a series chain of 13 hold buffers at the port. The change counts both ports
from the mean clock arrival at the registers, as ``scan_in`` and every port budget already
are (``set_input_delay {*}[at_mean_arrival clk_core] 0`` in flow/frl_decoder.sdc). It is
commit c0d9554 on the branch scan-en-budget, not on main, because this run is not signed off.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of c0d9554 with an empty build
folder, on 12 threads, from 19:15 to 21:59 UTC, beside route-8's sign-off, a CI run and a
release run for part of the time. It ended::

  SIGNOFF FAIL frl_decoder (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

rebuilt failed only because views/ holds route-8's views (``views/frl_decoder_slow.lib 717
entries differ``); every other check passed, and the own checks passed. This build's views
are committed on the branch (773ceed) for a second sign-off run.

==========================================  ==================  ==================
figure                                      route-8 (bb3b015)   route-9 (c0d9554)
==========================================  ==================  ==================
hold at FF before the ECO (flow final)      -13.6 ps            -0.1 ps
endpoints under the ECO's 5 ps hold margin  129                 68
hold buffers at FF, tree stage              2,459               2,443
slew misses at SS before the ECO            42                  51
setup at SS before the ECO                  +3.6 ps             -0.6 ps
nets routed again by the ECO                61,297              61,238
ECO route pass                              33.3 min            38.8 min
setup slack, func SS / TT / FF (sign-off)   15.8 / 167.3 / 231.1  17.0 / 165.1 / 235.3
hold slack, func SS / TT / FF (sign-off)    16.8 / 8.1 / 2.8    22.0 / 12.7 / 1.2
clock-pin slew at TT (pclk)                 56.0 ps             59.3 ps (limit 60)
clk_core insertion at SS                    309.4 ps            298.6 ps
standard cells                              61,510              61,451
==========================================  ==================  ==================

The SE misses are gone, but the ECO still adds 76 hold buffers for the endpoints under its
5 ps margin and 107 slew buffers at SS, so its route pass still routes every net again. The
worst hold at FF in sign-off fell to 1.2 ps and the pclk clock-pin slew at TT rose to 59.3 ps,
0.7 ps under its limit, so this build is not plainly better than route-8.

Second sign-off run
-------------------

With this build's views committed on the branch (773ceed), ``make signoff`` on a checkout of
that commit with the same build (every flow stage ``inputs unchanged``) gave::

  SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels

with rebuilt 7 of 7, faults 11 of 11 and record 17 of 17 (its figures within the tolerances of
route-8's runs/signoff.csv), and the own checks passed. The branch is therefore signed off
from a build of c0d9554 and a second sign-off run on 773ceed, not from one unbroken make, and
it has not been merged.
