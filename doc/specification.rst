=================================
frl_decoder block specification
=================================

The block decodes one monitored HDMI 2.1 FRL port of the protocol analyzer. It takes the four recovered and descrambled lanes, finds the super-block framing, splits the character stream into gap, video and island packets, corrects island packets, matches audio packets against programmable patterns, and drains captured video words and packets through one AXI4-Stream port. The analyzer chip carries two copies of the block, hardened once, flat, on ASAP7 at 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C).

Ports and registers are specified in the interface notes (doc/interface.rst). This document gives the function, the clocking, the pipeline and the floorplan, with the sizes and margins derived.

Character format
================

Lanes and groups
----------------

Each lane delivers 16-bit characters with its own valid. Lane n is on ``frl_data[16n+15:16n]`` with ``frl_valid[n]``. After deskew, four characters, one from each lane, form a group. A group is written as the 64-bit word ``{lane3, lane2, lane1, lane0}``, and lane 0 is its first character. At most one group moves per clk_core cycle.

Super-blocks
------------

A super-block is 34 groups:

======  =============  ==================================================
group   name           content
======  =============  ==================================================
0       start          the start character ``16'h5CE3`` on all four lanes
1       map            32 two-bit payload types
2..33   payload 0..31  one group each, of the type that the map gives
======  =============  ==================================================

The map group ``M[63:0]`` gives payload group g the type ``M[2g+1:2g]``:

=====  =========  ===============================================
code   type       handling
=====  =========  ===============================================
0      gap        dropped
1      video      packed into the stream buffer
2      island     gathered into data-island packets
3      reserved   dropped and counted (``RESERVED_GROUPS``)
=====  =========  ===============================================

The bus carries no control flag, so the start character can also occur inside payload data. Alignment and lock therefore rest on the repetition of the start group every 34 groups, and never on a single start character.

Island packets
--------------

A data-island packet is 18 characters (288 bits, ``P[287:0]``, character c in ``P[16c+15:16c]``, character 0 first). It carries five BCH codes: the 32-bit header code ``H[31:0]`` and four 64-bit subpacket codes ``S0`` to ``S3``. As in the HDMI data island, the codes are interleaved in 32 slots of nine bits, slot s in ``P[9s+8:9s]``:

=========================  ===========================
packet bit                 code bit
=========================  ===========================
``P[9s]``                  ``H[s]``
``P[9s+1+k]``, k = 0..3    ``Sk[2s]``
``P[9s+5+k]``, k = 0..3    ``Sk[2s+1]``
=========================  ===========================

In a code of length n, bit i is the coefficient of x^(n-1-i), so bit 0 is sent first and is the highest power. Data bits come first: ``H[23:0]`` holds the header bytes HB0 to HB2 (HB0, the packet type, in ``H[7:0]``) and ``H[31:24]`` its parity; ``Sk[55:0]`` holds the subpacket bytes SB0 to SB6 (SB0 in bits 7:0) and ``Sk[63:56]`` its parity. A word is a code word when its polynomial is divisible by g(x) = x^8 + x^7 + x^6 + 1, the generator of the HDMI data island, so the parity is the remainder of the data polynomial times x^8. Because g(x) has the factor x + 1, every code word has even weight, and the eight-bit syndromes x^j mod g(x) of the single errors are distinct and of odd weight for j up to 63. Decoding follows from that:

- syndrome zero: no error;
- syndrome equal to x^(n-1-i) mod g(x) for a bit i of the code: bit i is inverted, and the code is flagged corrected (also when i is a parity bit);
- any other syndrome: the data is passed on unchanged and the code is flagged uncorrectable. Every double error has an even-weight, nonzero syndrome and lands here.

Island runs
-----------

An island run is a sequence of island payload groups with consecutive payload indices in one super-block. Packets stand back to back in a run, so packet k of a run starts at character 18k of the run, which is offset 0 or 2 of a group. A run ends at a payload group of another type and after payload group 31. The start and map groups end a run, so no run and no packet continues into the next super-block. Invalid clock cycles between groups do not end a run.

When a run ends, the characters of an incomplete packet are dropped. Two characters are the padding after an odd packet and are not counted. More than two characters make a truncated packet, which is counted in ``ISLAND_TRUNC``.

