place-2: unit regions through the timing-driven placement
==========================================================

After place-1 let the middle band's units drift out of their halves, this run kept the
unit regions (fences for their members) through the placement with pins as well, with
routability-driven placement off and timing-driven placement on. It diverged after
3,420 iterations and 8 minutes:

.. code-block:: text

   3420 |   0.7539 |  1.320446e+06 |   +0.38% |  7.12e+32 |
   [INFO GPL-1013] Total timing-driven delta area: 442.96 (+5.55%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The overflow stayed at 0.75 while the density penalty grew without bound. The placer
counts 840 um2 of fixed cells into every region, so the middle-south region reads
(1,218 + 840) / 2,136 um2 = 96% before any resizing, and the 5.6% that timing-driven
placement adds makes it infeasible. The HPWL at the same overflow (0.194) was
689,220,952 against 368,680,509 in place-1.

Fix: timing-driven global placement is turned off inside the regions
(GPL_TIMING_DRIVEN = 0) and setup is repaired after detailed placement instead
(flow/detail_place.tcl). The fenced placement then converged in 111 s (place-3).
