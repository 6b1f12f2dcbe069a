====================================
Albacore-IQC interface specification
====================================

Albacore-IQC has one clock, one reset and two data interfaces: the converter
link on the west edge, which carries samples, configuration packets and read
responses, and the phase output on the east edge. Everything that verification
needs to know at the ports is specified here. The arithmetic behind the results
is in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - south
     - 125 MHz in operation (it may stop in either level), 25 MHz in scan shift
   * - rst_n
     - in
     - 1
     - south
     - reset, active low, at least 2 clk cycles, from a flip-flop on clk in release 2.1 (Reset)
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable, 0 in operation
   * - test_mode
     - in
     - 1
     - south
     - scan test, 0 in operation
   * - scan_in
     - in
     - 8
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - south
     - scan chain outputs
   * - dc_valid
     - in
     - 1
     - west
     - a word is on dc_data
   * - dc_sop
     - in
     - 1
     - west
     - with dc_valid and not dc_cfg, the first bin pair of a pulse
   * - dc_cfg
     - in
     - 1
     - west
     - with dc_valid, dc_data holds a configuration word
   * - dc_data
     - in
     - 48
     - west
     - bin pair {q1, i1, q0, i0}, 12-bit two's complement each, or a configuration word
   * - dc_rsp_valid
     - out
     - 1
     - west
     - a response word is on dc_rsp_data
   * - dc_rsp_last
     - out
     - 1
     - west
     - with dc_rsp_valid, the last word of a response
   * - dc_rsp_data
     - out
     - 16
     - west
     - response word, 0 when dc_rsp_valid is low
   * - dc_ready
     - out
     - 1
     - west
     - initialization is done and words are accepted
   * - ph_valid
     - out
     - 1
     - east
     - a bin pair's results are on the ``ph_`` data ports
   * - ph_phase0, ph_phase1
     - out
     - 16 each
     - east
     - unwrapped phase of the even and of the odd bin, unsigned, 4,096 LSBs a turn
   * - ph_amp0, ph_amp1
     - out
     - 12 each
     - east
     - amplitude of the even and of the odd bin

All inputs are sampled at the rising edge of clk, and all outputs change only
after it. Every ``dc_`` input goes straight to a flip-flop, and every output
comes from one, in release 2.1 through a gate that rst_n clears (Reset). The
``ph_`` data ports are 0 in every cycle in which ph_valid is low, and so are
dc_rsp_data and dc_rsp_last when dc_rsp_valid is low.

Samples and results
===================

A word is a sample when dc_valid is high and dc_cfg is low. A pulse opens with a
sample that has dc_sop high and continues with one sample in every following
cycle, carrying bin pairs 0, 1, 2 and so on. The first cycle without a sample
closes it. A pulse has 1 to 1,024 pairs and is followed by at least 64 cycles
without a sample.

For each accepted pair, ph_valid is high 15 cycles later: if the phase
processor samples dc_sop of pair 0 at one clock edge, it samples ph_valid with
that pair's results at the 15th edge after it. Results leave in pair order,
with no gap inside a pulse.

Configuration packets
=====================

A configuration word has dc_valid and dc_cfg high (dc_sop is then ignored).
Bits [47:44] of the first word hold the opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Words
     - Fields
     - Response
   * - 0x1
     - register write
     - 1
     - [39:32] index, [31:0] data
     - none
   * - 0x2
     - register read
     - 1
     - [39:32] index
     - 2 words: data[15:0], data[31:16]
   * - 0x3
     - memory write
     - 2
     - word 0: [43:40] macro, [24:16] address, [15:0] data[63:48]; word 1: [47:0] data[47:0]
     - none
   * - 0x4
     - memory read
     - 1
     - [43:40] macro, [24:16] address
     - 4 words: data[15:0], [31:16], [47:32], [63:48]