Video
-----

Video groups carry DSC bytes. They are packed in arrival order into 128-bit words, two groups to a word: the first group in bits 63:0 and the second in bits 127:64. Packing continues across gap and island groups and across super-blocks. A loss of lock discards a half-filled word, and the next video group after relock starts a new word.

Deskew and framing
==================

Each lane has a 32-entry FIFO behind its input register. A character that arrives at a full FIFO is dropped and counted in ``LANE_OVERFLOW``. A FIFO that holds 32 characters at an edge drops the character written at that edge, even if its head leaves at the same edge.

While the framer is not locked, each lane whose FIFO head is not the start character discards that head, one per cycle, and a lane whose head is the start character waits. A waiting lane also discards its start character when it holds more than 16 characters more than another lane that is not empty, because that lane's head has already passed the same group: with up to 16 characters of skew, heads on the start characters of one group differ in fill by at most 16, and heads on start characters one super-block apart by at least 34 - 16 = 18. The 16-character rule compares the fill levels of the same cycle, so it holds in the cycle in which a lane's start character reaches its head, however empty that lane was before, and a lane that it marks discards its start character even in a cycle in which all four heads are start characters. A dropped character (above) leaves a lane's fill short of its head's distance from its newest character, so a lane that drops one does not wait on a start character from the cycle of the drop, whose edge already takes its head, until its FIFO has been empty while the lanes hunt. With skew within 16 characters the lanes therefore never align on start characters of different super-blocks, at any valid rate. When all four heads are the start character, the four lanes are aligned and leave their FIFOs together from then on, one group per cycle when all four FIFOs hold a character. The aligned offsets absorb up to 16 characters of skew between any two lanes, and an empty lane is never passed over, so a silent lane holds the others until their FIFOs overflow; while aligned, every character that arrives at a full FIFO is dropped, and once the lanes hunt, a lane that has overflowed hunts on.

While aligned, a group whose lanes 0 and 1 are in their FIFOs and whose lane 2 or 3 is not yet is also passed on as a front half, lanes 0 and 1 alone, in each such cycle, without leaving the FIFOs. A packet at offset 0 ends on lane 1, so it completes on the front half of its last group and does not wait for lanes 2 and 3, which may come up to 16 characters later. The group leaves whole once all four lanes hold it, and its lanes 2 and 3 then start the next packet or are the padding. Front halves change no framer state and are used only to complete such a packet.

The framer counts groups from the aligned start group. It expects the next start group 34 groups later:

- Hunting: an aligned start group moves to the first check.
- First and second check: a start group where expected moves on; anything else rejects the alignment. The search then resumes on each lane from its character of the group that failed the check. A lane that held more than 28 characters when the check fails does not step back and hunts on from its head. A start character in payload data costs one super-block and never blocks lock while every lane is valid on at most 75% of cycles. Above that, with lane skew, a hunt can fail to complete, because the FIFOs never drain.
- Locked after two super-blocks in a row with the start group where expected. The super-block whose start group completes the lock is the first whose payload is delivered.
- While locked, the lane offsets are frozen, whatever the lanes carry. A super-block whose start group is missing is dropped whole. Two missing start groups in a row lose lock (``LOCK_LOSS``), and the search resumes, as after a rejected check, on each lane from its character of the second missing start group. The lanes were aligned, so their heads then stand on one group, and a lane that slipped by up to 16 characters finds its start character within 16 characters. A lane that waits on its start character of that group therefore gives it up once another lane has discarded more than 16 characters since the step back. A start group where expected clears the miss count.

Payload groups are delivered only while locked.

Units and pipeline
==================

=================  ==================  ===================================================================
unit               clock               function
=================  ==================  ===================================================================
``lane_deskew``    clk_core            input registers, lane FIFOs, alignment
``framer``         clk_core            lock state machine, map capture, group type
``classifier``     clk_core            video and island routing, packet offset, run end, gap drop
``video_packer``   clk_core, clk_div2  word assembly, holding register and toggle flag, stream-buffer write
``island_gather``  clk_core            packet assembly, timestamp, two-entry hand-off to clk_div4
``bch_correct``    clk_div4            five decoders in one clk_div4 cycle
``packet_writer``  clk_div4            packet-buffer write of all five words, write pointer, drops
``trigger``        clk_div4, clk_core  audio filter, patterns, sequencer, retiming to clk_core
``capture_drain``  clk_core            buffer reads, AXI4-Stream output with skid buffer
``apb_regs``       pclk, clk_core,     APB bridge, handshake to clk_core, control and pattern registers,
                   clk_div4            counters and snapshots
