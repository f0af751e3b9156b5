============
Verification
============

The block is verified at its ports by one self-checking testbench, ``frl_decoder_tb`` (tb/frl_decoder_tb.sv). It was written from the specification (doc/specification.rst) and the interface notes (doc/interface.rst), not from the RTL. Expected results come from a reference model (tb/frl_model_pkg.sv), which is itself checked against known-answer cases from an independent generator (model/gen_cases.tcl). The bench instantiates ``frl_decoder`` once as ``dut`` with its default parameters, drives only its inputs and reads only its outputs. Verilator builds it with ``--binary --timing``. Runs are selected by ``+test=NAME``, and ``+test`` also takes a comma-separated list, run in that order in one simulation. The sign-off command allows twelve runs, so ``reset_core`` and ``divider_phase`` share one (``+test=reset_core,divider_phase``), as do ``latency`` and ``lane1_latency`` (``+test=latency,lane1_latency``, each clearing its own figures) and ``skew_false_lock`` and ``skew_lock_loss`` (``+test=skew_false_lock,skew_lock_loss``). Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Bench
=====

=======================  =================================================================================================
part                     function
=======================  =================================================================================================
clocks                   clk_core from ``+period_ns`` (0.9412 ns), pclk and scan_clk at 10 ns. ``test_mode``, ``scan_en``
                         and ``scan_in`` are held at 0 and ``scan_out`` is checked to be 0.
lanes                    One character queue per lane. Valid is given on 63 of every 100 cycles, spread evenly with a
                         phase per lane, on every cycle, or per group with 0 to 3 idle cycles between groups. Skew is made
                         by junk characters ahead of a lane's first group. Idle lanes carry random data or hold the last.
                         In ``lane1_latency`` lanes 2 and 3 follow lanes 0 and 1 at most one character ahead, and hold
                         back the characters of chosen groups for k cycles after lane 1 has sent its own.
stream                   Super-blocks are built from a map: island runs of whole packets with padding, cut packets, video,
                         gap and reserved runs. Each super-block is given to the model when it is queued.
capture consumer         ``cap_tready`` is high, low, random at a set percentage, or high one cycle in N. The AXI4-Stream
                         rules are checked on every beat (a waiting beat stays, TID is constant inside an item, TLAST on
                         beat 1 of a video word and beat 4 of a packet). The consumer is reset with ``rst_core_n``.
trigger and phase        ``trig_out`` is one cycle wide and rises one cycle after a change of ``trig_phase[1]``.
                         ``trig_phase[0]`` changes every 2 cycles and ``trig_phase[1]`` every 4, only with bit 0, and both
                         are 0 during a core reset. After every core release the first change of each bit must come after
                         the same number of cycles as after the first release, bit 1 two cycles after bit 0.
APB master               One process drives the bus. An access can start at once, to meet the first pclk edge after a
                         reset, and can be abandoned by an APB reset. An access that gets no PREADY in 40 cycles fails.
watchdog                 Each run fails if it has not finished within its simulated-time limit.
=======================  =================================================================================================

Each run is a sequence of streams. A stream starts after a core reset and is compared with the model when it ends: every captured video word and packet in order per TID, every trigger pulse in order, and the counters through ``SNAPSHOT``. Configuration is written to the block and to the model at the same time, while no packet is in flight, so that the model applies it at the same packet boundary as the block.

``TIME`` is not visible at the ports, so the bench places its zero by ``trig_phase``. ``TIME`` and the phase counter are both 0 in the first clk_core cycle after the internal reset releases, the clk_div2 gate passes the second edge after that, and ``trig_phase[0]`` registers the toggle one edge later. The first change of ``trig_phase[0]`` after a release is therefore seen three cycles after the cycle in which ``TIME`` was 0.

Model
-----

The package tb/frl_model_pkg.sv holds:

