==========================
Albacore-IQC specification
==========================

Albacore-IQC corrects the quadrature imbalance of one polarization receiver of a
distributed acoustic sensing interrogator and extracts phase and amplitude for
every range bin. It takes two bins a cycle from the digital down-converter on
the west edge, and hands unwrapped phase and amplitude to the phase-difference
processor on the east edge a fixed 15 cycles later, with no stall. A fit engine
in the middle of the block keeps each bin's correction coefficients up to date
from running moments of the raw samples.

The block is one flat level on IHP SG13G2 with twelve
RM_IHPSG13_1P_512x64_c2_bm_bist macros, closed at 125 MHz at the slow corner
(1.08 V, 125 C) with hold also at the fast corner. Ports, registers and the
configuration protocol are specified in the interface specification. This
document fixes the arithmetic, the pipeline, the memory schedule, the clocking
and the floorplan.

Main sizes
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Clock
     - ``clk``, 8.0 ns
     - 250 MS/s of complex samples at two bins a cycle
   * - Bins per pulse
     - 2 to 2,048 (1 to 1,024 pairs)
     - up to 2,048 range bins per laser pulse
   * - Pulse gap
     - at least 64 idle cycles
     - converter guarantee
   * - Latency
     - 15 cycles, fixed
     - ``ph_`` flip-flops load at E14, sampled by the processor at E15
   * - Record
     - 128 bits per bin in two macros
     - five moments and the previous phase
   * - Memory depth
     - 512 words per macro
     - 2,048 bins over two lanes and two parity banks
   * - Fit interval
     - 12 cycles (24 with ``RF_ENTRIES`` below 64)
     - 24 multiplies per bin on two multipliers
   * - Refresh
     - 26,112 cycles at the minimum gap
     - 24 pulses of 1,088 cycles
   * - Size
     - 98,005 cells at ``RF_ENTRIES`` = 128 (87,693 logic cells)
     - largest accepted register file (see Size)

Size
----

The plan was about 110,000 cells. The synthesized netlist of the frozen RTL
has 98,005 cells at ``RF_ENTRIES`` = 128, of which 87,693 are logic cells
(buffers and tie cells aside). It falls short because the two lanes came out at
about 12,900 cells each against the plan's estimate of 18,000, and 128 entries
is the top of the accepted range, so the register file cannot make up the
difference. No logic was added to reach the size. The counts by unit at 96 and
128 entries are in the run record "First synthesis and the RF_ENTRIES
size". Release 2.0's RTL synthesizes to 98,438 cells (88,508 logic cells);
its clock gates and per-bank record registers added 288 flip-flops
(run record "release-2.0"). Release 3.0's RTL, synthesized at 7.143 ns,
has 98,734 cells and 10,172 flip-flops (Release 3.0).

Bin mapping
-----------

Link cycle c of a pulse (c from 0) carries bins 2c and 2c+1. Bin b goes to lane
b mod 2 and to parity bank c mod 2, at bank address c >> 1. In any cycle both
lanes work on the same bank and address, and in the next cycle on the other
bank.

Latency
-------

We count edges from E0, the edge at which the ``dc_`` input flip-flops capture a
bin pair. The phase processor samples dc_sop at the same edge, straight from
the converter. The ``ph_`` output flip-flops load the pair's results at E14 and the
processor samples them at E15, so the latency between sampling edges is 15
cycles against the limit of 16. One transport stage may be added before the
record read if the floorplan needs it, and no other, because the record's read
and write must stay an odd number of cycles apart (see Memory schedule).

Lane pipeline
=============

Each lane processes one bin a cycle. Lane 0 takes the even bin (i0, q0) and lane
1 the odd bin (i1, q1) of every pair.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - E0
     - ``dc_`` input flip-flops; pulse tracking, pair counter and bank select; coef address presented
   * - E1
     - lane input register; coef macro samples the read
   * - E2
     - coef data registered at the macro pins
   * - E3
     - bank select of the coefficients, transport to the correction stage; from release 3.0 the offsets are
       subtracted here, from the coef macro's read register (Release 3.0)
   * - E4
     - correction products registered
   * - E5
     - corrected I and Q registered, with the correction-saturation flag (release 1.1)
   * - E6 to E13
     - CORDIC: quadrant fold and iterations 0 and 1 by E6, then two iterations per edge, iterations 14 and 15 by E13
   * - E11, E12
     - raw products i*i, q*q and i*q ready; record macro samples the read at E11, data registered at the pins at E12
   * - E13
     - moment update registered, previous phase registered
   * - E14
     - unwrap; record macro samples the write; ``ph_`` output flip-flops load

Correction
----------

The coefficients of a bin are two offsets (signed, input LSBs), a skew (signed
Q0.11) and a gain (unsigned Q1.11), all 12 bits. With i and q the raw 12-bit
two's complement sample:

- i1 = i - offset_i and q1 = q - offset_q, 13 bits signed
- I = sat12(i1)
- Q = sat12((gain * q1 + skew * i1 + 1024) >>> 11)

where >>> is an arithmetic shift (rounding toward minus infinity) and sat12
clamps to [-2048, 2047]. The +1024 rounds half up. The identity coefficients
are offsets 0, skew 0 and gain 2048.

Correction saturation count
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bin is saturated when i1 or the shifted sum of Q lies outside [-2048, 2047],
that is, when sat12 clamps I or Q. The correction stage registers this flag at
E5 beside I and Q, from the same values (i1 held from E4, and the rounded
sum). The lane presents the flag, qualified by its E5 valid bit, to the
configuration block as its correction-saturation event; the block's counter
CORR_SAT0 (lane 0) or CORR_SAT1 (lane 1) takes it at E6. The counters have
16 bits, saturate at 0xFFFF and are cleared by any write, and a clearing write
that executes in the cycle before E6 wins, as for every other counter. From
release 1.2 a read also clears them. The read's response carries the count
from before its execution, and the next state is the event of that cycle
alone (0 or 1), so no bin is lost between the read and the clear. Each lane
corrects one bin a cycle, so a counter gains at most one a cycle. The flag is a register of
its own, so the corrected values, the CORDIC and the ``ph_`` results are as in
release 1.0, and the latency stays 15 cycles. The counters came after the RTL
freeze, as a functional ECO on the release 1.0 layout (see Release 1.1 ECO),
and their clearing read as a metal-only ECO on release 1.1 (see Release 1.2
ECO).

CORDIC
------

Phase and amplitude come from a CORDIC in vectoring mode on the corrected pair.
All words are two's complement.

1. Fold. If I < 0, then x = -I, y = -Q and z = 2^19; otherwise x = I, y = Q and
   z = 0.
2. Scale. X = x << 4 and Y = y << 4, 18 bits signed (four fraction bits). Z is
   20 bits, in units of 2^-20 turn, and wraps modulo 2^20.
3. For i = 0 to 15: if Y >= 0, then X' = X + (Y >>> i), Y' = Y - (X >>> i) and
   Z' = Z + A(i); otherwise X' = X - (Y >>> i), Y' = Y + (X >>> i) and
   Z' = Z - A(i).
4. Phase, 12 bits (one turn is 4,096 LSBs): phase = ((Z + 128) mod 2^20) >> 8.
5. Amplitude, 12 bits unsigned: amp = min(4095, (X * 39797 + 2^19) >> 20).
   39,797 is 2^16 divided by the CORDIC gain of 16 iterations (1.64676).

X stays below 2^17, so 18 bits hold it with a sign bit to spare. The angle
table A(i) = round(atan(2^-i) / 2pi * 2^20) is:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A(i)
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A(i)
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

A zero input gives a defined phase, the sum of the table (the vectoring rule
takes Y = 0 as positive).

Moment update
-------------

In the same pass the lane updates the bin's exponentially weighted moments of
the raw sample (i, q), before correction. The weight is 2^-k with k from 2 to 8,
the value that the K register held at the pulse's dc_sop. All shifts truncate
toward minus infinity:

- mean_i += ((i << 8) - mean_i) >>> k, and mean_q likewise (20 bits signed, 8 fraction bits)
- pow_ii += (i * i - pow_ii) >>> k and pow_qq likewise (23 bits unsigned)
- pow_iq += (i * q - pow_iq) >>> k (24 bits signed)

Each new value lies between the old one and the new sample term, so no field
can overflow.

Truncation makes every moment settle below its true value by about
(2^k - 1) / 2 of its own LSB, because the discarded fraction averages one half.
The lane keeps the truncating update, and the fit engine adds 2^(k-1) to every
captured moment (see Fit arithmetic).

Unwrap
------

With p the 12-bit CORDIC phase and prev the 16-bit unwrapped phase stored in the
record:

- d = (p - prev[11:0]) mod 4096, taken as a signed 12-bit value in [-2048, 2047]
- new = (prev + d) mod 2^16

new goes to ph_phaseN and back into the record. Both prev and new are
unsigned, so the result runs from 0 to 65,535 and spans sixteen turns before it
wraps to 0. Records start at zero, so the first phase of a bin after reset
unwraps against 0.

Memory words
============

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - coef
     - [11:0]
     - offset_i, signed
   * -
     - [23:12]
     - offset_q, signed
   * -
     - [35:24]
     - skew, signed Q0.11
   * -
     - [47:36]
     - gain, unsigned Q1.11
   * -
     - [63:48]
     - spare, written 0 by the fit engine and initialization
   * - rec_lo
     - [19:0]
     - mean_i, signed, 8 fraction bits
   * -
     - [39:20]
     - mean_q, signed, 8 fraction bits
   * -
     - [63:40]
     - pow_iq, signed
   * - rec_hi
     - [22:0]
     - pow_ii, unsigned
   * -
     - [45:23]
     - pow_qq, unsigned
   * -
     - [61:46]
     - previous unwrapped phase
   * -
     - [63:62]
     - spare, written 0 by the lane and initialization

The lanes ignore the spare bits. The identity coefficient word is
0x0000_8000_0000_0000 (gain 2048 in bits [47:36]).

Memory schedule
===============

Each lane owns six macros: coef, rec_lo and rec_hi for bank 0 and for bank 1.
The macros are single-port, so every access is planned by cycle parity. The
macro samples its request at a clock edge, and its read data is registered at
the macro pins at the next edge, because the macro's clock-to-output of 6.5 ns
at the slow corner leaves no room for logic.

- The lane reads coef at E1, reads the record at E11 and writes it at E14. E14
  and E11 are three cycles apart, so a bank's read and write fall on edges of
  opposite parity and never meet.
- The same bin returns at the earliest 1 + 64 + 1 cycles after its pair, so a
  record is always written back before it is read again.