Unused field bits are ignored. The second word of a memory write must come in
the cycle right after the first, as a configuration word. The macro field is
{lane, bank, role} with role 0 for coef, 1 for rec_lo and 2 for rec_hi. Role 3
is invalid. The memory address of bin b is b >> 2, its lane b mod 2 and its
bank (b >> 1) mod 2. Word layouts are in the specification (Memory words).

Responses leave on dc_rsp_data one word a cycle, low half first, with
dc_rsp_last on the final word. Packets are executed and answered one at a time,
in the order they arrived, so a read's response also shows that every earlier
packet has been executed.

Queue
-----

Accepted packets wait in a queue of four. A register access executes at once
when it reaches the head. One that finds the queue empty executes at the second
clk edge after the edge at which the port samples its word (in the cycle that
ends there). A write takes effect at that edge, and a read returns the value
that the register holds before it. A register read puts its first response
word on dc_rsp_data at the edge at which it executes, and its second, with
dc_rsp_last, at the next edge. A read of CORR_SAT0 or CORR_SAT1 clears the
counter in the cycle in which it executes, so a read that waited behind other
packets clears it later than it arrived.

A memory access executes at the edge at which the macro samples it. That is
the first edge at which the access is at the head and the memories are free,
which means that the lanes hold no pair (the last pulse has been written back)
and the fit engine is idle. A memory read puts its four response words on
dc_rsp_data from the second edge after that on, one an edge. With the fit
engine on and pulses at the minimum gap, the memories can first be free in the
last cycles of a gap, and an access may wait that long.

A packet is checked when its last word has arrived. A malformed one is dropped
and counted in ERR_PACKET. A well-formed one whose last word the port samples
at edge S enters the queue if fewer than four packets are queued or executing
just after S, the head included. Otherwise it is dropped whole and counted in
ERR_OVERFLOW, and produces no response. A read leaves the queue at the edge
that puts its last response word on dc_rsp_data, and a write at the edge at
which it executes.

Software keeps at most four packets outstanding, and at most three of them may
be writes. A read is outstanding until its last response word, and a write
until a later read has answered. Four outstanding writes would leave no room
for the read that retires them. The link has no backpressure, and this limit is
what keeps the response stream in step with the requests.

Registers
=========

Registers are 32 bits wide. Unlisted indices read 0 and ignore writes. Bits not
listed read 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CONTROL
     - rw
     - 0
     - [0] fit_enable
   * - 0x01
     - K
     - rw
     - 4
     - [3:0] k, the moment weight 2^-k; a write outside 2 to 8 is clamped into it
   * - 0x02
     - FLOOR
     - rw
     - 64
     - [15:0] variance floor in LSB^2; a write of 0 stores 1
   * - 0x03
     - STATUS
     - ro
     - 0
     - [0] initialization done, [1] fit_idle
   * - 0x08
     - FIT_DONE
     - wc
     - 0
     - bins finished by the fit engine, written or guarded
   * - 0x09
     - FIT_FLOOR_I
     - wc
     - 0
     - bins guarded by the var_i floor
   * - 0x0A
     - FIT_FLOOR_RES
     - wc
     - 0
     - bins guarded by the residual floor
   * - 0x0B
     - FIT_SAT_GAIN
     - wc
     - 0
     - results with the gain saturated
   * - 0x0C
     - FIT_SAT_SKEW
     - wc
     - 0
     - results with the skew saturated
   * - 0x0D
     - CORR_SAT0
     - rc, wc
     - 0
     - bins of lane 0 (the even bin of each pair) whose corrected I or corrected Q was saturated
   * - 0x0E
     - CORR_SAT1
     - rc, wc
     - 0
     - bins of lane 1 (the odd bin of each pair) whose corrected I or corrected Q was saturated
   * - 0x10
     - ERR_EARLY
     - wc
     - 0
     - words dropped before dc_ready
   * - 0x11
     - ERR_CFG_IN_PULSE
     - wc
     - 0
     - configuration words dropped inside a pulse
   * - 0x12
     - ERR_SHORT_GAP
     - wc
     - 0
     - samples dropped from pulses that started too soon
   * - 0x13
     - ERR_LONG
     - wc
     - 0
     - samples dropped beyond pair 1,023
   * - 0x14
     - ERR_NO_SOP
     - wc
     - 0
     - samples dropped outside an open pulse
   * - 0x15
     - ERR_OVERFLOW
     - wc
     - 0
     - packets dropped for a full queue
   * - 0x16
     - ERR_PACKET
     - wc
     - 0
     - packets dropped as malformed