- BCH(32,24) and BCH(64,56) encoding and decoding with g(x) = x^8 + x^7 + x^6 + 1 and the bit order of the specification (bit 0 the highest power), by long division, and the packet interleave.
- The receiver, which takes deskewed groups and follows the specification: hunting, two checks and lock, dropped super-blocks and lock loss, the map, video packing into 128-bit words, island runs with padding and cut packets, correction and flags, the packet-buffer words, the counters, the audio filter, the patterns with their rules for uncorrectable codes, and the sequencer.
- The capture checker, which compares captured items with the receiver per TID, checks each timestamp against ``TIME`` two cycles after the packet's own last-arriving character (three when that character is in the group before the packet's last group), and measures the trigger latency from that character. Every latency is counted as the specification's Latency section counts it: a character's arrival is the cycle in which it is at ``frl_data`` and a pulse the cycle in which ``trig_out`` is high, so the bound of 26 fails a pulse 27 cycles after the character. A packet's own characters exclude the padding and the next packet's characters in its last group.
- The super-block builder, the packet sources and a record of every character given to each lane and the cycle in which it was sent.

The receiver works on deskewed groups, which is exact while the lanes stay aligned. Where a run moves one lane against the others (a slip, or a start character on one lane while hunting), the bench rebuilds the groups from the lane record as the deskew aligns them, and the relock point is the one that the deskew rules of the specification give.

Known-answer cases
------------------

model/gen_cases.tcl computes syndromes as the sum of x^j mod g(x) over the set bits, a different method from the model's long division. It checks that the 64 single-error syndromes are distinct and of odd weight, and writes three files into tests/cases:

=============  =======  ===================================================================
file           records  content
=============  =======  ===================================================================
bch32.hex      536      BCH(32,24): 8 clean words, a single error at each of the 32 bits,
                        a double error at each of the 496 pairs
bch64.hex      2088     BCH(64,56): 8 clean words, 64 single errors, 2016 double errors
packets.hex    48       interleaved packets, 32 of code words and 16 of random bits
=============  =======  ===================================================================

Each record holds the clean code, the error pattern, the received code, the expected data and the flags. The files are generated and must not be edited; ``tclsh model/gen_cases.tcl`` writes them again. The ``errors`` run checks the model against every record before it sends the cases through the block.

Runs
====

