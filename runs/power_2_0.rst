==============================================================
power-2.0: release 2.0's power changes, predicted and measured
==============================================================

Release 2.0 took the workload's power from 166.34 mW (release 1.2, run
base-1.2) to 148.25 mW (run release-2.0), a cut of 10.9%. The budget
(run record "power-1.2") predicted 18.3 mW from seven changes; the layouts
below measured them in four steps, and two changes came after the first
measurement. Every figure is sign-off's ``power_mw`` on the workload at the
typical corner, from ``signoff run --only`` on the trial named, unless a line
names a stage estimate.

Trials
======

Each trial is a full layout (synthesis to the finished layout, six threads)
judged by sign-off's slack, clocks and power checks in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL and flow
     - Power (mW)
     - Setup, slow (ns)
     - Hold (ns)
     - Found
   * - base-1.2
     - release 1.2's layout, rebuilt
     - 166.34
     - +0.172
     - +0.068
     - the breakdown of "power-1.2"
   * - t1
     - release 1.2's RTL, small clock-tree leaves, spares by region
     - 160.76
     - +0.166
     - +0.047
     - clock network 17.04 to 13.19 mW
   * - so_20a
     - power RTL c869b03, t1's flow
     - 150.24
     - +0.249
     - +0.009
     - the ``dc_`` window from the clk pin missed by 0.082 ns: the register mean had moved from 1.8 to 2.1 ns
   * - so_20b
     - so_20a, ``dc_`` tap moved early
     - 149.66
     - +0.262
     - -0.179
     - output hold and port skew failed: the ``dc_`` registers ran 0.56 ns ahead of the mean
   * - so_t3
     - so_20a, slack above the margins given to power
     - 149.46
     - +0.188
     - +0.018
     - 0.78 mW for 0.061 ns of setup slack
   * - so_20c
     - per-bank record data (37cd2ee), no gate behind a gate (e7cadf3)
     - 148.95
     - +0.196
     - -0.046
     - record macros 2.17 mW lower; output hold still failed
   * - signoff-2.0a
     - every change, whole sign-off in the checkout
     - 148.12
     - +0.242
     - +0.018
     - every check passed but ``record``; the ``dc_`` registers 0.328 ns off the mean (at most 0.3)
   * - release-2.0
     - the release commit, from a fresh clone
     - 148.25
     - +0.179
     - +0.041
     - SIGNOFF PASS, every own check (run record "release-2.0")

The stage estimate (``make stage-power``) compared the clock-tree leaves at
the clock tree stage on release 1.2's netlist: 150.39 mW with sg13g2_buf_8
leaves (t0) and 147.40 with small ones (t1); power recovery by
``repair_timing -recover_power 100 -setup_margin 0.3`` (t2) changed no cell.
On the first power RTL (c869b03) with t1's flow it gave 139.75 mW at the
clock tree stage, 7.65 mW below t1, against 10.5 mW that sign-off then
measured between t1 and so_20a: the estimate's sequential power runs low
(run record "power-1.2"), so it ranked the changes and sign-off measured them.

Each change, predicted and measured
===================================

A change's measured saving is the change of the breakdown line that it goes
after, from base-1.2 to release-2.0 (``scripts/power_breakdown.py`` on both
runs). The layouts differ, so a line also moves with placement and routing:
the lanes' moments and correction lines, which no change touched, moved by
-0.2 to +1.3 mW.

