=========================================================
link-pin-140: the converter link timed from the clk pin
=========================================================

Release 3.0 was signed off with the ``dc_`` budgets counted from the register
mean, while the requirements count the converter link from the block's clk
pin. Release 3.1 is the same layout problem with the link timed from the pin
in sign-off itself (configuration ``albacore_iqc_140b``). We first timed
release 3.0's layout that way, made a budget for the west registers' clock
from it, and then built one branch for them from the pin. Flow slacks come
from the finishing stage's extraction, sign-off's from ``signoff run``.

Measurement
===========

Run m140b is sign-off's slack and clocks checks (``--only slack,clocks``, in a
folder of its own) on release 3.0's final layout (fa025c50...), under the new
configuration with ``LINK_REFERENCE=pin`` in both modes.

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Ends that miss
   * - output_setup, func, slow
     - -0.163 ns, dc_rsp_data[4]
     - 19 of 84, 2.68 ns in all
   * - hold, func, slow / typical / fast
     - -1.364 / -0.970 / -0.729 ns, dc_data[43] to word_data[43]
     - 51 each, every ``dc_`` input
   * - hold, shift, slow / typical / fast
     - the same as the functional mode
     - 51 each
   * - output_hold, either mode
     - met
     - none
   * - clocks (port skew, slew, tree)
     - met, the west registers within 0.3 ns of the mean
     - none

Only the ``dc_`` ports fail. The outputs miss their window by the same
0.163 ns that the own link-window check gave, and every input misses hold by
about the insertion delay of its register, since the converter may change
them at the edge and release 3.0's inputs have only a port buffer before
their flip-flops.

A timing session of the flow on the same layout and sign-off's
parasitics (study b-budget, ``LINK_REFERENCE=pin``) gave the paths on the
other side of the west registers:

- into the ``dc_`` output registers (the configuration read-back mux):
  setup +0.651 ns at the slow corner (dc_rsp_data[4]), hold +0.505 ns at the
  fast corner