The R and S numbers are the findings of the design review (doc/design_review.rst).

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - run
     - checks
     - review
   * - ``workload``
     - 12,000 cycles of mixed gap, video and island traffic at 63% valid on every lane, lanes skewed by 0,
       4, 9 and 13 characters and out of phase, ``cap_tready`` high on 94% of cycles. Every video word,
       packet and trigger against the model, timestamps, counters. Prints ``FIGURE line_gbps`` (characters
       sent in the window less ``LANE_OVERFLOW``, times 16 bits, per ns) and ``FIGURE lost_items`` (items
       written with capture enabled but not captured).
     - R1, R3, R4
   * - ``errors``
     - Every generated case through the block: the 536 header cases and 2088 subpacket cases in 536
       packets, and the 48 interleaved packets. Corrected data, flags and timestamps per packet;
       ``CORRECTED``, ``UNCORRECTABLE``, ``PACKETS``; a trigger on every audio packet whose header is
       correctable.
     -
   * - ``framing``
     - Lock on the third super-block with lane skew 0/3/8/16 and 16/9/2/0; ``STATUS.LOCKED``; a super-block
       with one start character missing is dropped and lock kept; two missing start groups lose lock and
       delivery resumes two super-blocks later; reserved groups counted; island runs ending at payload
       group 31 exactly, with padding and with a cut packet; gap and reserved groups inside a packet
       (``ISLAND_TRUNC``); runs not continued into the next super-block. Start characters and whole start
       groups in video, gap, reserved and island data while locked. While hunting: a whole start group in
       data, or two of them 34 groups apart (the second check rejects them), costs one super-block; a start
       character on one lane 5 characters ahead of the first start group costs one super-block, 30
       characters ahead it is passed over and costs none. A lane slip of one character either way inside an
       island packet: the rest of that super-block as the lanes deliver it, lock lost at the second missing
       start group and delivery resumed at the super-block the rules give.
     - S1, S2
   * - ``buffers``
     - Stream buffer filled from empty with ``cap_tready`` low, refilled from full under one-in-five and
       random ``cap_tready``, video groups with 0 to 3 idle cycles between them; packet buffer the same
       way, with a stretch of ``PACKET_EN`` clear. Captured items are an ordered subsequence of the model's
       with none duplicated or corrupted, the drops equal ``VIDEO_DROP`` and ``PACKET_DROP``, and at least
       256 words and 64 packets are kept before the first drop. With both buffers full the drain alternates
       between them.
     - R1, R3
   * - ``latency``
     - Four streams with lane skew 3/16/0/9, 0/5/11/16 and two random, about 80 matching audio packets
       each. ``trig_out`` rises at most 26 cycles after the packet's last-arriving character, with that
       character on lane 1 and on lane 3; every timestamp is ``TIME`` two cycles after that character,
       or three when it is in the group before the packet's last group.
       Reports how many packets had their last group complete after their own last character.
     - R4
   * - ``trigger``
     - Patterns and masks over header and subpacket bytes with matching packets, a wrong masked bit,
       non-audio types, single errors and double errors in the header, in a selected and in an unselected
       subpacket; sequencer of 1, 4, 2 and 3 stages with ``SEQ_STATE``; a disabled pattern rewritten under
       old, new and half-old half-new audio packets (no trigger before the enable, then only the new
       value); writes to an enabled pattern refused with PSLVERR; all 256 packet types against a zero mask;
       matching packets in adjacent clk_div4 cycles give pulses exactly 4 cycles apart.
     - R11, S4, S5
   * - ``apb``
     - Reset value of every register, read-back of every writable register and its unused bits (word 7 of a
       pattern keeps bits 23:0), byte addresses, PSLVERR with read 0 and no effect for read-only registers,
       unmapped addresses and pattern indices of ``TRIG_PATTERNS`` and above. Every value and mask word of
       every pattern is written and then read back twice: with random data in ascending order, and with
       its complement in descending order, so that every bit is seen at 0 and at 1 and a write that also
       reaches another word shows in one of the orders. A write to a value and a mask word of every enabled
       pattern ends with PSLVERR and leaves both unchanged. Each failed read comes right after a read of
       nonzero data (``ID``): at an unmapped address or pattern index, during a core reset, and after it
       until the bridge has seen the release. Counters against the model
       after ``TAKE``, kept without ``TAKE``, ``TAKE`` with ``CLEAR``, ``CLEAR`` alone, and ``TAKE`` with
       ``CLEAR`` under traffic (no event lost or counted twice). ``LANE_OVERFLOW`` with one lane silent
       while hunting: lanes 0 to 2 wait on start characters until their FIFOs are full, each drops one
       character and then hunts on (3); lane 3 then resumes, and five clean super-blocks lock and are
       captured as the model gives them.
     -
   * - ``reset_core``
     - ``rst_core_n`` in mid-traffic with beat 3 of a packet waiting on a low ``cap_tready``:
       ``cap_tvalid`` low from the first edge, nothing from before the reset afterwards, the first beat
       after it beat 0 of a new item. APB accesses during the reset end with PSLVERR, read 0 and have no
       effect. Characters from the first cycle and an APB write at the first pclk edge after release. The
       reset asserted at 47 points of a write: PSLVERR whenever it asserts 40 ns or more before the access
       would complete, and the value never present after it. A reset of one or two clk_core cycles at 24
       points of a ``TRIG_ENABLE`` write: the enable is 0 after every one.
     - R5, R9, R10, S3
   * - ``reset_apb``
     - ``presetn`` in mid-traffic with capture and triggers undisturbed; ``presetn`` between request and
       answer after an odd and an even number of accesses, with no repeated or spurious access (sequencer
       stage and counters kept) and the cut write done once or not at all; a write and a read in the first
       pclk cycle after ``presetn`` served normally, at most two cycles later than the fastest of eight
       equal accesses without the reset.
     - R5, R9
   * - ``divider_phase``
     - 40 core resets of random length (a pulse inside one clk_core cycle up to 30 cycles) released at
       random points of the clk_core and pclk periods: the first change of each ``trig_phase`` bit comes
       the same number of cycles after every release, and bit 1 changes only with bit 0. Runs after
       ``reset_core`` in the same simulation.
     - R7
   * - ``metadata``
     - ``SEQ_CTRL`` reads 0 after reset and 0x13 after a write of all ones, METADATA and LAST are written
       apart, an APB reset keeps METADATA and a core reset clears it. Nine patterns with HB0 fixed to
       0x0D, left free or fixed to an audio type, each given Audio Metadata packets that are clean, have a
       wrong masked bit, a corrected header, an uncorrectable header that still reads 0x0D, or a double
       error in a selected or an unselected subpacket, together with audio and other types: with METADATA
       at its reset value, set and clear. All 256 types against a zero mask with METADATA set trigger on
       the eight audio types and 0x0D alone. A two-stage sequence on Audio Metadata packets is returned to
       stage 0 by every write of ``SEQ_CTRL``, holds while METADATA is clear and triggers once. METADATA
       written eight times under traffic: each Audio Metadata packet matches as the value written before
       it, or, when its match window overlaps an access, as the old or the new value.
     -
   * - ``apb_core_reset``
     - A core reset of 12 clk_core cycles asserted in each cycle 0 to 63 after the setup phase of a read
       of ``ID`` and of the unmapped address 0xFFC, with pclk at 10 ns and ``presetn`` high. A read of
       ``ID`` that ends without PSLVERR returns 0x46524C44, and it must end with PSLVERR while the reset
       asserts 40 ns or more before the fastest undisturbed read would complete. A read of 0xFFC always
       ends with PSLVERR. A failed read returns 0. After each reset, ``ID`` is read until the bridge
       has seen the release.
     - R5, S3
   * - ``lane1_latency``
     - Lanes 0 and 1 valid on 63% of cycles, lanes 2 and 3 at most one character ahead of them. Each
       super-block has five runs of five island groups, each one audio packet at offset 0 that ends on
       lane 1 of the fifth group, whose lanes 2 and 3 carry the padding. In 28 super-blocks the third
       packet's padding is held back for k = 0 to 13 cycles after its last character, twice over.
       Pattern 0 has a zero mask, so every packet triggers. Every packet is captured as the model
       gives it, ``trig_out`` rises at most 26 cycles after the packet's own last character, and the
       timestamp is ``TIME`` two cycles after it, or three as above. Reports the worst latency and
       timestamp offset for each k.
     - R4
   * - ``skew_false_lock``
     - One lane leads the others by 16 characters, each lane in turn, with every lane valid on the same
       evenly spaced cycles at 50, 59, 63, 69, 75 and 100%. After a core reset the first super-block's
       start character is damaged on the leading lane alone. Every captured item must come from one
       sent group on all four lanes. Up to 75% the block must lock on the third whole start group after
       the damage, ``STATUS.LOCKED`` read 1 one super-block later and at the end, and items, timestamps
       and counters equal the model's; at 100%, where lock is not promised, only the items are held.
     - S1
   * - ``skew_lock_loss``
     - The same lanes and rates from 50 to 75%: locked on four clean super-blocks, then two super-blocks
       without a start group, the first with all four start characters wrong and the second with only the
       leading lane's, then ten clean super-blocks. The same checks, the lock counted from the damage.
     - S1