``clock_reset``    all                 clock muxes, divider gates, phase counter, reset synchronizers
=================  ==================  ===================================================================

SRAMs, clock gates and synchronizers stand behind the wrappers ``sram_128x64``, ``sram_64x64``, ``clock_gate``, ``clock_mux`` and ``sync_2ff``.

Video word hand-off
-------------------

A completed 128-bit word is copied into a clk_core holding register, and a toggle flag inverts. The clk_div2 word register takes the held word at the next clk_div2 edge at which the flag differs from its own copy, so every word is taken exactly once. Video groups come at most one per clk_core cycle, so words complete at most every second cycle and the holding register is never overwritten before it is taken. An assertion in ``video_packer`` checks this.

Island hand-off
---------------

``island_gather`` writes each complete packet with its timestamp into one of two entries, alternately, and inverts that entry's toggle flag. ``bch_correct`` takes the oldest untaken entry at each clk_div4 edge. Packets complete at most every 4.5 clk_core cycles and are taken every 4, so two entries are enough and none is overwritten before it is taken.

Timestamp
---------

``TIME`` is a 32-bit count of clk_core cycles that wraps and is cleared by the core reset. ``TIME`` is 0 in the first clk_core cycle after the internal core reset releases, the cycle in which the phase counter is 0. A packet's timestamp is the value of ``TIME`` in the cycle in which its last characters are read from the deskew FIFOs: its last group, or the front half of it for a packet that ends on lane 1. While the FIFOs hold no backlog (see Latency), that cycle comes two cycles after the packet's last-arriving character is at ``frl_data``, one for the input register and one for the FIFO write. It comes three cycles after instead when the last-arriving characters include one of the group before the packet's last group, because groups leave the FIFOs one per cycle.

Trigger
-------

A corrected packet is an audio packet when its header type HB0 is one of the HDMI audio sample types ``0x02``, ``0x07``, ``0x08``, ``0x09``, ``0x0B``, ``0x0C``, ``0x0E`` and ``0x0F``. Only audio packets are matched.

The control bit ``SEQ_CTRL.METADATA`` lets a capture start on an Audio Metadata packet (HB0 = ``0x0D``), which carries the channel layout of 3D and multi-stream audio. While METADATA is 1, a corrected packet with HB0 = ``0x0D`` is an audio packet for every pattern, and every other rule of the match below applies to it unchanged. While it is 0, its reset value, only the audio sample types match, so software that writes only ``SEQ_CTRL.LAST`` sees the filter of release 1.1, which reads bit 4 of ``SEQ_CTRL`` as 0 and ignores its write.

The block has ``TRIG_PATTERNS`` patterns. The specification plans 8 and accepts 4 to 12; the first synthesis counted 47,415 cells at 8, about 2,600 of them per pattern, so the block carries 9, the count that comes nearest the planned 50,000 cells. Pattern p holds a 248-bit value and mask and an enable. They are compared with the corrected data ``D = {S3[55:0], S2[55:0], S1[55:0], S0[55:0], H[23:0]}``. Pattern p matches a packet when:

- the packet is an audio packet and pattern p is enabled,
- ``((D ^ VALUE_p) & MASK_p) == 0``,
- the header is not flagged uncorrectable,
- no subpacket in which ``MASK_p`` selects a bit is flagged uncorrectable.

A packet with an uncorrectable header never matches. An uncorrectable subpacket that the mask leaves out does not stop a match.

The sequencer has four stages, 0 to ``SEQ_CTRL.LAST``. In stage s, a packet that matches any pattern selected by ``SEQ_STAGE[s]`` moves the sequencer to stage s + 1, or, in the last stage, gives a trigger event and returns it to stage 0. Other packets leave the stage as it is. Every write to ``TRIG_ENABLE``, ``SEQ_CTRL`` or a ``SEQ_STAGE`` register returns the sequencer to stage 0, so a rewritten pattern never meets a sequence half done. A write that changes METADATA therefore also restarts the sequence, and the new value applies from a packet boundary, as for every control register.

