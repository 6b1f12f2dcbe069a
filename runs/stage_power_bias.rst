========================================================================
stage-power-bias: the stage estimate's sequential power against sign-off
========================================================================

The stage estimate (``make stage-power``) priced sequential power about a
third below sign-off (run record "power-2.0"). We ran it on release 2.0's
finished layout beside sign-off's power check of the same layout (run
r20-power) and found two causes, both in the pricing and none in the
activity.

* The router's power report and sign-off's timer read the flip-flops' clock
  pin tables differently. The clock pin of sg13g2_sdfrbpq_1 and _2 has seven
  internal power groups with a ``when`` condition and one without. Sign-off's
  timer adds the group without a condition at full weight on top of the
  conditional ones. The router leaves it out for a flip-flop whose D and Q
  never change, so it appears to take it only for the states that no
  condition covers. With identical inputs this is 8.1 mW of sequential
  internal power.
* Once the estimate was priced by sign-off's timer, the SRAM read-data nets lost
  their activity. The timer carries an annotated activity only to pins that its
  search reaches, and its search does not cross the macros' clock-to-output arc
  on A_DOUT. This cost 0.52 mW at the read-data registers and 0.09 mW at the
  macros.

The estimate now lets the router write the stage's wires as SPEF and has
OpenROAD's timer, which sign-off's power check uses, price the activity on
them. A finished layout brings its own extraction (``5_final.spef``). The
timer reads the SRAM through a copy of the kit's typical Liberty in the work
folder with the A_DOUT clock-to-output arc taken out, so that each read-data
pin keeps its own activity. On release 2.0's finished layout the estimate now
reads 148.58 mW against sign-off's 148.25, and sequential 28.58 against
28.66 mW.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Folder
   * - r20-power
     - ``signoff run --only power,ir`` on release 2.0's final DEF (sum c030c28d)
     - ``build/signoff/r20_power``
   * - est-5-before
     - the estimate as it was, on ``5_final``, priced by the router with its global routes
     - ``build/stage_power/5_final_before``
   * - est-5-after
     - the estimate as it is now, on ``5_final``, with the flow's extraction
     - ``build/stage_power/5_final_after``
   * - est-3-before
     - the estimate as it was, on release 2.0's ``3_cts``
     - ``build/pnr/power``
   * - est-3-after
     - the estimate as it is now, on ``3_cts``, with est-3-before's activity file
     - ``build/stage_power/3_cts_after``

The diagnosis sessions below (the router and the timer on sign-off's own
inputs) were one-off scripts outside the repository.

How the cause was found
=======================

Every other candidate was ruled out first.

* Activity. All 134,721 nets of the estimate's SAIF were found in the layout.
  The 597 pins and ports without an activity of their own are the ports and
  the outputs of the tied spare cells. The annotated pins of sampled
  flip-flops, gated clock nets included, carry sign-off's densities to four
  digits (for example the clock pin of ``g_lane[1].u_lane.tag[11][2]``,
  232.05 M transitions/s and duty 0.464 behind its lane gate, in both).
* Corner and library. Both read ``sg13g2_stdcell_typ_1p20V_25C.lib``.
* Split. Both count the same 10,218 flip-flops as sequential.
* Parasitics. With sign-off's SPEF the router's switching power equals
  sign-off's (37.527 mW in both). The whole difference is internal power.

We then gave the router sign-off's own inputs (its netlist, SPEF, port
constraints and per-pin activity of r20-power). It reported 139.52 mW against
148.25, with sequential 20.60 against 28.66 mW. The same flip-flop shows the
mechanism. Its D and Q never change and its clock pin sees a slew of 0.047 ns.

.. list-table::
   :header-rows: 1

   * - ``g_lane[1].u_lane.tag[11][2]``
     - Energy a transition (pJ)
     - Internal power (uW)
   * - Group ``!D & RESET_B & !SCE & !Q``, the only condition that holds
     - 0.01062
     - 2.46
   * - Group without a condition
     - 0.01080
     - 2.51
   * - Router's report
     -
     - 2.47
   * - Sign-off's report
     -
     - 4.98