The trigger and phase checks of the bench table run in every run, so a clk_div4 gate that opens on the wrong count fails all of them. The deliberate fault tests/faults/divider_decode.patch moves the clk_div4 decode from phase count 3 to 2. With it applied and the RTL assertions switched off (``--no-assert``), every run fails at cycle 44, the first clk_div4 edge after reset, with ``trig_phase[1]`` changing in a cycle in which ``trig_phase[0]`` does not. Without it every run passes.

The divider-phase result of requirement 9 comes from the run ``divider_phase``. It passes on
the RTL in every bench run of the sign-off command, and on the synthesized and final netlists
in its gatesim, from three random starts and from all ones. Each of these runs covers 41 core
releases, the first reset and 40 more of 0 to 30 clk_core edges released at random points of
the clk_core and pclk periods. In every one, ``trig_phase[0]`` first changed 5 cycles and
``trig_phase[1]`` 7 cycles after the release. The last whole sign-off run with gatesim was
route-19's (the recorded run on commit 11fba18), whose gatesim passed 24 of 24 items. In it
``divider_phase``, which shares a run with ``reset_core``, passed on the synthesized and on
the final netlist from seed1, seed2, seed3 and all ones, 8 of 8 netlist runs, each with the
5 and 7 cycles above at all 41 releases (route-16, route-13, route-10, route-8, route-6,
route-5 and route-3 gave the same 8 of 8).

