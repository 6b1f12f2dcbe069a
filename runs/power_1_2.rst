=======================================================
power-1.2: where release 1.2's power goes, and a budget
=======================================================

Release 1.2 is signed off at 166.3 mW on the workload (typical corner). Release
2.0 must reach 150.0 mW or less with the same function at every port. Before
any change we took release 1.2's power apart, instance by instance, and set a
budget from it.

The figures come from the run base-1.2: ``signoff run --only power`` with
release 1.2's sign-off configuration on the rebuilt release 1.2 layout (final
DEF with the recorded sum ``fa3e725e...``), the bench's workload run, the whole
run, the typical corner and sign-off's default power settings. It gave
166.34 mW, the release run's figure to the last digit. The tables below are
``scripts/power_breakdown.py --signoff build/base12`` on that run: it reads
sign-off's power table by instance, the netlist of the layout and the
activity of the workload.

How the breakdown is made
=========================

* Kind: SRAM macros; the clock network (every buffer, inverter and clock gate
  reached from the clk pin before a register); sequential cells; the rest is
  combinational. Leakage is 0.03 mW in all, so it is left in each kind.
* Unit: a register, gate or macro by its name. A combinational cell takes the
  unit of the nearest register, macro or gate that it feeds, except that a
  cell fed by register-file entries and feeding anything else is counted as
  the read multiplexers and bypass.
* Cells that the layout's repairs added are also counted by their name
  (``rebuffer``, ``load_slew``, ``remap``, ``fanout``, ``hold``, ``input``,
  ``output``) and by the unit that they feed.

By kind
=======

=====================  =========  ==========  =======  ==========
Kind                   Internal   Switching   Total    Instances
=====================  =========  ==========  =======  ==========
SRAM                   76.17      0.09        76.26    12
Combinational          8.21       29.36       37.59    121,781
Sequential             32.67      2.77        35.45    9,930
Clock network          8.36       8.68        17.04    2,107
Total                                         166.34
=====================  =========  ==========  =======  ==========

All figures in mW.

By unit and function
====================

================================================  =======  ==========================================
Unit and function                                 mW       Of which
================================================  =======  ==========================================
SRAM, records (8 macros)                          59.88
SRAM, coefficients (4 macros)                     16.38
Clock tree buffers                                16.77    main tree 8.25, lane gates 7.03, datapath
                                                           gate 1.01, SRAM tree 0.32, register-file
                                                           gates 0.13
Clock gates (133)                                 0.28
Lane 0: correction, CORDIC, moments and unwrap,   20.83    CORDIC 6.08, moments 5.45, memory 5.46,
memory interface, pipeline registers                       pipeline registers 4.20, correction 1.52
Lane 1: the same                                  23.55    moments 6.67, memory 6.09, CORDIC 5.95,
                                                           pipeline registers 3.93, correction 1.72
