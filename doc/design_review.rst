=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. A second reading of the plan and the requirements gave five more cases (S1 to S5). Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their ``+test`` argument (doc/verification.rst).

First review
============

====  ==========================================================  ========  ==============================================================  =========================================================
#     failing case                                                severity  fix                                                             test or run
====  ==========================================================  ========  ==============================================================  =========================================================
R1    A packet written at clk_div4 edge E is read by the drain    serious   Both pointers defined at the macro pins, with at least one      Assertions on the macro pins of both buffers; bench run
      before the macro samples ``wen_in`` at E+4, so the old                clk_core cycle between a write and a read of one address,       ``buffers`` fills each buffer from empty and refills it
      slot content is shipped; a freed slot can be written while            either way round.                                               from full.
      its last read is still in the macro.
R2    300 ps and 350 ps insertion targets give 100 ps of skew     serious   One insertion target (320 ps) for every tree, pclk's included,  Own skew script at both corners in both modes, and the
      at the crossing flops and in the scan_clk domain.                     a matched delay on the clk_core branch, 65 ps skew budget.      crossing report: at most 28.2 ps at the crossing flops on
                                                                                                                                            the clock-tree database (runs/route-1.rst), 31.3 ps routed
                                                                                                                                            (runs/route-2.rst), 40.7 ps at the tree stage of the SLVT
                                                                                                                                            tree (runs/route-4.rst).
R3    A video word completed at t is overwritten at t+1 before    serious   clk_core holding register with a toggle flag; the clk_div2      Assertion in ``video_packer``; bench run ``buffers``
      the next clk_div2 edge takes it.                                      word register takes each held word exactly once.                with gaps of 0 to 3 cycles between video groups.
R4    With 16 characters of lane skew, a count from the first     serious   The latency counts from the packet's last-arriving character.   Bench runs ``latency`` (random skew, last character on
      lane's character exceeds 24 cycles.                                   A packet that ends on lane 1 completes on the front half of     lane 1 and on lane 3) and ``lane1_latency`` (lanes 2 and
                                                                            its last group, without lanes 2 and 3.                          3 of the last group 0 to 13 cycles late); the island
                                                                                                                                            assertion in ``packet_writer``.
R5    A toggle handshake is left out of step by a reset of one    serious   Four-phase level handshake, idle equal to reset, a core         Bench runs ``reset_core``, ``reset_apb`` and
      side: an access is lost, repeated or hangs.                           reset flag that ends accesses with PSLVERR, holding             ``apb_core_reset`` (a core reset swept cycle by cycle
                                                                            registers that load only when idle.                             over reads of ``ID`` and of an unmapped address).
R6    Shift mode leaves about 220 ports without delays and the    serious   Shift SDC gives every data port 2 ns; functional paths          ``signoff run --early`` in both modes in CI; a whole
      pclk-to-clk_core hold paths unrepaired.                               between the pclk and clk_core trees are cut for hold in shift   sign-off run in shift mode on the routed block
                                                                            mode only; the flow repairs with ``test_mode`` and              (runs/route-2.rst): setup passes; hold misses from the scan
                                                                            ``scan_en`` free.                                               inputs, which the flow did not time (now it does).
R7    ``trig_phase`` taken from the phase counter repeats after   serious   ``trig_phase`` bits from toggle registers on the divided        Bench run ``divider_phase`` on the RTL, and on the
      every release by construction, so a wrong gate decode                 clocks, registered on clk_core; an assertion holds the gate     synthesized and stitched placed netlists (gatesim); the
      passes.                                                               enables to the counter.                                         fault tests/faults/divider_decode.patch moves the
                                                                                                                                            clk_div4 decode and must fail the bench.
R8    The middle band is given 88% local density.                 serious   Regions sized from the first synthesis to at most 60%;          CI floorplan check reports and bounds each region's
                                                                            the outline grows if ``TRIG_PATTERNS`` exceeds 8.               density.
R9    An APB access in the first pclk cycle after ``presetn``     minor     ``apb_pready`` and ``apb_pslverr`` reset to 0; the bridge       Bench runs ``reset_apb`` and ``reset_core`` (an access
      is missed or hangs.                                                   starts on ``apb_psel`` whenever idle.                           in the first cycle after each reset).
R10   A core reset with a packet half presented on the capture    minor     ``rst_core_n`` is the capture interface's reset; the item in    Bench run ``reset_core`` with ``cap_tready`` low.
      port leaves an unreset consumer appending beats.                      flight is dropped and the first beat after release starts a
                                                                            new item.
R11   A 496-bit pattern rewritten under traffic is matched half   minor     Per-pattern enable; value and mask written only while it is     Bench run ``trigger``.
      old, half new.                                                        0; the sequencer restarts on every enable change.
R12   The east outputs cannot cross the packet column on M5,      minor     Crossing on M6 and a strap-free strip east of the column.       CI floorplan check of pin sides and layers; the routed
      which is vertical.                                                                                                                    run route-2: 0 router violations, no opens.
====  ==========================================================  ========  ==============================================================  =========================================================

Second reading
==============

====  ==========================================================  ========  ==============================================================  =========================================================
#     failing case                                                severity  fix                                                             test or run
====  ==========================================================  ========  ==============================================================  =========================================================
S1    The start character occurs in payload data. Realigning on   serious   Offsets frozen while locked; while hunting, an alignment is     Bench run ``framing`` with start characters in payload
      each one breaks locked traffic; aligning once on a false              rejected unless the start group repeats 34 groups later, and    while hunting and while locked.
      one blocks lock for good.                                             the search resumes from the next character.