Two assertions in the RTL hold the latency limits in every RTL bench run. They do not survive synthesis, so gatesim does not repeat them.

- At every packet-buffer write, ``packet_writer`` compares ``TIME`` with the timestamp being written. The timestamp is ``TIME`` two cycles after the packet's own last-arriving character, so that gives the latency from that character to the write edge. Where the character is in the group before the packet's last group the timestamp comes a cycle later and the assertion counts one cycle short, so its bound is 23, which holds the limit of 24 in both cases.
- At every ``trig_out`` pulse, ``trigger`` compares ``TIME`` with ``TIME`` at the clk_div4 edge that registered the packet of the event. Each start time moves through the match and sequencer stages with its packet's outcome. The depth must be at most 16.

On release 1.1's RTL, over its ten runs (an instrumented copy, not kept), the island latency was 16 to 19 cycles from the last group's arrival at every one of about 4,460 writes, and the trigger depth was 10 at every one of 892 pulses. The present RTL was not instrumented: both assertions pass in all twelve runs. In the specification's count the bench measures ``trig_out`` 22 to 26 cycles after the packet's own last-arriving character, in ``latency`` (339 packets; 25 at most with that character on lane 1, 26 on lane 3) and in ``lane1_latency`` (140 packets), which is the table's 16 to 20 cycles to the write plus 6.

Three deliberate faults hold these checks, each run by the sign-off faults with ``fails = "bench"``. The run counts below are from the bench of commit cec3652 on release 1.3's RTL (twelve runs, before ``latency`` and ``lane1_latency`` shared one), each fault applied by hand in a scratch copy:

- tests/faults/packet_write_delay.patch takes the packet writer's inputs through two more clk_div4 registers, so every write comes 8 cycles late. Eleven of the twelve runs fail on the island assertion in ``packet_writer``, at 25 to 27 cycles against 23; ``apb_core_reset`` passes. With the assertions switched off (``+verilator+noassert``) all twelve runs pass with it, since the write is not visible at the ports, so only the assertion sees it.
- tests/faults/handoff_delay.patch takes the island hand-off toggles into ``bch_correct`` through one more clk_core register. ``trig_out`` then comes 23 to 27 cycles after the packet's own last character, and nine runs fail on the bound of 26, ``lane1_latency`` with ``trigger 38 (packet 38) came 27 cycles after its last character, bound 26``. Timestamps and both assertions are unaffected, so only the bench's trigger latency check sees it. With the pulse counted a cycle early, as the bench did before, every run passed with this fault and the worst pulse read 26.
- tests/faults/divider_decode.patch, above.

On release 1.1's RTL and bench, two more clk_div4 registers behind the event toggle made the trigger assertion fail at 18 cycles in the seven runs that trigger, and the bench saw that fault without the assertions too, as triggers 30 to 33 cycles after the last character against that bench's bound of 28, so it is not kept as a fault. It was not run on the present bench.

What the ports do not show
==========================

