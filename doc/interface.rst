======================
frl_decoder interface
======================

This note gives what is seen at the ports and registers of ``frl_decoder``, fully enough to verify the block from them. The function behind them is in the specification (doc/specification.rst).

Ports
=====

================  =====  ======  =========  ===============================================================
port              dir    width   clock      function
================  =====  ======  =========  ===============================================================
clk_core          in     1                  core clock, 1.0625 GHz
rst_core_n        in     1                  core reset, active low, asynchronous assertion
frl_data          in     64      clk_core   lane n on bits 16n+15 to 16n
frl_valid         in     4       clk_core   bit n: lane n carries a character in this cycle
cap_tdata         out    64      clk_core   capture stream data
cap_tvalid        out    1       clk_core   capture stream valid
cap_tready        in     1       clk_core   capture stream ready
cap_tlast         out    1       clk_core   last beat of a video word or packet
cap_tid           out    1       clk_core   0: video word, 1: packet
trig_out          out    1       clk_core   one cycle high per trigger event
trig_phase        out    2       clk_core   bit 0: clk_div2 phase, bit 1: clk_div4 phase
pclk              in     1                  APB clock, 100 MHz
presetn           in     1                  APB reset, active low, asynchronous assertion
apb_psel          in     1       pclk       APB select
apb_penable       in     1       pclk       APB enable
apb_pwrite        in     1       pclk       APB direction, 1 for a write
apb_paddr         in     12      pclk       byte address; bits 1:0 are ignored
apb_pwdata        in     32      pclk       write data
apb_prdata        out    32      pclk       read data
apb_pready        out    1       pclk       access complete
apb_pslverr       out    1       pclk       access failed
scan_clk          in     1                  scan shift clock, 100 MHz
test_mode         in     1                  0 in functional operation
scan_en           in     1       scan_clk   scan shift enable, 0 in functional operation
scan_in           in     8       scan_clk   scan chain inputs
scan_out          out    8       scan_clk   scan chain outputs, 0 while test_mode is 0
================  =====  ======  =========  ===============================================================

Every output leaves a register. The scan ports stand in the RTL and the chains are stitched after synthesis.

Character bus
-------------

Each lane delivers one 16-bit character in each cycle in which its valid is 1. The lanes may be skewed against each other by up to 16 characters and their valids are independent. The block never pushes back. Lock is certain while every lane is valid on at most 75% of cycles. Above that, with lane skew, a hunt can fail to complete, because the FIFOs never drain. The character format, framing and lock are specified in the specification.

Capture stream
==============

The port is AXI4-Stream with 64-bit TDATA, TID and TLAST, on clk_core. An item is a video word or a packet:

=============  =====  ======  ===============================================  ===========
item           TID    beats   beat k                                           TLAST
=============  =====  ======  ===============================================  ===========
video word     0      2       bits 64k+63 to 64k of the 128-bit word           on beat 1
packet         1      5       packet-buffer word k                             on beat 4
=============  =====  ======  ===============================================  ===========

Packet-buffer words:

=====  ========  ===============================================================
word   bits      content
=====  ========  ===============================================================
0      23:0      corrected header bytes HB2, HB1, HB0 (HB0, the type, in 7:0)
0      55:24     timestamp
0      56        header corrected
0      57        header uncorrectable
0      58        some code of the packet corrected
0      59        some code of the packet uncorrectable
0      63:60     0
k=1-4  55:0      corrected subpacket k-1, bytes SB6 to SB0 (SB0 in 7:0)
k=1-4  56        subpacket k-1 corrected
k=1-4  57        subpacket k-1 uncorrectable
k=1-4  63:58     0
=====  ========  ===============================================================

Order and flow:

- Video words leave in the order in which they were written, and packets in the order in which they were written. The drain chooses each item when it reads the item's first beat, up to four beats before that beat leaves the port. When both buffers hold an item at that choice, it alternates between them, so at the port an item waits at most two items of the other kind. Beyond that, the order between a video word and a packet is free.
- Up to four beats that have been read from a buffer wait in the drain, and a slot is free once its last beat is read, so with ``cap_tready`` low the block holds up to 258 video words and 64 packets before a drop.
- The AXI4-Stream rules hold: once ``cap_tvalid`` is 1 it stays 1, with TDATA, TID and TLAST stable, until a cycle in which ``cap_tready`` is 1. The only exception is the core reset.
- With ``cap_tready`` high, the drain gives one beat per cycle while items are buffered. With the drain idle and ``cap_tready`` high, beat 0 of an item is on the port at most 3 clk_core cycles after its buffer write.
- ``rst_core_n`` is the reset of the capture interface. ``cap_tvalid`` is low from the first clk_core edge after ``rst_core_n`` asserts, the item in flight is dropped, and the first beat after release is beat 0 of a new item. Both buffers are empty after the reset.

Trigger and phase
=================

``trig_out`` is high for exactly one clk_core cycle for each trigger event and is sampled on every clk_core edge. It rises exactly one clk_core cycle after a change of ``trig_phase[1]``. Events in adjacent clk_div4 cycles give two pulses four cycles apart.

``trig_phase[0]`` changes once every two clk_core cycles and ``trig_phase[1]`` once every four, and bit 1 changes only in cycles in which bit 0 changes. ``trig_out`` and both ``trig_phase`` bits are 0 from the first clk_core edge after ``rst_core_n`` asserts until the release. After each release, the first change of each bit comes after the same number of clk_core cycles, whatever the length and timing of the reset.

APB
===

The APB port is an APB3 completer with wait states, on pclk. Every access is passed to clk_core and takes several pclk cycles: PREADY rises at most 5 pclk cycles after the setup phase, and at most 7 for an access in the first pclk cycle after ``presetn`` releases. PSLVERR and PRDATA are valid in the cycle in which PREADY is 1. An access in the first pclk cycle after ``presetn`` releases is served normally, one or two cycles late.

An access ends with PSLVERR:

- at an address that maps no register, or a pattern index of ``TRIG_PATTERNS`` or more (a read then returns 0, a write has no effect);
- a write to a read-only register (no effect);
- a write to the value or mask of an enabled pattern (no effect);
- while the core is in reset, and for at most 8 pclk cycles after ``rst_core_n`` rises, until the bridge has seen that the core left reset (a read returns 0, a write has no effect).

An access that is in flight when the core reset asserts takes effect at most once, and never after the reset. It ends with PSLVERR if the bridge sees the core reset flag before the core's answer, which holds whenever the reset asserts at least 40 ns before the access would otherwise complete. Closer to the end of the access, the core may already have performed it, and it can then end without PSLVERR. A read then returns what the register held, and a write has taken effect before the reset, which clears it.

Registers
=========

Registers are 32 bits wide, at word addresses. Bits not listed read 0 and ignore writes. Every register resets to 0 with the core reset, except ``ID`` and ``PARAMS``.

====================  ===============  ======  ========  =====================================================
address               name             access  domain    fields
====================  ===============  ======  ========  =====================================================
0x000                 ID               RO      constant  ``0x46524C44``
0x004                 PARAMS           RO      constant  [3:0] TRIG_PATTERNS
0x008                 CTRL             RW      clk_core  [0] VIDEO_EN, [1] PACKET_EN
0x00C                 STATUS           RO      clk_core  [0] LOCKED
0x010                 SNAPSHOT         WO      clk_core  [0] TAKE, [1] CLEAR; reads 0
0x020                 LOCK_LOSS        RO      clk_core  snapshot of the lock-loss count
0x024                 RESERVED_GROUPS  RO      clk_core  snapshot of the reserved-group count
0x028                 ISLAND_TRUNC     RO      clk_core  snapshot of the truncated-packet count
0x02C                 LANE_OVERFLOW    RO      clk_core  snapshot of the characters dropped at full lane FIFOs
0x030                 VIDEO_WORDS      RO      clk_div2  snapshot of the video words written
0x034                 VIDEO_DROP       RO      clk_div2  snapshot of the video words dropped at a full buffer
0x038                 PACKETS          RO      clk_div4  snapshot of the packets corrected
0x03C                 PACKET_DROP      RO      clk_div4  snapshot of the packets dropped at a full buffer
0x040                 CORRECTED        RO      clk_div4  snapshot of the packets with some code corrected
0x044                 UNCORRECTABLE    RO      clk_div4  snapshot of the packets with some code uncorrectable
0x048                 TRIGGERS         RO      clk_div4  snapshot of the trigger events
0x080                 TRIG_ENABLE      RW      clk_div4  [TRIG_PATTERNS-1:0] pattern enables
0x084                 SEQ_CTRL         RW      clk_div4  [1:0] LAST, the last sequencer stage,
                                                         [4] METADATA, Audio Metadata packets also match