Value and mask are written only while the pattern's enable is 0, and a pattern is used whole from the clk_div4 edge after its enable is set. A write to an enabled pattern's value or mask has no effect and ends with PSLVERR.

Each trigger event gives ``trig_out`` high for exactly one clk_core cycle. Events come at most one per clk_div4 cycle, so events in adjacent clk_div4 cycles give two pulses four cycles apart.

Latency
-------

The island latency counts from the packet's last-arriving character at ``frl_data``. A character on an early lane waits in its FIFO for the latest lane, so a count from that character would include the lane skew. Only the packet's own characters count: a packet that ends on lane 1 completes on the front half of its last group, so lanes 2 and 3 of that group, which carry padding or the next packet, do not delay it. Latencies are counted from the cycle in which the character is at ``frl_data``, so the edge of the input register is the first cycle.

=====================================================  ================
island packet, last-arriving character to write        clk_core cycles
=====================================================  ================
input register, deskew, framer, classifier, gather     7 to 8
wait for the next clk_div4 edge                        1 to 4
correction                                             4
packet-buffer write                                    4
total (the specification's limit: 24)                  16 to 20
=====================================================  ================

The deskew figure is 8 when the packet's last-arriving character is in the group before its last group (see Timestamp). The figures assume that the FIFOs hold no backlog. A clean hunt leaves a backlog of up to 17 characters at alignment; a hunt that passes over a damaged start group, after a core reset or a lock loss, can leave more, up to the FIFO's 32, since the lagging lanes may still hold characters when they reach the start group. The FIFOs drain one character per cycle faster than the lanes fill them only while the lanes are valid on fewer than all cycles: at the line rate of 63% they drain 0.37 characters a cycle, so 17 characters are gone within about 50 cycles, while at 100% valid the backlog stays, and the latency grows by the backlog. Lock itself is certain only up to 75% valid (see Deskew and framing).

The packet-buffer write is the clk_div4 edge at which the macros sample ``wen_in``. A corrected packet reaches ``trig_out`` after the match (4), the sequencer (4) and the retiming to clk_core (2): 10 cycles from the clk_div4 edge that registers the corrected packet, against the specification's limit of 16. That edge comes 4 cycles before the write, so from the last-arriving character ``trig_out`` rises at most 26 cycles later.

Throughput
----------

Four lanes of 16 bits valid on 63% of clk_core cycles carry 4 x 16 x 0.63 x 1.0625 = 42.8 Gb/s, above the 42.67 Gb/s of four 12 Gb/s lanes after 16b18b coding. Every unit takes one group per cycle and nothing pushes back toward the lanes. Island packets arrive at most one per 4.5 cycles, and clk_div4 takes one per 4. Video needs at most 0.59 beats per cycle and packets at most 0.66 (five beats for every 4.5 island groups), so the drain at one beat per cycle keeps up at 63% valid while ``cap_tready`` is high.

Memories
========

=============  ========================  ===========================================================  ==========================  ==========================
buffer         macros                    organisation                                                 write                       read
=============  ========================  ===========================================================  ==========================  ==========================
stream buffer  4 x fakeregfile_128x64    256 words of 128 bits: macros 0 and 1 hold words 0 to 127,   clk_div2, one word a cycle  clk_core, one half a beat
                                         macros 2 and 3 words 128 to 255; bits 63:0 in the even,
                                         bits 127:64 in the odd macro of a pair
packet buffer  5 x fakeregfile_64x64     64 packets: word k of every packet in macro k                clk_div4, five words        clk_core, one macro a beat
=============  ========================  ===========================================================  ==========================  ==========================

The macros have separate read and write clocks and ports, ``wmask_in`` is tied high, and a macro clock is gated off while its port is idle. The macro's Liberty is typical only (read data 218 ps after ``rclk``), so the 10% derate for typical-only views applies to it.

Pointer rules
-------------

Both pointers are defined at the macro pins:

- The write pointer that clk_core sees advances on the write-clock edge at which the macros sample ``wen_in`` for that word or packet.
- The read pointer that the writer sees advances on the clk_core edge after the macro has sampled the last read of a slot.
- A read of an address comes at least one clk_core cycle after its write edge, and a write of an address at least one clk_core cycle after the last read of it.

The packet writer compares against the read pointer through one clk_div4 register, so a slot freed less than one clk_div4 cycle before a packet's write edge is not yet free for that packet, which is then dropped as at a full buffer.

Assertions on the macro pins check both gaps on both buffers. A full buffer drops the whole incoming word or packet, which is counted (``VIDEO_DROP``, ``PACKET_DROP``). A word or packet is written only while its capture enable (``CTRL.VIDEO_EN``, ``CTRL.PACKET_EN``) is set; otherwise it is discarded without being counted as a drop.

Clocks and resets
=================

=========  ===========  ===========================================
clock      frequency    source
=========  ===========  ===========================================
clk_core   1.0625 GHz   the chip clock generator; the root
clk_div2   531.25 MHz   divided from clk_core on the block
clk_div4   265.6 MHz    divided from clk_core on the block
pclk       100 MHz      APB; asynchronous to all others
scan_clk   100 MHz      scan shift only, dividers bypassed
=========  ===========  ===========================================

Dividers
--------

clk_div2 and clk_div4 are made by two integrated clock gates at the root of the core tree. A two-bit phase counter on clk_core opens the clk_div2 gate in every second cycle and the clk_div4 gate in every fourth, so each divided rising edge is a clk_core rising edge delayed by one gate, and the divided clocks are high for one clk_core half period. With no divider flop in the clock path, every path among clk_core, clk_div2 and clk_div4 is timed at its real edge relation, with no false path and no multicycle path among them.

The phase counter is cleared by the core reset. In the first clk_core cycle after the internal reset releases it is 0, the clk_div2 gate passes the second clk_core edge after release and the clk_div4 gate the fourth, and the same holds after every release. While the core reset is held, both gates stay open, so both divided clocks run at the clk_core rate and their synchronous resets take effect. An assertion in ``clock_reset`` holds the gate enables to the counter.

``trig_phase`` shows the divided clocks at the boundary: bit 0 is a toggle register on clk_div2 and bit 1 a toggle register on clk_div4, each registered on clk_core. Every clk_div4 edge is a clk_div2 edge, so bit 1 changes only in cycles in which bit 0 changes. ``trig_out`` rises exactly one clk_core cycle after a change of ``trig_phase[1]``.

Resets
------

======================  =====================================================================================
reset                   what it resets
======================  =====================================================================================
``rst_core_n``          every register on clk_core, clk_div2 and clk_div4, and the capture interface
``presetn``             the APB bridge on pclk
======================  =====================================================================================

Each reset passes a synchronizer with asynchronous assertion and release on its own clock, bypassed in test mode. All other registers have synchronous reset, because no ASAP7 scan flop has an asynchronous one. A bank clock gate is opened while its domain's reset is asserted.

A core reset alone clears the lane FIFOs, lock, both buffers and their pointers, the counters, the patterns, the sequencer and the control registers, and drops the item in flight on the capture port. ``cap_tvalid`` is low from the first clk_core edge after ``rst_core_n`` asserts, and the first beat after release starts a new item. The capture consumer must therefore be reset with ``rst_core_n``. The APB bridge answers every access during a core reset, and for at most 8 pclk cycles after ``rst_core_n`` rises, with PSLVERR.

An APB reset alone returns the bridge to idle. The core side sees the request fall and returns to idle as well. An access in flight is either completed by the core once or not at all, and no new access is started by the reset.

APB handshake
-------------

The bridge passes each access to clk_core by a four-phase level handshake. ``req`` and ``ack`` are both 0 when idle and after either reset, so a reset on either side returns its half to idle and never looks like a new request. The address, data and direction holding registers load only while ``req`` and ``ack`` are both 0.

A clk_core flag ``core_in_reset`` is set while the core reset is asserted. It stays set after release until the bridge has answered that it has seen the flag with ``req`` low: the bridge raises ``reset_seen`` one pclk cycle after it has dropped ``req``, and the core clears the flag when it sees ``reset_seen``. The bridge lowers ``reset_seen`` when the flag has cleared, and the core accepts a request only while the flag is clear and ``reset_seen`` is low. This order makes a short core reset visible to the bridge however short it is, so an access that overlaps a core reset takes effect at most once and never after the reset. It ends with PSLVERR unless the core had already answered it when the flag reached the bridge (the flag crosses a two-flop synchronizer, so the bound is about four pclk cycles before the access would complete). The core's response registers have no core reset: they load before every answer and hold until the bridge has taken them, so an answered access returns the core's answer even when the reset asserts before the bridge takes it. While the bridge sees the flag, it ends every access with PSLVERR and PRDATA 0 and raises no request; if the flag rises while the bridge waits for ``ack``, the bridge drops ``req`` and ends the access with PSLVERR.

Test mode
---------

In ``test_mode`` a clock mux at each root selects scan_clk, the divider gates and every bank gate are held open through their test-enable pins, and the reset synchronizers are bypassed. Every register then shifts on scan_clk.

Floorplan
=========

The die is a 1.6:1 rectangle with its long edges west and east, at 52% starting utilization including the nine macros (2,294 um2). The outline is fixed from the measured area at RTL freeze.

- West band: input registers beside their pins, lane FIFOs, framer, classifier.
- Middle: trigger, pattern registers and sequencer in the north half under the APB bridge and control registers; island gather, correction and video packer in the south half.
- East: the stream-buffer column (four macros, 134.4 um tall, mirrored so that their pins face east), a 20 um channel for both buffers' write registers, the drain and the capture registers, then the packet-buffer column (five macros, 140 um tall, pins facing west) near the east edge. The capture and trigger outputs cross the packet column on M6 and drop to their pins in a strap-free strip east of it.
- Characters enter on the west edge, the capture stream and trigger leave on the east edge, APB is on the north edge and the test ports on the south edge.
- clk_core enters mid-west. A trunk runs to the root at the die centre, where the clock muxes and the divider gates stand.
- Signal routing uses M1 to M7. A third of the M7 tracks, in three vertical bands of equal width, stays free for the analyzer's host-interface buses.
- Power: M1 and M2 follow-pins, M5 vertical and M6 horizontal straps, M7 vertical straps as the supply pins; the macro supply pins on M4 join the M5 straps.

Spare cells
-----------

A metal-only ECO needs spare cells in the base layers, so the block carries 40 spare groups from release 1.1. Each group is a fixed mix that builds the usual small ECO:

================  =======================  =====  ==================================================
kind              cell                     count  use
================  =======================  =====  ==================================================
inv               INVx1, INVx2 (RVT)       2      inversion, a small repeater
buf               BUFx2 (RVT)              1      a repeater or hold delay
nand2, nor2       NAND2x1, NOR2x1 (RVT)    2 + 2  any two-input function with the inverters
aoi22, oai22      AOI22x1, OAI22x1 (RVT)   1 + 1  a gated term or a select with inversion
xor2              XOR2x1 (RVT)             1      parity, a comparator bit
ao22              AO22x1 (RVT)             1      a mux with one inverter
dff               SDFHx1 (LVT)             1      a register, the only scan flop of the library
latch             DLLx1 (RVT)              1      in every fourth group: a lockup between trees
tielo, tiehi      TIELOx1, TIEHIx1 (RVT)   1 + 1  the group's tie-low net and a spare tie-high
================  =======================  =====  ==================================================

The gates are x1 or x2 and RVT, never SLVT, so they add no leakage to the SLVT share and drive a few tens of microns like the logic around them. The flop is the SDFHx1 that every functional register uses, so an ECO register stitches into a chain like any other, and the latch is the DLLx1 of the lockup latches. A group has 14 cells, 15 with the latch, and the 40 groups hold 570 cells and 65.2 um2, about 1% of the cells and 0.8% of the standard-cell area. The area share is below the plan's 1.5% because ASAP7's small gates make a light mix.

The groups stand on a grid of 8 rows and 5 columns (four between the west edge and the stream column and one in the east channel), at a pitch of about 19.5 by 22.9 um. Each group takes the nearest free span of two adjacent rows to its grid point, clear of the taps, the macros and their halos, the port-buffer strips along the edges and the clock root. The places follow the floorplan and the fixed cells near each grid point, and the map is committed with each layout: builds of different netlists have put 36 of the 40 groups one site (0.054 um) apart, for a cause not traced. Release 1.4's map equals release 1.1's. flow/spares.tcl makes the groups at the end of the detailed-placement hook, after the scan stitch and the scan port buffers, fixes them, and then lets the last legalization move the logic around them.

Every spare input, the flop's clock, scan enable, scan input and data included, is tied to the group's TIELO net (``spare_gNN_tie0``), and every output is left open. The gates, ties, latches and tie nets are ``dont_touch``. The flops are not, because the tree builder stops on a ``dont_touch`` flop, and their tied clock keeps them out of every tree. Cells are named by group (``spare_gNN_KIND_k``).

- Scan. The functional flops stay full scan. The spare flops stay outside the chains while unused, and the chain check counts them apart, against the map. An ECO that uses a spare flop stitches it into a 1,400-flop chain next to a flop of the same tree, or through a spare latch, rewrites the chain file and reruns the shift simulation. A used flop's scan input is never tied.
- Flow checks. A tied spare clock pin is the only unclocked register pin that the flow check accepts, and their number must equal the map's flops and latches.
- Sign-off. The spares are no finding in equivalence, LVS or the electrical checks. Their tied inputs are constants and their open outputs drive nothing.
- Map and digest. flow/spares.tcl writes the reference map (instance, master, place, orientation and the tie net of each input) when it makes the groups, and the committed copy is flow/spare_map.tsv. scripts/check_spares.tcl compares the tree, routed and hand-off databases with it, and the total with 40 groups of the mix. Each release commits a placement digest of its hand-off database (release/, scripts/placement_digest.tcl), which the base of a metal-only ECO must match before the ECO starts.

Clock budget
------------

=========================================================  ======  =========================
figure                                                     target  the specification's limit
=========================================================  ======  =========================
insertion at the registers, clk_core, func                 320 ps  350 ps
insertion at the registers, clk_div2 and clk_div4, func    320 ps  420 ps
insertion at the registers, pclk, and every tree in shift  320 ps  none
spread within a tree                                       50 ps   80 ps
offset of the means, clk_core against a divided tree       15 ps
skew at crossing flops (offset plus half of each spread)   65 ps   80 ps
=========================================================  ======  =========================

Each root drives one buffer for its registers and macros, below which the tree builder makes the tree, and one for its bank gates. The bank gates stand at the middle of their registers and are grouped by ninths of the core. Each ninth has a buffer at the root, which drives one buffer at the centre of the ninth's gates, so the long net from the root to each ninth carries a single load. Delay pads ahead of the early branches then bring every branch of every tree to the mean arrival of the latest (flow/clock_tree.tcl).

All trees, pclk's included, share one insertion target, so that the crossing flops and the single scan_clk domain of shift mode both stay within the skew limit. The specification limits insertion only on clk_core and on the divided clocks, in functional mode. pclk and scan_clk have no insertion limit, so their figures are held to the project's own target of 320 ps and reported, not judged. The own clock report (scripts/clock_report.tcl) gives a verdict on the specification's limits alone. Every cell of the tree is SLVT except the delay pads, because the insertion is almost all cell delay (runs/cts-8.rst).

RTL freeze
==========

The RTL was frozen as of commit 72495aa, after the first full pass through routing and
sign-off called for no change to it. An RTL change since then needs a reason from a report,
a review or a failing test, named in its commit message. The latency assertions in
``packet_writer`` and ``trigger`` were added since, and change no netlist. A rebuilt
capture queue, read by a registered pointer so that ``cap_tready`` would reach no data
register, was tried after the sign-off run of runs/route-3.rst and withdrawn: its output
path missed setup by 141 ps at placement (runs/place-7.rst). An ECO of the frozen design is
a script on its database, with any RTL change as a patch under eco/. Release 1.3 is a new
layout of changed RTL: it takes ``SEQ_CTRL.METADATA`` into the trigger, completes a packet
that ends on lane 1 on the front half of its last group, and takes the APB response
registers out of the core reset (runs/route-16.rst).