- The packet-buffer write edge is not visible. At the ports, the 24-cycle bound from the last character to the write and the 16-cycle bound from the corrected packet to ``trig_out`` are checked only together, as the 26-cycle bound from the last character to ``trig_out`` for matching audio packets. The two RTL assertions check them one by one, but on RTL only.
- The island assertion counts from the timestamp, and the bench holds every timestamp to the packet's own last-arriving character at the ports, so the two together bound the write from that character. The assertion's bound of 23 is a cycle tighter than the limit for a packet whose last character is in its last group.
- The pointer gaps at the macro pins (R1) are held by assertions in the RTL. The bench sees that no item is lost, repeated or corrupted, and that at least 256 words and 64 packets are kept. Items already taken into the drain add to that: the first drop came after 258 words and after 66 packets.
- The zero of ``TIME`` is taken from ``trig_phase``, as above. A fault that moved ``TIME`` and the phase counter together would not be seen in the timestamps.
- The timestamp rule holds while the FIFOs hold no backlog. The runs leave no such backlog, so every timestamp is checked by that rule, and a run that left one would fail there.
- The rule that a counter event at the snapshot edge goes into the new count is checked only as no event lost or counted twice across a ``TAKE`` with ``CLEAR`` under traffic, not at the edge itself.
- A core reset clears every register that an overlapping APB access could write, so "effect at most once" cannot be seen. Only "never after the reset" is checked.
- ``apb_core_reset`` sweeps the reset over reads of ``ID`` and of an unmapped address only. A read of a register that the core reset clears, and a write, are covered by ``reset_core`` at a few points, not swept.
- ``LANE_OVERFLOW`` is checked with one silent lane while hunting. The figure of 3 rests on the head leaving at the edge that drops the character, as the specification states. A drop while locked followed by a lock loss is checked only by the dropout case of the lock-rate sweep (Figures outside the bench), which reads ``LANE_OVERFLOW`` for being above zero. Lane 3 resuming while the others still hold a backlog is not checked.
- Configuration is changed only while no packet is in flight, except for the rewrite of a disabled pattern and the writes of METADATA under traffic in the ``metadata`` run. There each packet is held only to the values written before and during its match window, so the exact packet boundary at which a change takes effect is not checked.
- The latency runs use 63% valid, the specified line rate. At 100% valid a deskew FIFO backlog left by a hunt never drains, and the trigger latency grows by that backlog. This was seen on release 1.1's RTL after a core reset released with characters already arriving: 41 to 43 cycles, by the bench's count of then, one short of the specification's, against that release's bound of 28. The island assertion does not see such a backlog, because the timestamp is taken when the group leaves the FIFOs.
- Scan shift is not exercised. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

Figures outside the bench
=========================