Counters are 16 bits in [15:0] and saturate at 0xFFFF. Every counter clears
on any write (wc), and an event in the cycle of the clearing write is not
counted. CORR_SAT0 and CORR_SAT1 also clear when a read of them executes (rc).
The read returns the count held before it, and an event in the cycle of that
read is the first count of the new interval, so the register holds 1 after
it. A read of a counter held at 0xFFFF clears it as well. Reads of the other
counters leave them as they are.

CORR_SAT0 and CORR_SAT1 count every accepted bin of their lane whose
corrected I or corrected Q lay outside [-2048, 2047] before the clamp
(specification, Correction), in either parity bank. A bin whose corrected
value is exactly -2048 or 2047 without clamping is not counted. The
event of a bin whose pair the port samples at edge E0 falls in the cycle that
ends at E6, nine edges before the phase processor samples the pair's ph_valid;
a clearing write that executes in that cycle wins, and the bin is not counted,
while a read that executes in that cycle returns the count without the bin
and leaves the register at 1. The registers came with release 1.1, in which
only a write clears them. In release 1.0 indices 0x0D and 0x0E read 0 and
ignore writes.

A pulse takes the value that K holds just after the edge that samples its
dc_sop. A write to K that executes at that edge applies to the pulse, and a
pulse in flight keeps its k. The fit engine samples FLOOR and
CONTROL.fit_enable at each capture, which is the record's write-back edge
(E14). A write to CONTROL or FLOOR acts on captures at later edges than its
own, and a capture at the edge at which the write executes uses the old
values.

STATUS.fit_idle reads 0 from the edge at which a record is captured until the
fit engine has finished that bin, that is, until its coef word has been
written or, for a guarded bin, until its schedule has ended. It reads 1
otherwise.

Protocol errors
===============

Each error drops words and counts every dropped word (or packet) once, in the
counter named. A dropped sample gives no ph_valid and no record write. An
error is counted at the edge after the edge at which the port samples the word
that causes it (for a packet, its last word), and a clearing write that
executes at that edge wins. The edge at which a missing second word of a
memory write is counted is given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - any word while dc_ready is low (as seen on the port in that cycle)
     - dropped
     - ERR_EARLY
   * - configuration word in the cycle right after a sample
     - dropped, and it closes the pulse; the next configuration word starts a new packet
     - ERR_CFG_IN_PULSE
   * - dc_sop within 64 cycles of the last accepted sample (fewer than 64 idle cycles between)
     - the sop sample and every sample after it until the first cycle without a sample are dropped; the previous pulse closes
     - ERR_SHORT_GAP (each sample)
   * - samples after pair 1,023 of a pulse
     - dropped until the first cycle without a sample
     - ERR_LONG (each sample)
   * - sample without dc_sop while no pulse is open
     - dropped
     - ERR_NO_SOP
   * - packet that arrives while four are queued or executing
     - dropped whole
     - ERR_OVERFLOW (each packet)
   * - unknown opcode, macro role 3, or a memory write whose second word is missing
     - dropped whole (a missing second word leaves the next word to be handled on its own)
     - ERR_PACKET (each packet)

The gap is counted from the last accepted sample of the last accepted pulse.
After reset there is no previous pulse, so the first dc_sop is never early.

Where rules meet:

- Once a pulse is being dropped as short or long, every sample up to the next
  cycle without a sample is counted under that reason, a dc_sop included. So a
  dc_sop right after pair 1,023 counts in ERR_LONG.
- A dc_sop in the cycle right after an accepted sample is a short gap.
- "Right after a sample" covers dropped samples too. A configuration word while
  dc_ready is low counts only in ERR_EARLY.