S2    It is undefined whether an island run continues across a    minor     A run ends after payload group 31 and at any other group        Bench run ``framing`` with packets and padding at payload
      super-block boundary or a gap group, so packets are                   type; start and map groups end it; an incomplete packet of      group 31 and gap groups inside a packet.
      misaligned or lost.                                                   more than two characters is dropped and counted.
S3    A core reset shorter than a pclk period is never seen by    serious   The core reset flag stays set until the bridge answers that     Bench run ``reset_core`` with a one- and two-cycle core
      the bridge, and the idle core repeats the pending write               it saw it with ``req`` low; the core accepts no request         reset during a pattern-enable write.
      after the reset with PSLVERR 0.                                       before then.
S4    A packet with an uncorrectable error can be turned into a   minor     A pattern never matches a packet with an uncorrectable header   Bench run ``trigger`` with errors in masked and unmasked
      false match.                                                          or an uncorrectable subpacket that its mask selects.            subpackets.
S5    The width of ``trig_out`` is undefined, so adjacent         minor     ``trig_out`` is one clk_core cycle high per event, rising one   Bench run ``trigger`` with matches in adjacent clk_div4
      triggers merge or count four times.                                   cycle after a change of ``trig_phase[1]``.                      cycles.
====  ==========================================================  ========  ==============================================================  =========================================================

Spare cells
===========

The spare-cell plan of release 1.1 was read against the flow and the checks that collect flops.

====  ==========================================================  ========  ==============================================================  =========================================================
#     failing case                                                severity  fix                                                             test or run
====  ==========================================================  ========  ==============================================================  =========================================================
E1    Spares made before the stitch reach the scan stitcher,      serious   Spares are made at the end of the detailed-placement hook,      Fault ``spare_before_stitch``: one group planted before
      which traces a tied clock to no root or wires a scan mux              after the stitch and the scan port buffers. The stitcher skips  the stitch, and the stitch stops (FLW-0723).
      to a spare's tie net.                                                 ``spare_*`` and stops if any spare exists, and every script
                                                                            that collects flops skips them by name.
E2    Tied spare clocks read as unclocked register pins and fail  serious   The flow check accepts exactly the tied ``spare_g*`` clock      Fault ``flow_cut_clock``: one functional flop with its
      the flow check on a clean copy.                                       pins, in the map's count of flops and latches.                  clock cut fails the flow check, beside the 50 tied spare
                                                                                                                                            clocks, which pass.
E3    A spare check against a map taken from the final database   serious   flow/spares.tcl writes the reference map when it makes the      Faults ``spares_moved`` and ``spares_removed`` on the
      always passes.                                                        groups. The check compares the tree, routed and hand-off        tree database, and ``make spare-check`` in the own
                                                                            databases with it, and the total with groups times the mix.     checks.
E4    A used spare flop with its scan input tied, or stitched     minor     A used flop joins a 1,400-flop chain next to a flop of its      Release 1.2: ``spare_g28_dff_0`` sits in chain 4 between
      into a 1,401-flop chain, breaks full scan or the chain                tree, or through a spare latch (every fourth group). The ECO    ``last_stage[1]`` and ``last_stage[0]`` (1,401 flops); the
      check. A crossing between trees needs a lockup latch.                 rewrites the chain file and reruns the shift simulation.        chain file is written from the eco1 database and the chain
                                                                                                                                            check and shift simulation pass on it. Fault
                                                                                                                                            ``eco1_flop_off_chain`` fails the chain check.
E5    A metal-only check against a rebuild of 1.1 passes a base   serious   Release 1.1 commits a placement digest of its hand-off          Fault ``digest_moved_filler``: the digest compare fails
      that differs from the released one.                                   database (instances, taps and fill, and a hash of the GDS base  on a base with one filler moved by a site.
                                                                            layers), named in the release table.
====  ==========================================================  ========  ==============================================================  =========================================================

Release 1.2 ECO
===============

The plan of the Audio Metadata match as a metal-only ECO was worked through against the spare map, the flow and the checks.

====  ==========================================================  ========  ==============================================================  =========================================================
#     failing case                                                severity  fix                                                             test or run
====  ==========================================================  ========  ==============================================================  =========================================================
M1    Scripts that skip ``spare_*`` by name skip the used flop,   serious   Every flop collector skips only unused spares, the map less     The chain check, clock report and crossing report on eco1
      so its crossings, clock stub and chain membership go                  the ECO's table (eco/eco1/used_spares.tsv, read through         name ``spare_g28_dff_0`` (runs/eco1.rst); fault
      unchecked and 1.2 hands off 1.1's crossing report.                    ``SPARE_USED``); the own checks rerun on eco1, whose views      ``eco1_flop_off_chain``.
                                                                            and crossing report are handed off.
M2    The ECO's connections eat the 0.6 ps of setup at SS.        serious   Before the spares are chosen, eco/eco1/slack_table.tcl reports  The slack table before and after the ECO in
                                                                            the SS setup and FF hold slack of every endpoint fed by a       runs/eco1.rst; sign-off slack of eco1 at SS, TT and FF.
                                                                            touched net with the estimated added delay; a net joins only
                                                                            with 10 ps to spare, and each new term enters an early input.
M3    The router moves untouched nets and clock trunks.           serious   The touched nets are routed in a scratch session from the DEF   Frozen figures of the eco1 sign-off (``nets_rerouted``,
                                                                            with every other net held as special wiring, and the wiring     M5 to M7 unchanged) and the clock report against
                                                                            is copied back (eco/eco1/route.py, eco/eco1/splice.py), on M2   route-13's.
                                                                            to M4 alone.
====  ==========================================================  ========  ==============================================================  =========================================================
