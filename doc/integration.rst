Integration notes
=================

These notes are for the owner of the analyzer's top level, who places two copies of
``frl_decoder``, one per monitored port. Ports and registers are in doc/interface.rst.

Hand-off views
--------------

``make views`` builds them from the final database under build/views/:

=========================  ==============================================================
view                       content
=========================  ==============================================================
frl_decoder.gds            the layout, cells and macros as instances
frl_decoder.lef            abstract with pins and obstructions by layer; the three M7 bands
                           are left open
frl_decoder.v              the final netlist, scan chains included
frl_decoder.spef           parasitics extracted from the routed layout
frl_decoder_slow.lib       timing model at SS, 0.63 V, 100 C
frl_decoder_fast.lib       timing model at FF
frl_decoder_func.sdc       constraints of the functional mode
frl_decoder_shift.sdc      constraints of scan shift
=========================  ==============================================================

Each timing model is written in a session of its own corner, since a session that holds
both gives the fast model the slow clock-to-output and hides hold at the top. The clock
ports have an ideal driver in the model, so the top's own clock driver counts once. Models
that rest on the macros' typical-only Liberty are estimates at both corners.

Outline and pins
----------------

The block is 115.834 um east-west by 185.49 um north-south. Characters and ``clk_core``
enter on the west edge (``clk_core`` at mid-height on M4), the capture stream and the
trigger leave on the middle 40% of the east edge, APB is on the north edge and the test
ports are on the south edge. The supply pins are the M7 straps between the host bands.

The three vertical M7 bands, a third of the M7 tracks over the block, hold no wire, strap
or pin of the block. The top routes its host-interface buses there, and it should not run
other wires on M6 over the east strip between the packet-buffer column and the east edge,
where the capture and trigger nets drop to their pins.

Clocks and resets
-----------------

- ``clk_core`` is the root of the block's clk_core, clk_div2 and clk_div4 trees. Insertion
  at the registers is about 320 ps at SS, which the top's tree must allow for at the
  crossing into the block.
- ``pclk`` is asynchronous to ``clk_core``. The block synchronizes every crossing itself.
- ``rst_core_n`` is also the reset of the capture interface: the consumer of ``cap_*``
  must be reset with it, because the item in flight is dropped.
- ``trig_out`` is timed on clk_core with a 520 ps output budget. ``trig_phase`` gives the
  phase of the divided clocks for cross-trigger logic elsewhere.

Test
----

``test_mode`` selects ``scan_clk`` at every clock root and opens every clock gate, so all
registers shift on ``scan_clk`` with the dividers bypassed. Eight chains run from
``scan_in[k]`` to ``scan_out[k]``, each of 1,400 or 1,401 flops, and each inverts an
odd or even number of times as the chain description gives (build/flow/scan_chains.tsv).
``scan_out`` is 0 while ``test_mode`` is 0.
