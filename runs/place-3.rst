place-3: fenced placement and setup repair after it
===================================================

The units were fenced in their regions through both global placements, with timing-driven
and routability-driven placement off, and setup was repaired after detailed placement at
SS with ideal clocks. The run used flow/detail_place.tcl of commit 2032ca2 without its
dont-use line (marked 2032ca2* in the table).

Global placement converged in 2,251 iterations (111 s), and every unit stayed in its
region:

================  ==========  ==========  ========
region            cells um2   density     inside
================  ==========  ==========  ========
west              1,955       55.0%       99.1%
middle north      3,926       55.1%       99.9%
middle south      1,169       54.8%       100.0%
channel           554         30.9%       97.2%
================  ==========  ==========  ========

Setup repair took 98 s, from a WNS of -225.5 ps and 701 failing endpoints (most of them
in the APB read multiplexer, ``u_apb_regs/response_data``) to +0.5 ps:

.. code-block:: text

       0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -225.496 | -17114.9 | -29200.2 | 701 | u_apb_regs/response_data\[26\]$_SDFF_PP0_/D
    final |  8 | 362 | 10 | 0 | 23 | +0.0% |    0.511 | -15000.0 |      0.0 |   0 | u_capture_drain/cap_tdata\[26\]$_DFFE_PP_/D

The floorplan check then failed on the flops, which the repair had resized:

.. code-block:: text

   FAIL flop_types  10354 SDFHx1, 4 reset synchronizer flops, 3 others
        {u_apb_regs/reg_addr\[5\]$_SDFF_PP0_:SDFHx2_ASAP7_75t_SL} ...

The hook runs in the detailed-placement step, which does not apply the dont-use list
itself. flow/detail_place.tcl now sets it before the repair, so flops stay LVT SDFHx1
(place-4).

Setup at SS (func SDC, ideal clocks): clk_core +0.4 ps, clk_div2 +126.5, clk_div4 +12.3,
pclk +4,152; hold at FF -2.7 ps before any hold repair. 49,354 cells, 54.0% utilization,
SLVT 19.4%.