.. list-table::
   :header-rows: 1

   * - Change
     - Line it goes after
     - Predicted (mW)
     - Measured (mW)
   * - 1. Configuration registers gated by group (654 flip-flops, 21 gates)
     - configuration 3.81 to 1.02
     - 4.3 with its leaves
     - 2.79, and its leaves in the clock tree line
   * - 2. SRAM read-data registers load only after a read (768 flip-flops, 12 gates, duty 0.46)
     - memory interface, both lanes, 11.55 to 9.20
     - 3.4 with its leaves
     - 2.35, and its leaves in the clock tree line
   * - 3. Register-file write buses still without a write
     - register-file storage 5.58 to 4.39
     - 3.0
     - 1.20: the write buses change with every result of the multipliers, which is more often than the budget took
   * - 4. Operands and read addresses held when unused
     - multipliers 5.72 to 5.00, adder 1.81 to 1.23, read multiplexers 1.59 to 1.21
     - 1.8
     - 1.68
   * - 5. Capture's record bus still outside captures
     - fit capture 2.56 to 1.10
     - 1.8
     - 1.46
   * - 6. Write-back and sequencer registers gated
     - write-back 1.18 to 0.26, sequencer 1.44 to 0.84
     - 1.0
     - 1.52
   * - 7. Clock tree leaves of small cells
     - clock network 17.04 to 13.19 in t1 (release 1.2's RTL)
     - 3.0
     - 3.85 in t1; with the gates of 1 to 6 the clock tree buffers went from 16.77 to 10.32 (6.45), and the gates themselves from 0.28 to 0.51
   * - 8. Per-bank record write data (added after so_20a, 276 flip-flops, 4 gates)
     - SRAM records 59.88 to 57.71
     - 4.0 (2 at the macros' data pins, 2 in their wires)
     - 2.17 at the macros; the wires' share is not separable from the lanes' moments lines, which rose by 1.65 with the new registers and placement
   * - 9. Slack above the margins given to power (added after so_20a)
     - whole block
     - none made
     - 0.78 (so_20a against so_t3)

The lines that the changes go after fell by 19.4 mW in all (the clock tree
counted less the gates' own 0.23 mW), against 18.3 mW predicted for changes
1 to 7. The lines that no change touched rose by 1.3 mW, most of it in the
lanes' moments and correction lines with the new placement, which leaves the
18.09 mW between the two sign-off runs. Changes 1, 2, 3 and 8 saved less than
predicted and changes 6 and 7 more. The SRAMs' access counts did not change.

Breakdown after
===============

By kind, sign-off's groups (mW):

=============  ========  =========  ======
Kind           Rel. 1.2  Rel. 2.0   Change
=============  ========  =========  ======
SRAM           76.26     74.09      -2.17
Combinational  37.59     34.68      -2.91
Sequential     35.45     28.66      -6.78
Clock network  17.04     10.83      -6.22
Total          166.34    148.25     -18.09
=============  ========  =========  ======

By unit and function (mW), the lines of the run record "power-1.2":

================================================  ========  ========  ======
Unit and function                                 Rel. 1.2  Rel. 2.0  Change
================================================  ========  ========  ======
SRAM records                                      59.88     57.71     -2.17
SRAM coefficients                                 16.38     16.38     0.00
Clock tree buffers                                16.77     10.32     -6.45
Clock gates                                       0.28      0.51      +0.23
Lane 0 CORDIC                                     6.08      5.49      -0.59
Lane 1 CORDIC                                     5.95      5.88      -0.07
Lane 0 moments and unwrap                         5.45      6.69      +1.24
Lane 1 moments and unwrap                         6.67      7.07      +0.41
Lane 0 memory interface                           5.46      4.51      -0.95
Lane 1 memory interface                           6.09      4.69      -1.39
Lane 0 pipeline registers                         4.20      4.12      -0.08
Lane 1 pipeline registers                         3.93      3.95      +0.02
Lane 0 correction                                 1.52      1.92      +0.40
Lane 1 correction                                 1.72      1.59      -0.14
Configuration                                     3.81      1.02      -2.79
Link                                              0.67      0.66      -0.01
Phase output and link flags                       1.34      1.29      -0.05
Fit register-file storage                         5.58      4.39      -1.20
Fit register-file read multiplexers and bypass    1.59      1.21      -0.38
Fit multiplier 0                                  2.73      2.59      -0.14
Fit multiplier 1                                  2.99      2.41      -0.58
Fit adder                                         1.81      1.23      -0.58
Fit sequencer                                     1.44      0.84      -0.61
Fit capture                                       2.56      1.10      -1.46
Fit write-back                                    1.18      0.26      -0.92
Cells driving only ports, initialization, reset   0.25      0.42      +0.17
================================================  ========  ========  ======

The repair cells by name: rebuffer 20.34 to 18.54 mW, load_slew 1.62 to
1.39, remap 1.42 to 0.89, fanout 0.71 to 0.82, hold 0.09 to 0.15. The clock
tree's buffers by the gate above them: the lane gates' subtrees 3.93 mW
(7.03 in release 1.2), the main tree 3.18 (8.25), the per-bank record gates
1.01, and every other gate's subtree 0.4 or less.

Clock gating: 9,911 of 10,168 (97.5%) flip-flop clock pins behind a gate (release
1.2: 7,739 of 9,880, 78.3%). The remaining ungated flip-flops are the link's
and the ``ph_`` and ``dc_`` port registers, which launch at the pins, the
sequencer's state, and groups smaller than eight.

SRAMs at their table's access energies
======================================

Sign-off's report prices each macro's clock edge by the product of its
enables' duties, as if they were independent, but a write is always an access
and a read is every other access (design review R12). At the table's access
energies the twelve macros take 13.89 mW more than the report in both
releases (90.15 against 76.26 mW in release 1.2, 87.98 against
74.09 mW in release 2.0), so the saving between the releases is the
same either way, and the target is sign-off's figure as specified.

Worst paths by class
====================

Worst slack by class, with each run's sign-off parasitics, from ``make
worst-paths`` in release 1.2's release run and in release-2.0. The guard of
+0.100 ns kept for a later metal-only change holds in every class; the
register-file reads to the adder and multiplier operands keep least above it
(0.079 and 0.093 ns), as in release 1.2, where they were the worst classes
too. The ``dc_`` link ports are the worst hold class at the fast corner,
+0.041 ns against +0.068 in release 1.2 (see The link output window, below).

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow, 1.2
     - Setup, slow, 2.0
     - Kept above +0.100
     - Hold, fast, 1.2
     - Hold, fast, 2.0
   * - register-file read to adder operand
     - +0.185
     - +0.179
     - +0.079
     - +0.475
     - +0.560
   * - register-file read to multiplier operand
     - +0.172
     - +0.193
     - +0.093
     - +0.380
     - +0.508
   * - register-file read to write-back
     - +0.214
     - +0.211
     - +0.111
     - +0.697
     - +0.620
   * - lane pipeline
     - +0.226
     - +0.237
     - +0.137
     - +0.117
     - +0.132
   * - SRAM inputs
     - +0.259
     - +0.274
     - +0.174
     - +0.218
     - +0.183
   * - adder and load write into register file
     - +0.207
     - +0.290
     - +0.190
     - +0.392
     - +0.321
   * - multiplier and adder stages
     - +0.240
     - +0.301
     - +0.201
     - +0.164
     - +0.122
   * - multiplier write-back into register file
     - +0.236
     - +0.324
     - +0.224
     - +0.231
     - +0.255
   * - CORDIC
     - +0.258
     - +0.348
     - +0.248
     - +0.181
     - +0.148
   * - configuration, link and initialization
     - +0.228
     - +0.375
     - +0.275
     - +0.113
     - +0.112
   * - clock-gate enable
     - +0.371
     - +0.458
     - +0.358
     - +0.385
     - +0.296
   * - lane records to fit capture
     - +0.363
     - +0.480
     - +0.380
     - +0.180
     - +0.357
   * - fit control (sequencer, capture, write-back)
     - +1.198
     - +0.848
     - +0.748
     - +0.100
     - +0.113
   * - scan chain
     - +0.662
     - +0.889
     - +0.789
     - +0.095
     - +0.092
   * - link ports (``dc_``)
     - +1.339
     - +1.192
     - +1.092
     - +0.068
     - +0.041
   * - SRAM read data (A_DOUT)
     - +1.461
     - +1.465
     - +1.365
     - +1.640
     - +1.590
   * - reset
     - +2.476
     - +2.322
     - +2.222
     - +0.178
     - +0.171
   * - other: g_lane[*].u_lane to u_fit.u_seq
     - +1.684
     - +3.148
     - +3.048
     - --
     - --
   * - phase outputs (``ph_``)
     - +3.279
     - +3.170
     - +3.070
     - +0.172
     - +0.114
   * - other: g_lane[*].u_lane to u_fit.u_seq.g_slot[*]
     - --
     - +3.302
     - +3.202
     - --
     - +0.393
   * - other: albacore_iqc to albacore_iqc
     - +6.515
     - +6.727
     - +6.627
     - +0.286
     - +0.237


The link output window
======================

The clock gates took the register tree's mean arrival at the slow corner from
1.8 to 2.0 ns at the clock tree stage, and about 0.2 ns later again once
routed. The ``dc_`` output registers sit between the window from the clk pin
(their clock pin plus about 0.55 ns to the port, within 2.56 ns) and their
target of at most 0.3 ns ahead of the mean, which their output hold also
follows. Their tap was first chosen 0.55 ns before the mean, as in release
1.2: so_20a missed the window by 0.082 ns. Aimed at an absolute arrival
(so_20b), they ran 0.56 ns ahead and output hold failed by 0.179 ns. Two
things then narrowed the gap: no gate behind a gate (the multipliers' and
adder's stage gates had been cascaded on the datapath gate, and the tree
builder took every register later to match), and the aim 0.22 ns ahead of the
mean. Taking the port buffers off bought 0.13 ns of window but failed
sign-off's electrical check (a port must meet a buffer). Every change at the
clock tree stage moved the routed tree by up to 0.09 ns, so the last step is
an ECO at the finish: the tap takes drive 8 and only its two nets are routed
again. Weaker leaves as well had cost the window twice their delay, because
the slower edge slowed the registers' clock-to-output.

Not done, or not measured
=========================

* Glitch power: sign-off's activity comes from a run without cell delays, so
  glitches in the multipliers, the read multiplexers and the masked buses are
  not counted, and no change claims them.
* Each change was not built alone, so the measured column comes from the
  breakdown's lines, not from a layout for each change.
* The stage estimate priced sequential power about a third below sign-off
  (24.0 against 35.4 mW on release 1.2's netlist), and served only to compare
  two ideas on one stage. The cause was found later: the layout tool's power
  report counts the flip-flops' unconditional clock-pin power group only where
  no condition holds. The estimate is now priced by OpenROAD as sign-off's is
  (run record "stage-power-bias").
* ``read_held`` in each lane's memory interface (64 flip-flops, gated by its
  load, 0.1% duty) holds a configuration read word that the configuration
  block takes in the same cycle; with its gate stuck shut the bench still
  passes (power checks, stuck-shut trial). It was left, since removing it is
  a function change outside this work.