0x088                 SEQ_STATE        RO      clk_div4  [1:0] the current sequencer stage
0x090 + 4s, s = 0..3  SEQ_STAGE        RW      clk_div4  [TRIG_PATTERNS-1:0] patterns that advance stage s
0x400 + 0x40p + 4w    VALUE            RW      clk_div4  pattern p value, bits 32w+31 to 32w (w = 0..7)
0x420 + 0x40p + 4w    MASK             RW      clk_div4  pattern p mask, bits 32w+31 to 32w (w = 0..7)
====================  ===============  ======  ========  =====================================================

Value and mask are 248 bits, so word 7 holds bits 247:224 in its bits 23:0.

Audio Metadata match
--------------------

While ``SEQ_CTRL.METADATA`` is 1, a corrected packet with HB0 = ``0x0D`` (Audio Metadata) is an audio packet for every pattern. The other rules of the match stand: a packet with an uncorrectable header never matches, and an uncorrectable subpacket blocks a pattern whose mask selects a bit of it. While METADATA is 0, which is its value after the core reset, only the audio sample types match, as in release 1.1, which reads bit 4 as 0 and ignores its write. A write of ``SEQ_CTRL`` sets LAST and METADATA together, so software that changes one field writes the other with its current value.

Counters and snapshots
----------------------

Every counter is 32 bits, wraps, and counts in its own domain. A register write takes effect between its setup phase and PREADY. A counter counts its event at most 28 clk_core cycles after the characters that cause it have all arrived at ``frl_data``, while the lane FIFOs hold no backlog. A write of ``SNAPSHOT`` with TAKE set copies every counter into its snapshot register, which the counter addresses read. Each counter is copied at its own domain's next edge, so the snapshot of a counter on clk_div4 may include events of up to three clk_core cycles more than that of a counter on clk_core. With CLEAR set as well, each counter restarts at the same edge: an event at that edge is counted in the new count and not in the snapshot, so no event is lost. CLEAR without TAKE clears the counters without a snapshot.

Requests that meet
==================

===========================================  ==================================================================================
meeting                                      outcome
===========================================  ==================================================================================
APB access against the running core          Control and pattern registers take effect at one clk_core or clk_div4 edge, between two
                                             packets: a packet is compared with the pattern entirely before or entirely after a
                                             write. A counter read returns its last snapshot.
pattern write against a match                A write to an enabled pattern is refused with PSLVERR. A pattern is enabled and disabled
                                             between two packets. Every write to TRIG_ENABLE, SEQ_CTRL or SEQ_STAGE returns the
                                             sequencer to stage 0.
METADATA write against arriving packets      Each packet is matched entirely with the old or entirely with the new value, and every
                                             packet whose last character arrives after the write has completed sees the new value.
                                             The write returns the sequencer to stage 0.
buffer read against a write                  Never on one address in one cycle: a read of a slot comes at least one clk_core cycle
                                             after its write edge, and a write at least one cycle after the slot's last read.
full buffer                                  The whole incoming word or packet is dropped and counted; the buffer's content is kept.
capture enable changed while items wait      Only the writes are enabled; items already in a buffer are drained.
counter event at a snapshot edge             Not in the snapshot. It is counted in the new count (with CLEAR) or in the counter.
core reset against an APB access             Effect at most once and never after the reset; PSLVERR unless the core answered first.
APB reset against an access                  The access is lost without a response; the core completes it once or not at all.
two trigger events in adjacent clk_div4      Two pulses on ``trig_out``, four clk_core cycles apart.
cycles
===========================================  ==================================================================================
