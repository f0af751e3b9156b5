eco1: release 1.2, the Audio Metadata match as a metal-only ECO
===============================================================

Release 1.2 adds ``SEQ_CTRL[4]`` METADATA (doc/interface.rst) to release 1.1 in metal alone.
eco/eco1/eco1.patch carries the RTL, bench test ``metadata`` and model change, applied by
``make eco1-src`` to a copy under build/eco1/src and synthesized by ``make eco1-synth``. The
ECO works on release 1.1's hand-off database, rebuilt by the unchanged flow: ``make eco1``
first compares it with release/frl_decoder-1.1.placement.tsv.gz and stops on any difference.

Base
----

route-15 is release 1.1's base rebuilt from an empty build folder on 12 threads (``make
eco-gds`` of e3ab8f1). The first make was stopped by the kernel for lack of memory in detailed
routing, while scratch routes of the ECO ran beside it; the same command, started again,
went on from the route stage. The digest compare then gave::

    PASS digest: 136930 instances and the base hash of release/frl_decoder-1.1.placement.tsv.gz equal in 6_final.odb and 6_final.gds

Connections
-----------

Eight spares of groups 28, 23 and 13 are used (eco/eco1/used_spares.tsv, written by
eco/eco1/edit.tcl from eco/eco1/connections.tsv). No cell is added, moved, removed or resized.

- Register: ``spare_g28_dff_0`` on the clk_div4 leaf of ``last_stage[0]``
  (``clknet_leaf_13_clk_div4_registers_clock``), in chain 4 between ``last_stage[1]`` and
  ``last_stage[0]``, with its SE on the nearest leaf of the scan_en tree (``net1736``, 5.8 um).
  It holds METADATA, so its QN is METADATA inverted.
- Next state: an INV gives the SEQ_CTRL write from its inverted decode ``_18311_``, a second
  INV METADATA from QN, an AOI22 the written or held value inverted (write data bit 4 from
  ``_18289_``), and a NOR2 with the core reset (``net1849``) the D input.
- Read-back: control_word[4]'s AO32 takes on A2 a NAND2 of reg_addr[2] and QN, and on A3 an
  AO22 of its old A3 term and reg_addr[2] with reg_addr[4] clear (``_14824_``). Both enter
  the AO32's A term, which arrives earlier than its B term (688 and 784 ps against 935 ps at
  SS); the B term holds route-13's worst path into control_word[4].
- Match: an AO22 clears the type decode of 0x04 to 0x06 and 0x0D (``_20432_``) when METADATA
  is set and HB0 bit 3 is set, on the earlier-arriving input of the OR that blocks the match.

The functions were evaluated on the edited database against the RTL's, over every value of
their inputs (a development script, not kept): 0 mismatches for the next state, the
control_word[4] input and the match block. Sign-off's equivalence check proves them against
the patched RTL's synthesis.

Nets chosen
-----------

The first choice tapped nets routed up to M5 to M7 (``_00006_``, ``_04624_``, ``_18278_``,
``_20418_``), and routing them again removed their upper vias, so the frozen check failed on
layers M5, M6 and M7. The nets were then chosen among those routed on M2 to M4 alone, and the
read-back's reg_addr[4] among the branches of its buffer tree: the first pick, ``_09542_``,
feeds the 0.6 ps endpoint ``pattern_word[0][31]``, and ``_14824_`` feeds endpoints with
77 ps.

Slack table
-----------

``make eco1-slack`` (eco/eco1/slack_table.tcl, eco/eco1/slack_report.py): worst slack of
the endpoints fed by each touched net, before the ECO on the base and after it on eco1, with
the load that the ECO adds and the delay that it adds at the net's loads (5% OCV as
sign-off). Functional mode only: in scan shift the clk_div4 registers stand behind the
divider's clock gate with its test enable held at 1, which OpenSTA does not pass, so the
table has no shift figures. Shift timing rests on the sign-off run and the shift simulation.
Run on route-13's build with the connections of 8dc1523:

===========================================  =========  =======================  ======================  ========  ========  ======  ===========
net                                          endpoints  setup SS before / after  hold FF before / after  added fF  added ps  before  worst after
===========================================  =========  =======================  ======================  ========  ========  ======  ===========
``clknet_leaf_13_clk_div4_registers_clock``  25         389.7 / 120.1            18.7 / 19.4             2.11      0.0       pass    19.4
``net1736``                                  0          - / -                    - / -                   0.00      0.0       pass    -
``u_trigger/_00184_``                        7          90.3 / 90.2              22.5 / 23.3             2.72      0.0       pass    23.3
``u_trigger/_18311_``                        3          177.4 / 179.9            75.7 / 83.2             5.72      26.1      pass    83.2
``u_trigger/_18289_``                        2          135.4 / 138.5            107.4 / 83.2            3.12      31.3      pass    83.2
``u_trigger/net1849``                        26         116.5 / 110.7            38.2 / 38.2             2.33      1.0       pass    38.2
``u_trigger/_18234_``                        3          88.4 / 88.3              63.3 / 62.8             8.45      16.3      pass    62.8
``u_trigger/_18183_``                        9          88.4 / 88.3              62.8 / 63.4             0.00      0.0       pass    63.4
``u_trigger/_18210_``                        1          120.1 / 120.1            62.8 / 62.8             3.89      34.9      pass    62.8
``u_trigger/_14824_``                        11         77.1 / 77.0              67.2 / 62.8             2.80      0.6       pass    62.8
``u_trigger/_20432_``                        8          133.3 / 133.1            38.7 / 42.9             3.88      12.8      pass    42.9
``u_trigger/_20417_``                        8          133.3 / 133.1            38.7 / 42.9             1.91      15.3      pass    42.9
===========================================  =========  =======================  ======================  ========  ========  ======  ===========

Route
-----

The touched nets (15 that gain or lose a pin, the three tie nets among them, and 8 new ones)
are routed in a scratch session read from the DEF, with every other net, clock nets first,
made special and held as special wiring (eco/eco1/route.py), on M2 to M4. The router does not
check corner spacing against held shapes: the first trial met its own route with 0
violations, and sign-off's routing and DRC checks then found 10 corner-spacing markers on M2
and M3 between new and held wires. The router's own check (``drt::check_drc``) on the
spliced database finds them, so eco/eco1/route_rounds.sh routes again with an obstruction at
each such marker, up to three rounds. A spacing rule of twice the kit's spacing on the
touched nets instead left 449 violations after many iterations and was dropped. An
obstruction on a pin's access (OA211 pin B next to held pin C) could not be routed, so that
term was moved to the OR's input.

With the final connections, round 1 left 8 corner-spacing markers and round 2 none::

    ECO1 CHECK 8 violations at new wires, kept as obstructions for the next route
    ECO1 CHECK PASS: no violation within 2 um of the 23 routed nets
    ECO1 ROUNDS: clean after round 2

Each scratch route took about 3.5 min on 12 threads (8.8 GB), each check 1.7 min. The wiring
is copied into the edited database by odb (eco/eco1/splice.py), compared shape by shape with
the route, and written as the fill stage of flow variant eco1, which the flow finishes and
streams.

Sign-off of eco1
----------------

``signoff run signoff/frl_decoder_eco1.toml`` on route-13's build with the eco1 database of
8dc1523 (the same ECO as route-15's) gave 29 passed, with equiv, rtl, gatesim, bench (16 of
16, ``metadata`` among them), crossings, frozen (7 of 7), routing, drc, lvs, slack, clocks
and electrical passing, and failed only on rebuilt (views/eco1/ not yet committed), record
(no row yet) and the goal nets_rerouted (23 against the 21 then configured, now 23):

    setup_slack_ns=0.00065 hold_slack_ns=0.002374

against route-13's 0.0006 and 0.0025. ``make own-checks-eco1`` on that database passed every
check: the chain check lists ``spare_g28_dff_0`` on chain 4 after 345 flops, the chain file
written from the database has chain 4 at 1,401 flops, the shift simulation passes, the clock
report has 5,526 clk_div4 sinks against route-13's 5,525 (METADATA at 286.4 ps, clk_div4
spread 53.4 ps as before), the crossing report 11,222 clk_core to clk_div4 paths against
11,220, and the spare check holds the 8 used spares to the ECO's table and the other 562 to
the map.

Not done
--------

- The record run and the release run of both configurations on the final commit were not
  made, so frl_decoder_eco1 has no row in runs/signoff.csv and stands in signoff/pending.
- The faults ``eco1_flop_off_chain`` and ``eco1_spare_moved`` were seen to fail their checks
  on copies of the eco1 database (``FAIL coverage``, ``FAIL spares/location``, ``FAIL digest:
  1 moved``), but not yet through a release run. ``metadata_unpatched_rtl`` was caught in the
  trial sign-off run.