- from the ``dc_`` input registers: hold +0.114 ns fast and +0.363 ns slow
  (configuration counters' scan inputs, ``held_macro``), setup +0.245 ns into
  lane 1's coefficient macro (A_DIN)
- the ``dc_`` output registers at 1.761 to 1.776 ns at the slow corner, the
  input registers at 1.938 to 1.993 ns, the register mean 1.997 ns; clock pin
  to port 0.56 ns (dc_rsp_data[4], 0.411 ns in the flip-flop and 0.147 ns in
  its buf_8 port buffer)

Budget
======

L is the branch's midway arrival at a west register, at the slow corner
unless said otherwise.

.. list-table::
   :header-rows: 1

   * - Bound
     - Derivation
     - Value
   * - ``dc_`` outputs, latest L
     - 2.26 ns window, less 0.56 ns clock pin to port, less the 0.09 ns by
       which the late arrival follows the midway one
     - 1.61 ns
   * - paths into the ``dc_`` output registers, earliest L
     - 1.773 ns less (0.651 - 0.100 guard)
     - 1.22 ns
   * - margin for the branch
     - the branch's move from the tree stage to the routed layout and its
       spread at the output registers, measured on the first layout
     - 0.035 and 0.011 ns
   * - ``dc_`` inputs, hold from the pin
     - each input needs delay of about L at its corner plus the flip-flop's
       hold; fast L is about 0.45 of slow L
     - 0.55 to 0.8 ns at fast
   * - ``dc_`` inputs, setup from the pin
     - 4.643 ns outside, the input's delay and the flip-flop's setup against
       7.143 + L - 0.24
     - over 1.5 ns to spare at any L above 0.5 ns
   * - paths from the ``dc_`` input registers, hold
     - they lose (mean - L), up to 0.7 ns slow and 0.33 ns fast for the
       earliest cluster
     - hold repair, functional and shift paths
   * - paths from the ``dc_`` input registers into the SRAMs, setup
     - they gain (mean - L)
     - none
   * - scan shift across the offset
     - chains from a west register into the core lose (mean - L) of hold,
       chains the other way gain it
     - hold repair with scan_en free
   * - clk port load
     - the branch's first buffer joins the register tree's root and the SRAM
       tree's root on clk
     - 0.102 pF at the slow corner in release 3.1's model, against release
       3.0's 0.106 pF, because the tree builder gave the register tree's
       root an inv_8 where release 3.0 had an inv_16

The outputs' two bounds leave 0.39 ns for L. We aimed the output registers
at 1.38 ns at the tree stage, near the middle, so that the routed move and
the spread take less than half of either margin. The inputs take their
registers wherever the branch puts them, because their hold is mended by
delay on 51 single-fanout input paths and their setup has room. Holding the
input registers at the mean would have saved the repairs on the paths from
them, but needed a branch of two depths and about 1.4 ns of delay on each
input at the slow corner.

Change
======

One change, predicted from the budget and measured on trial b1 (commit
3ce7bd8, ``make 140b-final`` at eight threads, then a whole ``signoff run``
in its own folder against release 3.0's DEF):

- the west registers leave the register tree for a branch from the clk pin
  (specification, Release 3.1): eight chain buffers, nine leaves, four delay
  buffers at the pin
- the constraints count the link from the pin in the flow too, so placement,
  the tree stage's repairs and hold repair see the window and the input hold

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted
     - b1, tree stage
     - b1, routed (flow)
     - b1, sign-off
   * - ``dc_`` output registers, slow
     - 1.38 ns aimed
     - 1.379 ns (trim buf_16 of 1.373 to 1.416)
     - 1.413 ns (trim buf_8 of 1.415 to 1.458)
     - --
   * - ``dc_`` output registers, fast
     - about 0.62 ns
     - 0.616 ns
     - 0.625 ns
     - --
   * - ``dc_`` input registers, slow / fast
     - 1.2 to 1.8 / 0.55 to 0.8 ns
     - 1.237 to 1.740 / 0.546 to 0.778 ns
     - 1.248 to 1.784 / 0.548 to 0.798 ns
     - --
   * - ``dc_`` output window from the pin
     - about +0.19 ns
     - +0.256 ns
     - +0.225 ns
     - +0.233 ns (output_setup, func, slow)
   * - setup into the ``dc_`` output registers above the guard
     - about +0.2 ns
     - --
     - +0.339 ns
     - --
   * - worst setup, slow
     - release 3.0's +0.153 ns or better
     - -0.245 ns (lane correction)
     - +0.171 ns
     - +0.233 ns (the ``dc_`` output)
   * - worst hold, fast
     - at least 0
     - -0.012 ns
     - +0.087 ns
     - +0.083 ns
   * - hold cells on the ``dc_`` inputs
     - 3 to 6 an input
     - 179 delay cells and 60 buffers on 51 inputs
     - --
     - --

The finish's three margins for each drive of the trim buffer, on the routed
layout (b1):

::

    sg13g2_buf_16 ... 1.420 ns; window 0.219, register setup 0.331 above the guard, input hold 0.182 ns
    sg13g2_buf_8  ... 1.415 ns; window 0.225, register setup 0.339 above the guard, input hold 0.187 ns
    sg13g2_buf_4  ... 1.458 ns; window 0.179, register setup 0.389 above the guard, input hold 0.170 ns
    sg13g2_buf_2  ... 1.452 ns; window 0.186, register setup 0.385 above the guard, input hold 0.174 ns
    west branch trim: sg13g2_buf_8 stays at west_clock_delay65785, least margin 0.187 ns

Sign-off of b1 passed every check that it could run, slack, clocks (the 70
west registers noted as not held to the mean), electrical, frozen, DRC and
LVS among them, at 162.3 mW. It failed the lock check, because the
configuration then gave the shift mode's ``dc_`` entry ``against = "pin"``,
and size, equiv and gatesim, whose netlist path named a synthesis folder of
its own. Both are corrected in the configuration.

Shift mode
==========

Runs s-shift and g-shift (``--only lock,sdc`` on b1) tried the shift mode from
the pin. With ``against = "pin"`` in the configuration's shift entry the lock
check fails, because a file that is not locked sets ``against``. Without it,
the shift SDC timed from the pin fails the sdc check, which then reads its
delays against the mean (-1.942 to 2.701 ns), and with no shift entry at all
the sdc check finds no budget for the ``dc_`` ports.

The first release run (release-3.1a, commit b14ea81) then timed the shift mode
from the mean in full. Its ``dc_`` outputs, launched by the branch about 0.5 ns
ahead of the mean, missed their shift-mode hold from the mean by 0.091, 0.114
and 0.107 ns at the slow, typical and fast corners (19 of 84 ends), so that
mode could not keep release 3.0's reference. Hanging only the minimum delays
on the pin (``-add_delay``) did not help: the sdc check read the merged delays
as timed from the pin and failed as before (run b1-shift), and a pending row
for the lock check is refused ("the lock can't be left open", run
lock-pending).

The shift SDC now hangs the ``dc_`` delays on the mean and, in a session of
one corner, sets the minimum delays to that corner's mean arrival for the
outputs and to its negative for the inputs, so that the hold counts from the
pin. The configuration's shift entry lets the outputs' minimum delay lie up to
2.0 ns after the mean, above the slow corner's 1.94 ns. Run b1-shift2 (``--only
lock,sdc,slack`` on b1) checks it. The row shift_link_reference in
signoff/pending keeps the tool's limit as an open item.

Result
======

The release run (release-3.1, commit c74ba1b) built the same final DEF as b1
(47ecc89e...) and ended SIGNOFF PASS for ``albacore_iqc_140b``. The ``dc_``
outputs meet their window from the pin with +0.233 ns at the slow corner,
the paths into their registers keep +0.339 ns above the guard on the flow's
extraction, and the inputs' hold from the pin holds at every corner in both
modes. The worst setup of the release, +0.233 ns, is the ``dc_`` output
itself, against release 3.0's +0.153 ns in the lane correction, which now
has +0.245 ns. The figures are in run record "release-3.1".