Six figures of the interface notes come from simulations outside the bench. The lock figure comes from the kept lock-rate sweep (below), the other five from RTL simulations of scratch benches that are not kept, run on commit 254025e (release 1.3's RTL but for the bound of the island assertion), and for PSLVERR after a core reset also on commit 4406d1e (release 1.4's RTL, whose APB bridge, register block and reset synchronizers are those of 254025e). The bench does not check them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - stated
     - simulation
   * - lock certain up to this valid rate
     - 75%
     - ``make lock-rate`` (tests/lock_rate/), 86,400 runs: 16 characters of skew with each lane leading, evenly spaced valids at 24 rates from 50% to 100% with equal, shared random and independent lane phases, 50 seeds each, in six cases: clean, a stray start character on one lane, start characters in payload, one wrong character in the first start group, a lock loss whose second missing start group is wrong on the leading lane alone, and a dropout, in which one lane loses 60 characters while locked and the others drop characters at their full FIFOs. Every captured item is checked to hold the four characters of one sent group, except the mixed items that the frozen lane offsets deliver from the super-block hit by the dropout. No run locked with the lanes on different groups. Every run up to 87% locked within the bound (delivery from the third super-block after the first clean start group, one later with a stray or payload start character). At 90% and above the damaged and the lock-loss runs lock late or not within the run's ten clean super-blocks; the clean, stray and payload runs lock within the bound at every rate. In ``make lock-rate`` every dropout run dropped characters (``LANE_OVERFLOW``), and every one up to 90% locked again, up to 75% within 3 to 6 super-blocks of the first start group after the lock loss, against a bound of 5 to 8 that allows two drains of a full FIFO. At 93% and above no dropout run locked again within the stream's 16 clean super-blocks after the dropout.
   * - PSLVERR after ``rst_core_n`` rises
     - 8 pclk cycles
     - On 254025e, 104,000 runs over the reset phase, 22 reset lengths and back-to-back or spaced accesses: the last access with PSLVERR was sampled at the 7th pclk edge. No run there gave the 8th edge, which a core reset shorter than one clk_core cycle gives when it is released less than one clk_core period before a pclk edge (below). On 4406d1e, under Icarus Verilog with the kit's cell models, a pclk period of 10.13 ns and, from the first pclk edge after the rise, reads of ``CTRL`` and writes of 3 to ``CTRL`` in turn, back to back or one pclk cycle apart: 1,600 core resets of 50 to 890 ps with no clk_core edge inside, released 6 to 939 ps before a pclk edge, and 1,600 core resets of 1 to 30 clk_core cycles, released 6 ps to 8.974 ns before a pclk edge. With the short resets the last access with PSLVERR completed at the 8th pclk edge in 155 runs, all with accesses one cycle apart, up to 7.076 pclk periods after the rise; with the long ones at the 7th at most, up to 6.853 periods after it. The 8th edge comes from ``core_in_reset`` (rtl/apb_regs.sv), which is set at a clk_core edge while the internal core reset is asserted: after a pulse with no clk_core edge inside, that edge comes up to one clk_core period after the rise, so a pclk edge in that time does not yet see the flag, and the handshake that clears it ends one pclk edge later.
   * - PREADY after the setup phase
     - 5, and 7 after ``presetn``
     - 171,000 accesses of every register kind: 4 after an idle cycle, 5 back to back; 6 for the first access after ``presetn``.
   * - buffer write to beat 0 on the port
     - 3 clk_core cycles
     - 10,859 video and 5,157 packet writes with the drain idle: 3 every time.
   * - counter event after its characters
     - 28 clk_core cycles
     - every counter, the slowest being ``TRIGGERS`` (24 to 28).
   * - register write within the access
     - between the setup phase and PREADY
     - 22,800 writes of ``CTRL``, ``SEQ_CTRL`` and pattern words, each at least 26.8 ns before PREADY was sampled.

The lock-rate sweep runs outside CI, in about 3 minutes on four cores (``make lock-rate``; its table goes to build/lock_rate/summary.txt). It ended with ``LOCK RATE PASS: 86400 runs of 86400 in 1728 jobs, 0 failed, 0 false locks, 5231 not locked in time above 75%, 0 job errors, 171 s`` on the RTL of commit 49e40dc, which is that of 55d0bc8. On release 1.3's RTL the sweep of commit 2fbd3e6, before the dropout case, fails with 13,439 false locks, in the damaged and the lock-loss cases. Scratch copies of the RTL, not kept, show that the dropout case fails when ``lane_gap`` is never cleared or never set (no relock) and when the head order never marks a lane (594 false locks). The relock bound of the dropout case allows the lanes to overflow in turn twice, which the rules do not bound. The sweep covers evenly spaced valids only, skew of exactly 16 on three lanes, ``cap_tready`` always high, fixed loss positions, one dropout of 60 characters at one place on one lane and no lane slip, and it checks neither timestamps, ``trig_out`` nor any counter but ``LANE_OVERFLOW``. It runs on RTL only, with the kit's cell models for the clock gates.

Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. In the draw of the recorded sign-off run of route-19 (commit 11fba18) the bench catches 30 of the 30 (one more was proved equivalent) and 18 of the 20 (one more set aside by rule). Two earlier survivors, bit 26 of a pattern 6 value write stuck at 1 and a pattern 3 value word that was never written, are caught by the read-back of every pattern word in the ``apb`` run. The two that survive change nothing that the interface defines:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port shows it
   * - rtl/apb_regs.sv, the enable of the clock gate of the clk_div2 counter 5 (``VIDEO_DROP``) stuck at 1
     - The gate only saves power. At an edge with neither an event nor a clear strobe the counter loads
       its own value plus 0, so the count and its snapshot are unchanged.
   * - rtl/island_gather.sv, the timestamp of hand-off entry 1 loaded at every write of the entry, not
       only when its packet completes
     - Every write of the entry also loads characters into it, which starts the next packet there. The
       specification's hand-off never overwrites an entry before it is taken, so a packet's timestamp
       is taken before it can change. The ``buffers`` run drives packets back to back at 100% valid, the
       case with the least margin, and every timestamp stays right under the mutant.