- A missing second word is known only from the word that the port samples at
  the next edge. When the first word of a memory write is sampled at edge e
  and a word that is not a configuration word, or no word, is sampled at e+1,
  ERR_PACKET counts the packet at e+2. A clearing write that executes at e+1
  is followed by the count, and one that executes at e+2 wins.
- Queue occupancy is taken just after the edge that samples a packet's last
  word (Queue). With four packets queued or executing, a packet whose last word
  is sampled at the edge at which the head leaves enters the queue, and one
  whose last word is sampled at the edge before is dropped as overflow.
  Software that keeps the outstanding limit never meets this.
- A counter's clearing write, and a clearing read of CORR_SAT0 or CORR_SAT1,
  act in the cycle in which the packet executes at the head of the queue,
  which for a packet that waited behind others is later than its arrival. A
  register access behind a register write executes in the cycle after the
  write. One behind a read executes in the cycle in which that read's last
  response word is on dc_rsp_data (dc_rsp_last high).
- The K clamp reads bits [3:0] of the data and the FLOOR zero test bits [15:0],
  so writing 0x10 to K gives 2 and writing 0x10000 to FLOOR stores 1.
- STATUS shows initialization and fit-engine state in the cycle in which the
  read executes.

Meeting cases
=============

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration read or write of a record whose pair is still in the pipeline (for example bins 2,026, 2,046 and 2,047 in the first cycle after a 1,024-pair pulse in which a configuration word is legal, the second idle cycle)
     - the access waits until the lanes have written back the last pair; a read returns the record after this pulse's update, and a write stays
   * - write of K in the first idle cycles after a pulse
     - the pulse in flight keeps its k; the new k applies from the next dc_sop
   * - configuration write to the coef word of a bin that the fit engine has captured and not yet written
     - the configuration write waits until the fit engine is idle, so it lands after the fit result and stays; the next capture of that bin overwrites it
   * - fit result and lane coef read of the same bank in one cycle
     - the fit write waits one cycle; the lane reads the old or new word, and the new word applies from the next pulse at the latest
   * - memory access queued when the next pulse starts
     - the access may still run at the edge that samples the pulse's dc_sop, and that pulse then sees it, because its coef read comes at the next edge (E1). Otherwise it waits until the memories are free again (Queue). Samples are never delayed.
   * - configuration word and sample in the same cycle
     - impossible on the link: dc_cfg marks the word as configuration

To load coefficients that stay, software clears CONTROL.fit_enable, waits for
STATUS.fit_idle, and then writes the coef words.

Reset
=====

In release 2.1, rst_n is driven from a flip-flop on clk and changes from
0.35 ns before to 1.0 ns after the clk edge at the block's clk pin, so a reset
of one instance is timed against the converter and the phase processor, which
keep running. When rst_n falls, every output falls to 0 on a timed path from
the rst_n pin within its own output budget (specification, Interface timing),
and stays 0 while rst_n is low. The registers behind the ports are cleared
asynchronously as well. Earlier releases take rst_n as an asynchronous input
(integration notes, Reset).

While rst_n is low and until dc_ready rises, no word is accepted. The reset
synchronizer holds the block in reset for two more clk edges after rst_n rises,
so words sampled at those two edges are dropped without being counted.
Initialization then takes 512 cycles, and dc_ready rises at the 516th edge
after rst_n rises. Every other word sent while dc_ready is low is dropped and
counted in ERR_EARLY, from the word sampled at the third edge on. A reset
in mid-traffic abandons the pulse in flight and every queued packet and
response, and returns every register and counter to its reset value.

Enabling the fit engine
=======================

Records start at zero, so a moment reaches only 63% of its value after 2^k
pulses. Software sets CONTROL.fit_enable only after at least 8 x 2^k
full-length pulses since initialization (8 x 2^k = 2,048 pulses at k = 8). From
then on the fit engine refreshes every bin in 24 pulses.