Configuration                                     3.81     684 flip-flops, 3.65 sequential
Link                                              0.67
Phase output and link flags                       1.34
Fit register-file storage                         5.58     combinational 5.07 (write decode and the
                                                           write buses' 10,879 repair buffers, 4.44),
                                                           4,096 flip-flops 0.51
Fit register-file read multiplexers and bypass    1.59
Fit multiplier 0                                  2.73     combinational 1.71
Fit multiplier 1                                  2.99     combinational 1.93
Fit adder                                         1.81
Fit sequencer                                     1.44     202 flip-flops 1.14
Fit capture                                       2.56     combinational 2.20 (repair buffers 1.85)
Fit write-back                                    1.18     188 flip-flops 1.03
Fit seeds                                         --       counted with the load port they feed
Memory initialization, reset synchronizer         0.07
Cells driving only ports                          0.18
Spare and tie cells                               0.00     519 spare and 4,006 tie cells
================================================  =======  ==========================================

Repair cells by name
====================

==========  =======  =========
Name        mW       Instances
==========  =======  =========
rebuffer    20.34    33,625
load_slew   1.62     1,506
remap       1.42     4,435
fanout      0.71     5,215
hold        0.09     394
input       0.07     60
output      0.05     84
==========  =======  =========

The repair cells' own internal power is about 3.5 mW. The rest of their
20 mW is the switching of the wires that they drive, which the wires would
cost their drivers without them, so removing buffers can save little. The
largest shares sit where wide buses toggle more often than they are used:
the register file's four write buses (4.44 mW into the entries), the fit
capture's record bus (1.85 mW) and the lanes' SRAM data and address
drivers (2.63 and 2.13 mW).

Clock gating
============

7,739 of the 9,880 flip-flop clock pins (78.3%) sit behind a gate.

==============================  =====  =========  ===========
Gate group                      Gates  Registers  Enable duty
==============================  =====  =========  ===========
Lane pipeline (per lane)        2      2,496      0.928
Fit datapath                    1      863        0.406
Fit capture                     1      130        0.033
Fit capture load                1      154        0.033
Register-file entries           128    4,096      0.010
==============================  =====  =========  ===========

The 2,141 ungated flip-flops are the configuration block (684), each lane's
memory interface (456, the SRAM wrappers' read-data registers among them),
the fit sequencer (202), the fit write-back (188), the link (75), the phase
outputs and link flags (59) and 13 others. An ungated flip-flop whose value
does not change costs about 5.3 uW in sign-off's figure (the configuration's
queue entries), and the tree's leaves add about 1.8 uW for each pin they
clock.

SRAM accesses
=============

The enable duty of each macro equals the accesses that the function needs.
The workload runs 62,564 cycles and accepts 57,344 pairs, so each bank of a
lane takes 28,672 bins:

==========================  ============  =============================================
Macro                       Enable duty   Needed
==========================  ============  =============================================
Record, low and high (8)    0.9250        a read and a write a bin, plus 512
                                          initialization writes: 57,856 / 62,564 = 0.9247
Coefficients (4)            0.4749        a read a bin, 512 initialization writes and
                                          about 512 fit writes: 29,696 / 62,564 = 0.4746
==========================  ============  =============================================

No access is wasted, so the SRAMs' 76.3 mW stays. The read enable is high
whenever the write enable is low, also outside accesses. Sign-off prices the
macro's access states as if its three enables were independent, so holding
A_REN low outside reads would lower the coefficient macros' figure by about
2 mW each, while the macro's own table gives 0.35 pJ for a cycle with A_REN
high and no access. That saving would be the estimate's, not the chip's, and
is not made.

Budget
======

Each change goes after a line of the breakdown. The predictions were made
from the tables above before the changes were built; the clock tree's was
measured at the clock tree stage with release 1.2's netlist (trials t0 and
t1, by the steps that ``make stage-power STAGE=3_cts`` runs: 16.47 mW of
clock network with the stock leaves, 13.50 mW with the small ones).

.. list-table::
   :header-rows: 1

   * - #
     - Change
     - Breakdown line it goes after
     - Predicted (mW)
   * - 1
     - Clock gates for the configuration registers by group (queue entries, counters, held and response registers)
     - configuration flip-flops 3.65 mW, their leaves
     - 4.3
   * - 2
     - SRAM read-data registers load only after a read (gate on a registered read strobe)
     - memory interface flip-flops, 4.85 mW, about 54% of their cycles carry no read
     - 3.4
   * - 3
     - Register-file write buses still unless their port writes
     - register-file storage combinational 5.07 mW, each port writes in about 0.3 of the cycles
     - 3.0
   * - 4
     - Multiplier and adder operands and read addresses held in unused slots
     - multipliers 3.64, adder 0.93, read multiplexers 1.59 mW combinational
     - 1.8
   * - 5
     - Fit capture's record bus still outside its capture cycles
     - fit capture combinational 2.20 mW
     - 1.8
   * - 6
     - Exact enables for write-back and sequencer registers
     - write-back 1.03, sequencer 1.14 mW sequential
     - 1.0
   * - 7
     - Clock tree leaves of small inverters and buffers instead of sg13g2_buf_8
     - leaves of 740 sg13g2_buf_8, 9.95 mW
     - 3.0
   * -
     - Total
     -
     - 18.3

166.3 - 18.3 = 148.0 mW, 2 mW under the target. Items 1 and 2 are given
after item 7, since a gated leaf saves less once the leaves are small.

Tried and dropped before the budget
===================================

* Power recovery by resizing: ``repair_timing -recover_power 100
  -setup_margin 0.3`` after the clock tree's repairs (trial t2) changed no
  cell; stage power 147.40 mW against 147.40 without it.
* Holding the SRAM data inputs between writes: a register a bit for each of
  the eight record macros (512 flip-flops) would save about half of the data
  pins' 4.4 mW and cost about 1.4 mW of its own.
* Finer gating in the lane pipeline: the lanes are busy 92.8% of the
  workload and their registers take a new bin every cycle.

Stage power and sign-off
========================

The stage estimate runs the workload on the stage's netlist, writes every
net's toggles and time high (SAIF), and prices them with the stage's wire
estimate at the typical corner (``flow/power.tcl``). With release 1.2's
netlist at the clock tree stage (trial t0) it gave 150.4 mW: SRAMs 76.26 as
sign-off, clock network 16.47 against 17.04, combinational 33.7 against 37.6
before routing and its repairs, and sequential 24.0 against 35.4. The
sequential gap is not explained yet: a static configuration flip-flop reads
2.66 uW there and 5.88 uW in sign-off. The estimate therefore serves to
compare two ideas on one stage, and the budget rests on sign-off's figures.