To prove it on the whole block, we gave the router a copy of the cell Liberty
in which each input pin's group without a condition got a condition that
always holds. On sign-off's inputs the router then reported 147.71 mW and
sequential 28.64 mW. The remaining 0.5 mW is combinational and was not
traced. That copy only served the proof. The estimate takes the timer itself,
so it follows sign-off's rule wherever it applies.

Before and after
================

By kind, in mW at the typical corner, on release 2.0.

.. list-table::
   :header-rows: 1

   * - Kind
     - r20-power
     - est-5-before
     - est-5-after
     - est-3-before
     - est-3-after
   * - SRAM
     - 74.09
     - 74.09
     - 74.09
     - 74.09
     - 74.09
   * - Combinational
     - 34.68
     - 32.51
     - 34.96
     - 31.85
     - 32.00
   * - Sequential
     - 28.66
     - 20.12
     - 28.58
     - 20.14
     - 28.56
   * - Clock network
     - 10.83
     - 10.82
     - 10.96
     - 10.84
     - 10.87
   * - Total
     - 148.25
     - 137.54
     - 148.58
     - 136.92
     - 145.52
   * - Total against sign-off
     -
     - -7.2%
     - +0.2%
     - -7.6%
     - -1.8%

The steps between the two 5_final runs, each priced on the same activity
file:

.. list-table::
   :header-rows: 1

   * - Pricing
     - Sequential (mW)
     - Total (mW)
   * - Router, its global routes (est-5-before)
     - 20.12
     - 137.54
   * - Timer, flow's extraction, kit SRAM Liberty
     - 28.06
     - 147.97
   * - Timer, flow's extraction, read arc taken out (est-5-after)
     - 28.58
     - 148.58
   * - The same with sign-off's per-pin activity in place of the SAIF
     - 28.70
     - 148.70

Flip-flop internal power by cell in est-5-after is 22.03 mW for
sg13g2_sdfrbpq_1 (sign-off 22.13) and 3.76 mW for sg13g2_sdfrbpq_2 (sign-off
3.78). The breakdown by unit agrees with sign-off's within 0.13 mW a line
(clock tree buffers 10.45 against 10.32 mW). At the clock tree stage the
sequential figure now matches too, while the combinational one stays 2.7 mW
low. The later stages add 5,373 combinational cells, and on one netlist the
router's global routes give 2.3 mW less combinational switching power than the extraction
(est-5-before against est-5-after).

Commands
========

The stage netlist came from ``make build/pnr/5_final.v``. The estimates
are the two commands of the make target below, run directly with its
variables at four threads::

    make stage-power STAGE=5_final STAGE_POWER_DIR=build/stage_power/5_final_after THREADS=4
    make stage-power STAGE=3_cts STAGE_POWER_DIR=build/stage_power/3_cts_after THREADS=4

est-3-after added ``--reuse-activity`` with est-3-before's SAIF copied into its
folder. The estimate of 5_final takes about six minutes, most of it the
workload, and the pricing of 3_cts with its wire estimate about a minute.

What failed or was not checked
==============================

* ``make build/pnr/5_final.v`` rebuilt every layout stage, because a flow file
  had changed in the checkout. The rebuilt DEF has release 2.0's sum
  c030c28d, so every figure above rests on release 2.0's layout.
* The first est-5-after stopped in the breakdown, because the finished
  layout's report listed its 145,348 fill cells, which the stage netlist
  leaves out. The power table now leaves them out too. The rerun took the
  same activity file (``--reuse-activity``).
* The SRAM copy fails the estimate when the kit's Liberty has no
  clock-to-output arc on A_DOUT, or no typical Liberty at all. Both were
  seen to exit 1 (the first with a copy whose arc was already taken out).
* 3,419 flip-flops, all but 16 in the fit engine, read 5 to 15% below
  sign-off (0.10 mW in all). Their nets are unknown for 283 us of the workload
  in the four-state simulation, and their duty is taken over the known time
  only, where sign-off's two-state run holds a random start value. The SAIF in
  place of sign-off's activity costs 0.12 mW of sequential power in all, which
  is left as it is.
* ``2_place`` was only run to its end with another stage's activity, to see
  the placement estimate written and read. Its figures were not compared.
* Which reading of a group without a condition the cell library means is not
  decided here. The estimate follows sign-off, whose figure is the target.