A second draw (``--seed 2``) ran on release 1.1's RTL: 26 of 30 and 18 of 20 were caught. One survivor, the ``ack`` synchronizer of the APB bridge resetting to 1, delayed an access in the first pclk cycle after ``presetn`` by a third cycle. The ``reset_apb`` run now requires such an access to complete at most two cycles later than the fastest of eight equal accesses without the reset, which catches it in that mutant's own run (the draw was not repeated). The other survivors show at no port in functional operation, or only where the interface leaves the port undefined:

- The clock-gate enable of the ``ISLAND_TRUNC`` counter stuck at 1, drawn twice, is a power-saving gate like the one above.
- The enable test in the trigger's pattern bank write stuck at 1 (pattern 0) removes a check that ``apb_regs`` already makes. A write to an enabled pattern is refused there with PSLVERR and never reaches the trigger. Accesses are served one at a time, and the enable is in place before the next access is decoded. The ``apb`` run writes to a value and a mask word of every enabled pattern and reads them back unchanged.
- ``apb_pslverr`` resetting to 1 shows only while ``presetn`` is asserted, with PREADY low.
- The scan clock inverted at the core clock mux shows only with ``test_mode`` at 1, which the bench never applies.

Running the bench
=================

The sign-off command builds the bench and runs its twelve runs::

    signoff run signoff/frl_decoder.toml --only design,bench --out build/tb/bench

All twelve runs pass on commit a17c151. On release 1.3's RTL (commit e4aa496, before the deskew mend), ``skew_false_lock`` and ``skew_lock_loss`` fail in all 44 streams, with the lanes locked a super-block apart: ``lane 0 leading by 16, 50% valid: 61 of 61 captured items hold characters of different sent groups, the first video word 0, its first group with lanes 0 to 3 from sent groups 124/90/90/90``; the other runs pass there. In the sign-off bench runs the twelve runs take about 30 s with the build. The workload gives ``bench_line_gbps`` 42.803 and ``bench_lost_items`` 0. The mutants are run with::

    signoff run signoff/frl_decoder.toml --only mutants --out build/tb/mutants

Scan
====

The bench never applies ``test_mode``, so scan shift is checked on the netlist by two
scripts of the project, both on the placed database, where the chains are stitched:

- scripts/check_scan.tcl traces each chain by connectivity from ``scan_in[k]`` to
  ``scan_out[k]`` and checks that there are eight, that every scan flop and reset
  synchronizer flop stands on exactly one, that the lengths differ by at most one, that
  a lockup latch stands at every change of clock tree, that no chain ends on a
  synchronizer's first stage, that every scan flop and synchronizer mux is selected by
  ``scan_en``, and that each ``scan_out`` is gated by ``test_mode``. It also holds the
  chain description written by the stitching script to what it traces.
- scripts/scan_shift.sh writes the netlist of the shift logic (what can reach a scan
  input, scan enable, clock, reset or scan output; the rest is cut and floats to X) and
  simulates it in Icarus, four-state, with the kit's cell models given 10 ps of clock to
  output. With ``test_mode`` and ``scan_en`` at 1 it shifts a pseudo-random sequence,
  twice the longest chain plus 64 bits, through all eight chains at once, and compares
  each ``scan_out`` with its ``scan_in`` delayed by the chain's length and inverted by its
  parity. It ends with ``SCAN PASS`` or ``SCAN FAIL``; an X at a scan output after the
  chains are flushed fails it.

The fault tests/faults/scan_broken_chain.tcl ties one flop's scan input back to its own
output in a copy of the database, and both scripts fail on it. Neither script checks
capture, or a shift at speed: the shift timing is sign-off's shift mode.