- The fit engine writes coef of bank p only in a cycle in which its lane does
  not read coef of bank p (the lane's E0 stage holds no pair of bank p).
- Initialization writes every word of all twelve macros after reset, while
  nothing else runs.
- A configuration access runs only when the memories are free: initialization
  is done, no pair is at E0, no lane stage E1 to E13 holds a pair, and the fit
  engine is idle. The last condition puts every configuration write to a coef
  word after any fit result in flight, so the configuration value stays until
  the fit engine captures that bin again.
- A configuration access may run at the edge that samples a dc_sop, because
  the pair enters the E0 stage only at that edge. That pulse then sees the
  access, since its coef read comes at E1.

An assertion in each lane fails if any macro receives two requests on one edge.

Fit engine
==========

Capture
-------

The fit engine captures records from the lanes' write-back stream, one every 12
cycles. Pulses are numbered n = 0, 1, 2 and so on after reset, counting every
accepted pulse. Pulse n has residue r = n mod 24, and the fit engine captures
the records of bins b with b mod 24 = r. Because 24 is even, these bins all
belong to lane r mod 2, at pairs c with c mod 12 = r >> 1, so one record
arrives every 12 cycles. Twenty-four pulses capture every bin once. With
RF_ENTRIES below 64 the interval is 24 cycles, and the same rule applies with
48 in place of 24 and 24 in place of 12.

A record is captured in the cycle in which the lane writes it back, so the fit
engine sees the moments after this pulse's update, with this pulse's k. The
FLOOR register is sampled at the same time. Capture happens only while
CONTROL.fit_enable is set. Clearing the enable stops new captures, and bins
already captured complete.

The latency from capture to the coef write is at most 49 cycles (a schedule of
at most 48 cycles and a register stage in front of the write-back buffer) plus
the wait for a free coef cycle. The last capture of a pulse falls on the
write-back of one of its last pairs, at most 14 cycles after the last sample,
so its result is written at most 63 cycles after the last sample. The 64-cycle
gap puts the next pulse's first coef read at least 66 cycles after it. A bin's new coefficients therefore apply
from the next pulse on.

Enable
------

The fit engine is off after reset, because cleared records give rank-one
statistics. From zero the moments reach 1 - e^-m of their value after m x 2^k
pulses, so software enables the fit engine only after at least 8 x 2^k
full-length pulses (0.9997 settled). Enabling earlier is allowed, and the
coefficients are then wrong until each bin is captured again on settled
moments.

Fit arithmetic
--------------

All values are 32-bit two's complement unless stated. mul(a, b, s) is the
64-bit signed product a * b shifted right arithmetically by s, of which the low
32 bits are kept. bitlen(x) is the position of the highest set bit plus one,
of x taken as an unsigned 32-bit word. shift(x, s) is x >>> s for s >= 0 and
x << -s for s < 0, kept to 32 bits. FLOOR is the 16-bit register value, never
less than 1. Every step is exact, so the reference model and the RTL agree bit
for bit.

1. Load with bias. With b = 2^(k-1):

   - mi = mean_i + b, mq = mean_q + b
   - pii = (pow_ii + b) << 8, pqq = (pow_qq + b) << 8, piq = (pow_iq + b) << 8

2. Second moments about the mean, in LSB^2 with 8 fraction bits:

   - vi = pii - mul(mi, mi, 8)
   - vq = pqq - mul(mq, mq, 8)
   - cv = piq - mul(mi, mq, 8)

3. Offsets: offset_i = sat12((mi + 128) >>> 8) and offset_q = sat12((mq + 128) >>> 8).

4. First floor. If vi < FLOOR << 8, the bin is guarded (var_i floor), and the
   residual floor is not tested.

5. Normalization. L = bitlen(vi | abs(vq)) and sh = L - 15. Then a = shift(vi, sh),
   c = shift(vq, sh) and d = shift(cv, sh), so that a and c are below 2^15.

6. Determinant: D = mul(a, c, 0) - mul(d, d, 0), which is
   (var_i * var_q - cov^2) scaled by 2^(16 - 2 sh).

7. Second floor, var_i * var_q - cov^2 >= FLOOR * var_i in the scaled units:
   f = mul(FLOOR, a, 0), and rhs = f >>> (sh - 8) if sh >= 8, else
   min(f << (8 - sh), 2^31 - 1). If D < rhs, D < 1 or a = 0, the bin is
   guarded (residual floor). With true moments a = 0 gives D <= 0, and only a
   determinant that wrapped past 2^31 on arbitrary record contents reaches the
   last test.

8. Reciprocal square root of D. t = floor((30 - bitlen(D)) / 2), so t is from
   -1 to 14, and n = shift(D, -2t) lies in [2^28, 2^30). The seed is
   r = RSQ(n[29:24]). Two Newton steps, each:

   - u = mul(r, r, 30)
   - v = mul(n, u, 30)
   - w = 3 * 2^28 - v
   - r = mul(r, w, 29)

   r / 2^29 is then 1 / sqrt(n / 2^30).

9. Gain, var_i / sqrt(var_i * var_q - cov^2) in Q1.11:
   g = mul(a, r, 15) and G = (g + 2^(17-t)) >>> (18 - t). If G > 4095, G = 4095
   and the gain is saturated.

10. Reciprocal of a. na = 15 - bitlen(a) and x = a << na, in [2^14, 2^15). The
    seed is y = RCP(x[13:8]). Two Newton steps, each:

    - e = 2^30 - mul(x, y, 15)
    - y = mul(y, e, 29)

    y / 2^29 is then 2^15 / x.

11. Skew, -gain * cov / var_i in Q0.11, from the gain as written:
    h = mul(d, y, 14), z = mul(h, G, 15) and
    S = (2^(14-na) - z) >>> (15 - na). S is clamped to [-2048, 2047], and a clamp
    counts as a saturated skew.

12. The coef word {16'b0, G, S, offset_q, offset_i} is written to the bin's coef
    macro.

A guarded bin keeps its coefficients: nothing is written. The counters
FIT_DONE (every bin finished, guarded or not), FIT_FLOOR_I, FIT_FLOOR_RES,
FIT_SAT_GAIN and FIT_SAT_SKEW are specified in the interface specification.

The results follow from Gram-Schmidt orthogonalization of Q against I:
corrected Q = gain * q1 + skew * i1 has no correlation with I when
skew = -gain * cov / var_i, and has the variance of I when
gain = var_i / sqrt(var_i * var_q - cov^2).

Seed tables
-----------

RSQ(j) = round(2^29 / sqrt((j + 0.5) / 64)) for j = 16 to 63 (entries 0 to 15
are never used, because n >= 2^28). RCP(j) = round(2^36 / (64 + j + 0.5)) for j
= 0 to 63. The values are printed by the script ``scripts/fit_tables.py``:

.. code-block:: text

   RSQ(16..63):
   1057347856 1026693558  998559613  972618566  948599586  926276469
    905458609  885984104  867714429  850530263  834328203  819018128
    804521086  790767575  777696137  765252196  753387102  742057327
    731223792  720851298  710908045  701365222  692196655  683378504
    674889000  666708225  658817909  651201261  643842818  636728315
    629844563  623179354  616721362  610460069  604385689  598489102
    592761802  587195840  581783781  576518662  571393950  566403514
    561541591  556802759  552181909  547674226  543275165  538980433

   RCP(0..63):
   1065418244 1049152317 1033375590 1018066322 1003204040  988769449
    974744351  961111563  947854852  934958867  922409084  910191745
    898293814  886702926  875407347  864395934  853658096  843183764
    832963354  822987745  813248245  803736570  794444818  785365448
    776491263  767815383  759331235  751032533  742913262  734967666
    727190230  719575673  712118930  704815146  697659662  690648007
    683775888  677039180  670433919  663956297  657602648  651369448
    645253303  639250946  633359233  627575130  621895717  616318177
    610839793  605457945  600170102  594973825  589866753  584846611
    579911196  575058383  570286114  565592401  560975320  556433010
    551963669  547565552  543236970  538976288

Datapath and schedule
---------------------

The fit datapath has a register file ``iqc_fit_regfile`` of RF_ENTRIES x 32
flip-flops with seven read ports (four multiplier operands, two adder operands
and one store port to the write-back) and four write ports (the two
multipliers, the adder, and a load port for captured fields, FLOOR and table
seeds). Two 32 x 32 multipliers have a three-cycle latency. One adder unit
also shifts, normalizes (bitlen), compares and saturates. The seed tables are
logic.

A register read feeds a multiplier operand register in one cycle, with bypass
from all four write ports: a value written at an edge can be read in the cycle
before that edge and reach the operand register at the same edge. This is
architectural and is closed in the floorplan, not by pipelining.

``iqc_fit_seq`` runs a modulo schedule held as a table, at an initiation
interval of 12 cycles. The arithmetic above takes 19 multiplies and fits in 24
multiplier slots. Each bin in flight owns a window of 16 register entries, and
a bin's schedule is at most 48 cycles long, so at most four bins are in flight.
Windows rotate over the whole file: bin j uses window j mod (RF_ENTRIES / 16),
so every entry is written and read in sustained operation. 64 entries are the
least for an interval of 12 cycles. With 32 or 48 entries the sequencer runs
the same table at an interval of 24 cycles with captures every 24 pairs.
RF_ENTRIES is a multiple of 16 from 32 to 128.

Write-back
----------

Each lane has a one-entry buffer for a finished coef word and its bank and
address. The buffer is written to the lane's coef macro in the first cycle
allowed by the memory schedule, which is at most one cycle later during a pulse
because the lane alternates banks. Results arrive at most once every 12
cycles, so the buffer never overflows.

Link and pulse framing
======================

A pulse opens at an accepted dc_sop sample and stays open while every following
cycle carries a sample. It closes at the first cycle without a sample, or after
its 1,024th pair. Samples outside an open pulse are dropped and counted, with
no ph_valid and no record write. The protocol errors and their outcomes are
specified in the interface specification.

The pair counter c restarts at 0 at every accepted dc_sop. k is staged, the
value of the K register at the accepted dc_sop applying to the whole pulse.

Reset and initialization
========================

rst_n is asserted asynchronously and released through a two-stage synchronizer
(``iqc_reset_sync``). Its minimum assertion is 2 clk cycles, which clears every
control flip-flop (all are reset asynchronously) and gives the synchronizer two
edges to settle. Data pipeline registers without reset are made harmless by
cleared valid bits.

Every output leaves its flip-flop through an AND gate with rst_n itself (the
output clear gate), so the ports go low as rst_n falls, on paths that start at
the rst_n pin and pass no register. The chip drives rst_n from a flip-flop on
clk (integration notes, Reset), and the constraints time rst_n from the clk pin
(Interface timing), so a reset's assertion reaches every port at a timed point
after a clk edge, within that port's budget, while the converter and the phase
processor keep running. The registers behind the ports clear through the
synchronizer and its tree at a moment that no check times, but the gates
already hold the ports low then. Releases 2.0, 2.0-C, 3.0 and 3.1 have no
output clear gates, and their ports clear through the registers' own resets.

A reset alone in mid-traffic abandons the pulse in flight: pairs in the
pipeline produce no ph_valid and no record write that is visible later, because
initialization then rewrites every macro word. After the reset is released, the
initialization writes identity coefficients to every coef word and zero to
every record word of all twelve macros, one address per cycle, in 512 cycles.
dc_ready rises after the last write, and every word that arrives before it is
dropped and counted (see the interface specification). The control registers
and counters return to their reset values.

Clocks, clock gating and scan
=============================

``clk`` is the only functional clock. The clock gates are ``iqc_clock_gate``
around sg13g2_slgcp_1, with scan_en on the test enable. We gate each register
file entry on its write enable, each lane pipeline when no pair is in it, and
the fit datapath when the engine is idle. From release 2.0 every group of eight
or more flip-flops with an exact load condition has a gate of its own (see
Power), and no gate is driven by another gate's clock.

Clock tree targets, at the slow corner:

- the SRAM clock pins inside the window of advance that their own paths
  allow (see SRAM clock window); a delay cell goes at any pin that still fails
- ``ph_`` port registers within 300 ps of the mean register arrival; the ``dc_``
  port registers are placed by the link's budget from the clk pin (Interface
  timing) and listed for sign-off as clocked apart
- at most eight loads per driver (the library's fanout limit)
- gated and free branches balanced to the same arrival

The SRAM clock pins hang on a tree of their own, built from the clk pin by
hand, whose trunk runs north above the pin in line with the macro channels,
since no wire crosses a macro row on Metal1 to Metal4. Every clock net is
routed on Metal4 and Metal5, which have a quarter to two fifths of the
resistance of Metal2 and Metal3. The ``dc_`` output registers take their clock
from a buffer of the register tree near them, through a tap and a buffer for
each eight, and drive their output clear gates alone. The ``dc_`` window from
the clk pin (2.56 ns) less about 0.7 ns from clock pin to port bounds them
from late, and setup into them from early. The tree stage aims them at
1.53 ns at the slow corner (or 0.22 ns ahead of the register mean, if that is
earlier), and the finish gives their tap a weaker drive on the routed layout,
which moves them a little later with only the tap's two nets routed again.
The routed tree, with clk driven as sign-off drives it, comes about 0.18 ns
later than the tree stage's estimate and not evenly, so a change at the tree
stage moves both ends by more than that (run record "power-2.0"). Releases
2.0 and 2.0-C, whose link counts from the mean, aimed them 0.22 ns and
0.19 ns ahead of the mean, no later than 1.90 ns, inside the 300 ps target. A branch of their own from the clk pin ran
2.5 mm to the west edge and moved by up to 0.3 ns against the register tree
from one layout to the next, so it is no longer used.

Scan is full, with eight chains stitched by location after global placement.
scan_in and scan_out are on the south edge, and shift runs at 25 MHz. In shift
mode (test_mode = 1) rst_n drives the flip-flops straight, bypassing the
synchronizer, and the macros' A_MEN is held low. No chain ends on the
synchronizer's first stage.

SRAM clock window
-----------------

The macros sample their requests at A_CLK with a long input hold, and their
read data is registered at the pins one cycle later, so we clock them ahead of
the registers. The advance of an SRAM clock pin is the mean register clock
arrival less the pin's own arrival, both taken midway between early and late.
It is bounded from both sides:

- below, by the hold of the macro inputs (A_ADDR, A_DIN, A_MEN, A_WEN, A_REN)
  at the fast corner
- below, by the read path from A_DOUT to the data registers at the slow corner
- above, by the setup of the same inputs at the slow corner, because an earlier
  macro clock shortens the cycle of the paths that drive them

A_BM is tied high in the wrapper and has no path. The macro's Liberty values at
0.107 ns slew on A_CLK and on the data pin, rise and fall, in ns:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - A_ADDR
     - -0.73, -0.60
     - 0.85, 0.70
     - 0.34, 0.28
   * - A_DIN, A_BM
     - -0.87, -0.77
     - 0.99, 0.87
     - 0.37, 0.32
   * - A_MEN
     - 0.32, 0.45
     - 0.38, 0.38
     - 0.18, 0.16
   * - A_WEN
     - 0.31, 0.44
     - 0.37, 0.38
     - 0.17, 0.16
   * - A_REN
     - -0.07, 0.12
     - 0.41, 0.41
     - 0.18, 0.17

A_CLK to A_DOUT takes 6.48 ns (rise) at the slow corner and 2.37 ns at the fast
corner, into 0.01 pF.

The table gives the worst path of each kind on route-3, the layout of commit
94fca6f signed off as signoff-3, with the flow's extracted parasitics at each
corner. The delays include the 5% early and late derates, and the uncertainty
is the constraints' 0.05 ns for hold and 0.24 ns for setup. Times are in ns
from the clk edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Input hold, fast
     - Input hold, slow
     - Read setup, slow
     - Input setup, slow
   * - Path
     - u_fit.u_writeback.fit_coef[1] to A_DIN[1], lane 0 coef bank 1
     - u_fit.u_writeback.fit_coef[63] to A_DIN[15], lane 1 coef bank 1
     - A_DOUT[24], lane 1 coef bank 1, to its rdata[24] register
     - lane 0 tag[13][4] to A_WEN, lane 0 rec_hi bank 0
   * - Launch clock
     - 0.787
     - 1.768
     - 0.892 (SRAM pin)
     - 2.106
   * - Data path
     - 0.326
     - 0.828
     - 6.802
     - 5.978
   * - Capture clock
     - 0.435 (SRAM pin)
     - 0.892 (SRAM pin)
     - 9.775
     - 8.811 (SRAM pin)
   * - Uncertainty
     - 0.050
     - 0.050
     - 0.240
     - 0.240
   * - Liberty check
     - hold 0.384
     - hold 0.947
     - register setup 0.326
     - setup 0.435
   * - Slack
     - 0.244
     - 0.707
     - 1.515
     - 0.053
   * - Slack at the slow corner
     - 0.513
     - 0.707
     - 1.515
     - 0.053
   * - Bound on the advance
     - at least 1.096 - 0.513 = 0.58
     - at least 1.096 - 0.707 = 0.39
     - at least 1.096 - 1.515 = -0.42
     - at most 1.162 + 0.053 = 1.21

We move the SRAM tree as a whole, so the least-advanced pin (1.096 ns) can come
later by the worst hold or read slack, and the most-advanced pin (1.162 ns)
earlier by the worst setup slack. A slack at the fast corner is taken at the
slow corner in the ratio of the SRAM tree's insertion delay at the two corners
(0.836 / 0.397 = 2.11), because the advance is set in that tree. The derates are
inside the slacks. A change of the tree's delay carries 5% more or less of
itself, which moves an end by under 0.03 ns.

The window of route-3 is 0.58 to 1.21 ns at the slow corner, and its twelve
pins are built at 1.10 to 1.16 ns:

- The high end binds first, with 0.053 ns to spare. It is set by the lane's
  write enable into rec_hi, which reaches the macro from the tag pipeline
  through a buffered fanout.
- Of the lower bounds, input hold at the fast corner binds, on the coef macros'
  A_DIN from the fit engine's write-back registers, with 0.51 ns to spare.
  Hold at the slow corner gives 0.39 ns and does not bind.
- The read path does not bind. It meets with the SRAM clock pins up to 0.42 ns
  behind the register mean, because its data registers stand at the pins.

The layout figures check computes the window from each layout's own slacks at
both corners and fails when the built pins leave it or an end cannot be
computed. Its run on route-3 is the run record "SRAM clock window of route-3".
On route-5, the released layout, the window is 0.59 to 1.37 ns and the pins
are built at 1.04 to 1.13 ns, 0.45 ns inside the low end and 0.24 ns inside the
high end (layout figures of release-1.0).

Interface timing
================

The converter registers neither side of the link, so the ``dc_`` ports get 5.2 ns
(65%) of input and output delay and 2.8 ns remain inside the block. The ``ph_``
outputs get 3.6 ns (45%). Every ``dc_`` input is captured by a flip-flop at its pin,
and every output comes from a flip-flop, through its output clear gate in
release 2.1.

The converter's own clock is not balanced to this block's registers, so the
constraints count the ``dc_`` budgets from the clk pin, with a minimum delay of 0.
A ``dc_`` output flip-flop's full insertion delay counts against the 2.8 ns
window, less the 0.24 ns of setup uncertainty, and every ``dc_`` input must stay
at its flip-flop until that flip-flop's clock has arrived, which hold repair
gives the input paths. The ``ph_`` budget counts from the mean clock arrival at
the registers, because the chip clocks the phase processor at that mean.

rst_n comes from a flip-flop on clk in the chip and is timed from the clk pin as
well. It may change from 0.35 ns before to 1.0 ns after the edge at the pin
(4.375% and 12.5% of the period), which leaves the chip room for its clock
skew to that flip-flop and the flip-flop's clock-to-output delay. Its paths
through the output clear gates are held to the budget of every ``dc_`` and
``ph_`` output, and its release at the synchronizer to recovery and removal.
The ``dc_`` outputs bound both ends. Their ports lie up to 3.7 mm of wire from
the rst_n pin, and the latest change leaves 1.56 ns from that pin to them at
the slow corner, while a change before the edge must not reach them inside the
converter's hold at the fast corner. The locked limits of the 125 MHz block give
rst_n this window from the clk pin as its budget in the functional mode.

The constraints take these references from ``LINK_REFERENCE`` (pin or mean) and
``RESET_REFERENCE`` (pin or async). The 125 MHz block and its derivative in the
checkout take pin for both. Releases 2.0, 2.0-C and 3.0 counted the ``dc_``
budgets from the register mean and bounded rst_n as an asynchronous input into
the synchronizer, and release 3.1 counts the link from the pin with rst_n
asynchronous (see Release 3.1).

Floorplan
=========

The outline was fixed at RTL freeze from the synthesized standard cells with
scan flip-flops plus the twelve macros at 62% of the core:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after the scan swap, 128 register-file entries
     - 1.483 mm2
   * - twelve macros, 784.48 um x 191.34 um each
     - 1.801 mm2
   * - core at 62%
     - 3.284 / 0.62 = 5.30 mm2
   * - core at 1.6 to 1
     - 2,912 um x 1,822 um (site and row grid)
   * - die, with 20 um from die to core on every side
     - 2,952 um x 1,860 um, 5.49 mm2

The first floorplan was 3,150 um by 1,970 um (6.21 mm2) at 54.7% starting
utilization. A macro has all its pins on one long edge.

From north to south:

1. Row N1, lane 0 bank 0, against the north edge, pins facing south (R0).
2. Lane 0 region, 130 um of open floor.
3. Row N2, lane 0 bank 1, pins facing north (MX).
4. Middle band, 795 um: the fit engine, with the register file at the centre,
   the adder, sequencer and write-back to the west and the two multipliers to
   the east, as placement puts them.
5. Row S2, lane 1 bank 1, pins facing south (R0).
6. Lane 1 region, 130 um.
7. Row S1, lane 1 bank 0, against the south edge, pins facing north (MX).

The four rows take 4 x 191.34 = 765 um of the core's height, and the rest is
shared between the lane regions and the middle band by wiring density. The
register file's read multiplexers set the band's density. A lane of about
12,900 cells needs about 0.1 mm2 of row inside its region once the macros'
halos are taken off, the rest of its logic standing in the side columns.

The first frozen floorplan had 200 um lane regions and a 657 um band. There,
the lanes filled their rows to 30% and the fit engine filled the band to 72%,
and the global route overflowed by about 7,500 tracks over the register file
(run record "Routing headroom and setup margin of route-4"). With 130 um
regions the band holds the fit engine at about 62% and the lanes fill their
rows to about 43%. Regions of 110 um moved the overflow into the lanes.

Each row holds coef, rec_lo and rec_hi from west to east, with 50 um channels
between macros and placement blockage in them. A row is 3 x 784.48 + 2 x 50 =
2,453 um long, and the rows are centred, which leaves side columns of 249 um to the die edge.
The west column holds the link input flip-flops, configuration and responses,
the east column the ``ph_`` output flip-flops. Capture buses reach the fit engine
around the east ends of rows N2 and S2, coefficient writes leave it around the
west ends. The south pins sit in a channel of row S1 next to the die centre, so
the clock trunk runs north through that channel.

The macros block Metal1 to Metal4. Signals use Metal1 to Metal5, and Metal5 over
the macros only between the power straps there.

Power grid
==========

Metal1 rails, TopMetal1 straps upright and TopMetal2 straps across, and Metal5
straps over each macro joining its Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
to the grid. The block's supply pins are its TopMetal2 straps, fed only where
they meet the west and east edges. Static drop is at most 3% per rail, current
density stays within the technology LEF's DC limits, and TopMetal2 lines over
5 um wide keep 5 um to any neighbour that runs beside them for over 50 um
(TM2.bR).

Power
=====

Release 1.2 was signed off at 166.3 mW on the testbench's workload at the
typical corner, and release 2.0 must reach 150.0 mW with the same function at
every port in every cycle. The run record "power-1.2" takes release 1.2's
power apart by kind, unit and function; the run record "power-2.0" gives each
change's predicted and measured saving and the breakdown after.

Where the power goes
--------------------

The twelve SRAMs take 76.3 mW, and their enables equal the accesses that the
function needs: a read and a write of each record a bin, a read of its
coefficients, and the initialization and fit writes. The clock network took
17.0 mW, the flip-flops 35.4 mW and the rest of the logic 37.6 mW. Three
patterns stood out:

- flip-flops loaded every cycle whose value seldom changes: the configuration
  block (684), the SRAMs' read-data registers (768, of which each bank reads
  every other cycle), the sequencer and the write-back;
- wide buses that toggle in cycles when nobody uses them: the register file's
  four write buses, which fan out to all 128 entries, the multiplier and
  adder operands, the record bus toward the fit capture, and each record
  macro's data inputs, which followed the bus of both banks;
- leaves of the clock tree built of sg13g2_buf_8 for eight pins each.

The repair buffers' 20 mW is mostly the switching of the long wires that they
drive, which removing them would move to their drivers, so the buffers
themselves were not a target.

Budget
------

=================================================  =========  ==========
Change                                             Predicted  Measured
=================================================  =========  ==========
Configuration registers gated by group             4.3        2.8
SRAM read-data registers load only after a read    3.4        2.3
Register-file write buses still without a write    3.0        1.2
Multiplier and adder operands held when unused     1.8        1.7
Capture's record bus still outside captures        1.8        1.5
Write-back and sequencer registers gated           1.0        1.5
Clock tree leaves of small cells                   3.0        3.9
Per-bank record write data (added)                 4.0        2.2
Slack above the margins given to power (added)     --         0.8
=================================================  =========  ==========

All figures in mW. The predictions of the first seven sum to 18.3 mW
(148.0 mW). Each measured figure is the change of the breakdown line that the
change goes after, from release 1.2 to release 2.0, except the clock tree
leaves (trial t1, on release 1.2's RTL) and the slack given to power (trial
so_t3 against so_20a); the gates' leaves fall into the clock tree's line,
which went from 16.8 to 10.3 mW. Release 2.0 measured 148.25 mW, 18.1 mW
less than release 1.2 (run record "power-2.0").

Changes
-------

Every change keeps each register's value in every cycle in which anything
reads it, so the ports see the same values in every cycle. The port
comparison runs the testbench's eleven runs on release 1.2's RTL and release
2.0's side by side and compares every output port at both clock edges of
every cycle.

- Clock gates (``iqc_clock_gate``, test enable on scan_en) on every group of
  eight or more flip-flops whose load condition is exact: configuration queue
  entries by their push, counters by their clear, read clear or event, held
  words, control and response registers by their load; the SRAMs' read-data
  registers by a registered read strobe, because A_DOUT changes only after a
  read; the sequencer's per-unit fields by their valid bits and per-slot
  fields by the slot's start; the multiplier and adder stages by their issue;
  the write-back stage, offsets and lane buffers by their loads. Gates whose
  registers have a reset also open while rst_n is low.
- No register sits behind two gates. The multipliers' and adder's stage gates
  take the free clock with the datapath's enable folded into theirs. Cascaded,
  they were the deepest sinks of the tree, and the tree builder took every
  register 0.3 ns later to match, which moved the ``dc_`` outputs' window.
- The adder's write bus is 0 outside its writes, the multipliers' write buses
  change only with a result, and an idle unit keeps its read addresses, so the
  register file's write decode and read multiplexers see no change in cycles
  that do not use them.
- Each lane's record bus toward the fit capture is 0 except in the cycles in
  which the capture can take that lane's record, decided from the capture's
  residue and match registers.
- Each parity bank of a lane has its own record write-data registers (the
  next moments and the unwrapped phase), loaded only before that bank's
  write, so a record macro's A_DIN changes only when it writes. The record
  bus to the capture and the phase output take the set of the bank being
  written.
- The register tree's leaves are small inverters and buffers
  (sg13g2_inv_2, inv_4, buf_2, buf_4) under the strong cells of the upper
  levels, within the clock slew limit.
- The layout tool gives setup slack above its repair margins to power. The
  worst setup at the slow corner must stay at +0.100 ns or more, for the next
  metal-only change.

Not made: holding A_REN low outside reads would lower sign-off's estimate of
the coefficient macros by about 2 mW each while the macro's own table gives
0.35 pJ for a cycle with A_REN high and no access, so that saving would be
the estimate's alone. The lane pipeline's registers take a new bin in every
cycle of a pulse, and the lanes are busy 93% of the workload, so they stay
behind their one gate each. The ``dc_`` and ``ph_`` port registers launch at
the pins, and stay ungated.

Release 1.1 ECO
===============

Release 1.1 adds the correction-saturation counters (interface specification,
Registers) after the RTL freeze. We make it as a functional ECO on release
1.0's routed layout, so that the floorplan, the clock tree, the placement of
every cell of release 1.0 and most of its wiring stay as signed off.

The frozen design's RTL and scripts stay as they are in release 1.1's commit,
so its full flow rebuilds release 1.0, and its final DEF must have the SHA-256
sum recorded at that release. The layout flow repeats exactly at a fixed thread count, so any
difference stops the build. The RTL and testbench change is a patch, which
make applies to a copy of the project, and the ECO runs in that copy with a
sign-off configuration of its own. The ECO stage then:

1. removes the fill, which the finish puts back;
2. patches the netlist: the patched RTL is synthesized with the same script and
   given the start's scan flip-flops, cell sizes and chains, and the router's
   patch brings the cones of the new and changed registers (the two counters,
   the saturation flags and the response data) into the layout, matching
   registers by name, and removes the gates left without a load;
3. places the new cells in free sites near their logic with every cell of the
   start locked;
4. hangs each new flip-flop on a leaf of its clock within 80 um that drives
   fewer than eight loads, the library's limit, or else gathers up to eight of
   them under a new leaf buffer beside them, fed from a branch of the tree that
   has room; longer leaf wires broke the clock-pin slew limit of 150 ps;
5. makes the new flip-flops scan flip-flops and joins each to the chain of the
   nearest flip-flop of the start, right after it;
6. adds the spare cells (below);
7. repairs transitions (0.6 ns), setup and hold on the new cells and nets
   only, with every cell of the start held dont_touch;
8. routes the changed nets incrementally and repairs the routed timing in the
   same way.

The finish then fills, extracts and reports as in the full flow. Sign-off
compares the result with the start under [frozen]: ports, pins, pin order,
outline, placement and the clock tree must be unchanged, except for the new
flip-flops as clock sinks, the new leaf buffers, the spare flip-flops and the
gates that the patch removed, each of which is named in the sign-off
configuration.

Spare cells
-----------

The next fix should need metal only. Fifty groups of spare cells stand on the
floor that holds logic: eight in each lane region, eighteen in the middle band
(six across, three deep) and eight in each of the west and east columns. A
group holds a two-input NAND, NOR, AND, OR, XOR and multiplexer, an inverter,
a buffer (drive 2) and a scan flip-flop with reset, and a tie-low cell that
holds every input. The gates and tie cells are dont_touch. The flip-flop's
clock, data and reset are tied low, so it is no clock sink, and it is left
free for the tree builder of a later fix.

Release 1.2 ECO
===============

Release 1.2 makes CORR_SAT0 and CORR_SAT1 clear when a read of them executes
(interface specification, Registers). The gain control reads the counters once
per control interval, but its clearing write reaches the block only between
pulses, one or more pulses after the read, so every bin that clipped in
between was lost. A counter that clears at its read loses none.

Release 1.1's base layers stand as a chip would have committed them to masks,
so the change is made in metal only, with the spare cells that release 1.1
placed. The start is release 1.1 rebuilt from the committed files (release
1.0's flow, then the release 1.1 ECO), and its final DEF must have the SHA-256
sum recorded at release 1.1. The RTL and testbench change is a second patch,
applied after release 1.1's in a copy of the project.

For each counter the change needs three gates:

- a NAND of the register read strobe and the counter's index decode, which is
  the active-low read clear;
- an AND of that and the active-low write clear, which now drives the
  counter's clear in both polarities, so that a read zeroes bits 15 to 1 as a
  write does;
- a multiplexer on bit 0, which passes the counter's next bit 0 unless a read
  clears it, and then the event of that cycle, so that an event in the read's
  cycle counts 1.

Lane 1's event exists only inside the counter's incrementer, so a fourth gate,
an AND of the lane's E5 valid bit and its saturation flag, makes it again.
The stage takes for each gate the unused spare of the same function nearest
the cells that its nets join, moves the pins that the change rewires, and
routes every net whose pins changed again whole, with an incremental global
route and detailed routing on Metal2 to Metal5 (Metal1 for pins). No cell is
added, removed, moved or resized, the fill stays, and every start cell keeps
its place, so only metal and via shapes change. Sign-off compares the result
with the start under [frozen], keeping ports, pins, pin order, outline, base
layers and the clock tree with nothing excepted, and proves the routed netlist
equal to the new RTL. A layer-by-layer comparison of the two GDS files lists
the masks that the change touches, and fails on any base layer.

Release 2.0
===========

Release 2.0 is a new full layout of release 1.2's RTL with the changes of
Power, which need new cells and a new clock tree and so cannot be made as an
ECO on release 1.2's database. It replaces release 1.2 in the chip without a
change there: its sign-off keeps release 1.2's ports, pin shapes, pin order
and outline under [frozen], against release 1.2's final DEF rebuilt from its
release commit. The floorplan, the power grid and the clock plan are release
1.2's, but for the leaves of the register tree and the aim of the ``dc_``
output registers (Clocks, clock gating and scan). Fifty spare groups are
placed again by region, after the scan chains are stitched, and the eight
chains hold 1,271 flip-flops each.

Each release's netlist goes with one RTL:

=======  ===================================================  ==========================
Release  RTL                                                  Netlist
=======  ===================================================  ==========================
1.0      release 1.0's commit, ``rtl/``                       release 1.0's full flow
1.1      release 1.1's commit, ``rtl/`` with its first patch  ECO on release 1.0
1.2      release 1.2's commit, ``rtl/`` with both patches     metal-only ECO on 1.1
2.0      release 2.0's commit, ``rtl/``                       release 2.0's full flow
2.1      the mainline ``rtl/``                                release 2.1's full flow
=======  ===================================================  ==========================

Releases 1.0 to 1.2 are built from their own release commits, whose RTL,
patches and scripts stay as they were released.


Release 2.0-C
=============

Release 2.0-C is release 2.0's RTL, netlist function and targets in the slot
that the four-instance chip leaves each instance, 2,500 um x 2,000 um
(5.00 mm2). The two-instance chip keeps release 2.0, and later release 2.1. The
derivative's own setup, floorplan, grid and clock files stand in
``flow/albacore_iqc_c``, and it shares every other stage with the mainline.
Its sign-off configuration ``albacore_iqc_c`` keeps release 2.0's ports and
their order on every edge under [frozen], against release 2.0's final DEF
rebuilt from its release commit.

Derivative floorplan
--------------------

The core is 2,459.52 um x 1,961.82 um, 20 um inside the die on every side, and
starts at 68.7% (1.514 mm2 of cells after the scan swap and 1.801 mm2 of
macros). A row of three macros with its channels is 2,453 um, so release 2.0's
rows would span the core and close each lane region off from the band but for
two 50 um channels. Each lane exchanges about 400 signals with the rest of the
block, more than those channels carry, and plans with rows of three ended with
setup slack near -4 ns from wires routed round the rows (run record
"floorplan-c"). The plan therefore stands one macro of each lane on end:

.. list-table::
   :header-rows: 1

   * - Place, north to south
     - Macros, west to east
     - Pins face
   * - row N1, against the north core edge
     - lane 0 bank 0: coef, rec_lo, rec_hi (R0)
     - south, lane 0 region
   * - lane 0 region, 200 um
     - --
     - --
   * - row N2
     - lane 0 bank 1: rec_lo, rec_hi, under row N1's (MX)
     - north, lane 0 region
   * - west side, 40 um from the core edge
     - lane 0 bank 1 coef, on end (R90), its top at row N2's top
     - east, lane 0's door
   * - middle band, 796.5 um
     - the fit engine
     - --
   * - east side, 40 um from the core edge
     - lane 1 bank 1 coef, on end (R270), its foot at row S2's foot
     - west, lane 1's door
   * - row S2
     - lane 1 bank 1: rec_hi, rec_lo, 200 um east of row S1's (R0)
     - south, lane 1 region
   * - lane 1 region, 200 um
     - --
     - --
   * - row S1, against the south core edge
     - lane 1 bank 0: rec_hi, rec_lo, coef (MX)
     - north, lane 1 region

Lane 0 meets the band through a door of 606 um between its standing macro
and row N2, and lane 1 through one of 406 um between row S2 and its standing
macro and a second of 200 um at the band's west end. Both coefficient macros
of a lane stand at one end of its region, by its correction stage, so lane 1
runs from east to west in its region and row S1 is in the reverse order. The
rows keep 50 um channels, closed to cells, with soft blockages at their
mouths. The link pins of each lane enter beside its region and the controls
between rows S2 and lane 0's standing macro, ph_valid leaves between lane 1's
standing macro and row N2, and clock, reset and scan share row S1's channel
nearest the die centre.

The fit engine is fenced into the band for global placement as in release
2.0, except for logic that a lane drives, such as the lane's choice of bank
for the capture, which would otherwise take both banks' 128-bit records
through a door. The A_DOUT registers of a standing macro stand in the first
sites beyond its halo at the height of their pins. Fifty spare groups stand
by region, ten in each lane region and thirty in the band (ten across, three
deep).

The grid is release 2.0's: Metal1 rails, TopMetal1 straps upright every
50.4 um and TopMetal2 straps across, 10 um wide on a 100 um pitch, with Metal5
over the macros. The 39 TopMetal2 straps alternate VDD and VSS every 50 um
with VDD at both ends, their centres from 44.9 um to 1,944.9 um above the die's
south edge. The supply pins are the straps' ends on the west and east edges
(integration notes, Release 2.0-C).

Derivative clock plan
---------------------

The clock plan is release 2.0's (Clocks, clock gating and scan), with these
differences in the derivative's clock file:

- The SRAM tree's trunk stands in the band above the clk pin, and its wires
  reach the lanes through the doors and the rows' channels. Each standing
  macro has a column driver of its own. The register tree is delayed only if
  the SRAMs are less than 0.9 ns ahead at the tree stage, which they were
  not, and the routed SRAM pins stand 1.02 to 1.12 ns ahead of the mean,
  inside their window of 0.79 to 1.35 ns.
- The ``dc_`` output registers aim 0.19 ns ahead of the register mean at the
  tree stage, no later than 1.90 ns. The routed tree came 0.06 ns later than
  the tree stage's estimate and these registers about 0.05 ns earlier, which
  places them about 0.28 ns ahead of the mean, inside the 0.3 ns target, with
  their window from the clk pin met. The finish leaves their tap as it is.
- A ``dc_`` output flip-flop's port buffer is taken off any inverter pair that
  placement's repair put between them, which cost two outputs 0.17 ns of the
  window.


Release 3.0
===========

Release 3.0 is the 140 MHz grade of release 2.0-C: the same function at every
port in every cycle, the same slot, outline, pins and pin order, at a period
of 7.143 ns. Its limits are the locked limits of the grade, with the ``dc_``
link at 65% of the period each way (4.643 ns) and the ``ph_`` outputs at 45%
(3.215 ns). The constraints take the period from ``PERIOD`` and every port
budget as a share of it, rounded up to the picosecond, so one SDC for each mode
serves both grades. Its sign-off configuration ``albacore_iqc_140`` keeps
release 2.0-C's ports, pin shapes, pin order and outline under [frozen],
against release 2.0-C's final DEF rebuilt from its release commit.

The block files ``flow/albacore_iqc_140`` take release 2.0-C's floorplan
(plan t), grid and clock files, with the grade's settings. Synthesis runs at
the grade's period. The closure work and its figures are in the run record
"speed-140".

RTL change
----------

One stage was rebalanced within the 15 cycles. At 7.143 ns the lane's E3 to
E4 path, the offset subtraction followed by the 13 x 12 products, missed by
0.97 ns routed on release 2.0-C's netlist (run record "speed-140"). The
offsets are now subtracted at E3, beside the coefficient bank select, from
the coef macro's read register (the E2 word of the bank that the pair's parity
selects) and the raw sample of E2. The differences ``i_diff`` and ``q_diff``
are registers of ``iqc_lane_correct`` at E3, and E4 registers the products of
those. Every register from E4 on holds the same value in the same cycle as in
release 2.0, and the coefficient register keeps its name, with its offset
bits now unread. The port comparison with release 1.2 finds the ports equal
in all eleven bench runs, and the fit engine's schedule is unchanged.

Layout settings
---------------

- Repairs keep their slack instead of giving it to power, close every end in
  reach, and the estimates of placement, clock tree and global routes
  foretell the slow corner's extraction from the kit's rules. Release 2.0-C's
  settings had read a routed layout 1.1 ns worse than its global routes at
  this period.
- The register tree is release 2.0-C's. The SRAM tree, built by hand, stands
  about 0.95 ns ahead of the register mean without delay buffers (aim at
  least 0.8 ns).
- Each lane's pipeline gate is copied sixteen times at the tree stage. Every
  copy has the gate's clock, enable and test enable, stands among the
  registers of one sixteenth of the lane (sorted west to east, 70 each) and
  clocks those alone. The gate's subtree had been the deepest branch of the
  register tree, to which every other register was balanced, and the copies
  took the routed register mean from 2.10 to 2.00 ns. The RTL keeps one gate
  a lane, and sign-off's equivalence takes the copies as the same enable.
- The ``dc_`` output registers aim 0.26 ns ahead of the register mean at the
  tree stage, where their tap takes the drive (buf_16, 8, 4 or 2) nearest
  the aim. The finish times the four drives again on the routed layout and
  keeps the one that puts them nearest 0.29 ns ahead, never further.
- The finish gives every load of a switching input port that is not a
  buffer a buffer of its own and routes only those nets again. The repairs
  after placement had handed the reset synchronizer's first stage back to
  rst_n, and sign-off wants a buffer at every port.

Clock budget
------------

At 140 MHz the ``dc_`` window from the clk pin is 35% of the period less the
0.24 ns setup uncertainty, 2.26 ns. A ``dc_`` output takes 0.54 ns from its
clock pin to the port and its clock's late arrival lies about 0.09 ns after
the midway one, so the registers must be clocked by 1.63 ns midway. Within
0.3 ns of the register mean, that needs a mean of at most 1.93 ns. With one
pipeline gate a lane, clocking 1,110 registers across a 2.5 mm region, the
register tree gave 1.96 to 2.11 ns routed, and with the gate's copies 2.00
ns. The tap's drives step by about 0.07 ns at the registers, so they end
0.23 ns ahead rather than 0.29, and the window is missed by about 0.16 ns
while the registers keep their 0.3 ns bound and their hold. The SRAM window does not bind: the SRAM tree
reaches its pins at 0.91 to 1.01 ns, and both ends keep more than 0.1 ns on
the release layout. The figures of the release are in the run record
"release-3.0", and the ``dc_`` window stands as an open item.

Release 3.1
===========

Release 3.1 is release 3.0 signed off with the converter link timed from the
clk pin: the same RTL, netlist, function, slot, outline, pins and pin order at
7.143 ns. Its locked limits are release 3.0's with the ``dc_*`` entry counted
``against = "pin"``, 4.643 ns each way with a minimum of 0, in the functional
mode. The sign-off configuration ``albacore_iqc_140b`` keeps release 3.0's
ports, pin shapes, pin order and outline under [frozen], against release 3.0's
final DEF rebuilt from its release commit to its recorded sum. Release 3.0's
configuration, limits and ``make release-3.0`` stay as released.

The constraints take ``LINK_REFERENCE``, ``mean`` by default and ``pin`` for
this release's functional mode and layout. With ``pin`` the ``dc_`` delays
hang on the ideal clock at the port, so the whole insertion delay of the
register that launches or captures a ``dc_`` bit counts against the link's
window. Release 2.0-C and release 3.0 read the same constraints as before,
and release 2.1 takes ``pin`` as well (Interface timing). Before the clock
tree both references give the same
delays, so release 3.1 takes release 3.0's synthesis unchanged. The block
files are ``flow/albacore_iqc_140b``.

West branch
-----------

The 70 west port registers are every flip-flop that a ``dc_`` input reaches
(51) or that drives a ``dc_`` output (19). They leave the register tree and
take their clock from a branch of their own from the clk pin:

- The branch's root, a buf_16, stands by the clk pin at the top of the
  channel between the south macro row's first two macros. A chain of buf_16
  runs from there north to the lowest west registers, west along lane 1's
  region and north along the west edge, a buffer every 400 um, eight in all.
- Each group of up to eight registers in one cluster along the edge has a
  buf_8 leaf fed by the chain's nearest buffer. The registers sit in three
  clusters (``word_data[47:24]`` at y 230 to 410 um, the control and response
  registers at 610 to 780 um, ``word_data[23:0]`` at 1,610 to 1,770 um), which
  take nine leaves.
- Between the clk net and the root, buf_16 delay buffers are added one at a
  time at the tree stage until the ``dc_`` output registers arrive at 1.38 ns
  at the slow corner on global routes, and the last buffer added takes the
  drive (buf_16, 8, 4 or 2) that lands them nearest that aim.
- The finish times the same four drives on the routed layout with both
  corners extracted, keeps the one that leaves the most of the smallest of
  three margins (the ``dc_`` outputs' window at the slow corner, setup into
  the ``dc_`` output registers above the 0.100 ns guard, hold at the ``dc_``
  input registers at the fast corner), records them all in its log and routes
  only that buffer's two nets again. Its steps move the registers by 0.005 to
  0.045 ns.
- None of the 70 registers is behind a clock gate, since each loads in every
  cycle. The tree stage stops on a gated west register, because the branch
  has no gate of its own.

The configuration lists the 70 registers under [[timing.offset]], so
sign-off does not hold them to the register mean. The layout-figures check
gives their arrival at both corners, for the input and the output registers
apart, and holds the output registers between the budget's bounds below at
the slow corner.

Link budget
-----------

The budget was made on release 3.0's layout, timed from the pin before any
change (run record "link-pin-140").

.. list-table::
   :header-rows: 1

   * - Item
     - From release 3.0's layout
     - Consequence for the branch
   * - ``dc_`` outputs, window from the pin at the slow corner
     - 7.143 - 4.643 - 0.24 = 2.26 ns. Clock pin to port takes 0.56 ns
       (dc_rsp_data[4]) and the late clock arrival lies 0.09 ns after the
       midway one
     - output registers at most 1.61 ns (midway, slow)
   * - paths into the ``dc_`` output registers, setup
     - worst +0.651 ns with the registers at 1.773 ns; they lose what the
       registers come earlier and keep the 0.100 ns guard
     - output registers at least 1.22 ns (slow)
   * - ``dc_`` inputs, hold from the pin
     - -0.729 ns at the fast corner and -1.364 ns at the slow one, with the
       registers near the mean
     - delay on each input, from hold repair, about the insertion delay of
       its register
   * - ``dc_`` inputs, setup from the pin
     - over 1.6 ns to spare
     - none
   * - paths from the ``dc_`` input registers into the core, hold
     - worst +0.114 ns fast and +0.363 ns slow with the registers near the
       mean; they lose what the registers come earlier
     - hold repair on those paths, in both modes
   * - paths from the ``dc_`` input registers into the SRAMs, setup
     - worst +0.245 ns (A_DIN); they gain what the registers come earlier
     - none

The aim of 1.38 ns at the tree stage lies near the middle of 1.22 to 1.61 ns,
with the routed move of the branch (0.035 ns on the first layout) inside
either margin. The margins are about 0.19 ns each way at the slow corner,
where release 3.0's tap had 0.1 ns and moved by 0.2 to 0.3 ns with the tree.
The branch from the pin does not move with the register tree, and its own
spread over the 19 output registers is about 0.01 ns.

Port register targets
---------------------

The clock targets above hold the west and east port registers within 300 ps
of the register mean. Sign-off's own port-skew bar for a block with macros is
the larger of 3% of the period and 0.5 ns, 0.5 ns here. In release 3.1:

- the ``ph_`` registers keep the 300 ps target, checked by the layout-figures
  check, because their budget still counts from the mean and the phase
  processor is clocked at that mean
- the west registers are held by their timing from the pin, which sign-off
  checks directly, and by the bounds above, instead of a distance from the
  mean
- every other port register keeps sign-off's 0.5 ns bar

Shift mode
----------

The shift mode times the ``dc_`` ports' hold from the pin as well. Sign-off
takes a link budget from the pin only from the locked limits, which budget the
functional mode alone, and the lock cannot be left open. The shift SDC
therefore hangs the ``dc_`` delays on the register mean, as sign-off reads a
shift budget, and in a session of one corner sets their minimum delays to that
corner's mean arrival (outputs) and its negative (inputs), which puts the hold
at the pin. The configuration's shift entry lets the outputs' minimum delay
lie up to 2.0 ns after the mean for it, above the slow corner's mean of
1.94 ns. The maximum delays stay 4.643 ns from the mean and leave over 30 ns
at 40 ns. Timed from the mean in full, the ``dc_`` outputs, launched about
0.5 ns ahead of it by the branch, missed their shift-mode hold by up to
0.114 ns (signoff/pending, row shift_link_reference). A session of several
corners, such as the hand-off's, keeps the pin itself. Hold repair in the
layout sees the shift paths from the pin, since the flow leaves scan_en free.

The bounds and arrivals above count from the clk port driven by sign-off's
sg13g2_buf_4, which puts the branch about 0.2 ns later at the slow corner
than an ideal edge at the pin. The branch's first buffer joins the register
tree's and the SRAM tree's roots on clk, and the pin's load at the slow corner
is 0.102 pF against release 3.0's 0.106 pF, because the tree builder gave the
register tree's root a smaller inverter (release-3.1). The release's figures
are in the run record "release-3.1".

Release 2.1
===========

Release 2.1 is the 125 MHz block of the two-instance chip with the converter
link and rst_n timed from the clk pin, and it replaces release 2.0 there. Its RTL is release 3.0's with the output clear gates (Reset and
initialization), its function at every port in every cycle is release 2.0's,
and its outline, pins, pin shapes and pin order are release 1.2's, which its
sign-off holds under [frozen] against release 1.2's final DEF rebuilt from its
commit. The locked limits of the 125 MHz block count the ``dc_`` budgets from
the clk pin, 5.2 ns each way with a minimum of 0, in the functional mode. The
layout is new and follows release 2.0's floorplan, grid and clock plan with
these changes:

- The clear gates keep the cells that synthesis gave them from placement on,
  because timing repair may rebuild a gate into other cells, behind which no
  port register is found. The stage fails unless it finds one gate for every
  ``dc_`` and ``ph_`` output.
- rst_n's synthesized tree of inverter pairs is taken out after placement,
  and rst_n drives three branches of its own: the 19 ``dc_`` clear gates, the
  57 ``ph_`` clear gates, and the synchronizer with the test multiplexer. The
  root keeps its cells, so hold delays on the synchronizer's branch do not
  slow the ``dc_`` outputs, and the synchronizer's two flip-flops stand at the
  rst_n pin. The ``ph_`` and synchronizer branches hang on the port buffer.
  The ``dc_`` branch's buffer stands beside it, and on the routed layout it
  takes its input from the rst_n port's own net, so the longest path from the
  pin, about 2.8 mm to the ``dc_`` outputs on the west edge, passes one buffer
  fewer; the repairs after placement would take the branch buffers out.
- The worst func setup at the slow corner, rst_n's paths included, is at least
  +0.100 ns, the guard for a later metal-only change that release 2.0 keeps.
- The ``dc_`` output registers aim at 1.53 ns at the slow corner at the clock
  tree stage (Clocks, clock gating and scan), about 0.4 ns ahead of the
  register mean, so sign-off lists every ``dc_`` port register under
  [[timing.offset]] instead of holding it within 300 ps of the mean. The
  ``ph_`` registers keep the 300 ps target.
- Inverter pairs that placement leaves between a ``dc_`` output register and
  its port are taken out at the clock tree stage.

Hold repair delays the ``dc_`` inputs until their flip-flops' clock has
arrived, so no branch of the clock from the pin is needed at 8 ns. The
figures of the release are in the run record "release-2.1".
