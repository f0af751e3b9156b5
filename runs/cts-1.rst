cts-1 to cts-3: first clock trees
=================================

These runs built the clock tree on the placed databases of place-5 (cts-1) and place-6
(cts-2, cts-3) with the platform's tree builder, clock wires estimated on M5 and a
BUFx12/BUFx6f/BUFx4 buffer list in LVT, and read the port budgets again at the tree's mean
arrival (flow/cts_post.tcl). None reached a database; each was stopped in its repair.

cts-1: clock gates on the macro tree
------------------------------------

After the tree, setup repair stalled at -470.3 ps on the enables of the capture drain's
read gates, with 491 failing endpoints, and was stopped after 15 minutes:

.. code-block:: text

   390* | 10 | 89 | 49 | 0 | 16 | +0.0% | -470.328 | -810677.0 | -83644.3 | 491 | u_capture_drain/g_stream_read_gate\[0\].u_read_gate/u_icg/ENA

The tree builder sorts the clock-gate cells with the macros:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 37 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 989 sinks.

Every gate is therefore clocked ahead of the registers by its subtree's insertion, and
the enable, launched by a register at full insertion, loses that much of its period.
The read gates drive one macro each, so their own subtree is short and they come out
earliest.

cts-2: macro clock pins off the tree
------------------------------------

The closing notes' cure for macros on their own tree (take the macros' clock pins off
before the tree and join them after) was tried. The worst enable improved to -231.4 ps
(454 endpoints) and the repair stalled again. The gates stay on the macro tree, since
the builder sorts the gates, not the macros behind them.

cts-3: hold after cts-2
-----------------------

With hold repaired first, hold read -949.7 ps on ``u_packet_ram_0/u_macro/wdata_in[4]``.
The gate nets that had lost their macros had no sinks during the tree and were left
unbuffered, and the five packet-buffer macros then hung on one ICGx1 over 150 um of the
column. The macro pins stay on their nets in the flow (cts-4).

What follows
------------

A gate that drives a macro has almost no subtree of its own, so it can stand at the
registers' insertion; the builder's macro tree puts it hundreds of ps ahead instead. The
tree script must balance those gates with the register sinks (or place their buffers by
hand) before the tree can close. This is left open.
