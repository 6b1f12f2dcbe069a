============================
SRAM clock window of route-3
============================

The layout figures check held the SRAM clock advance to a fixed 0.8 to 1.0 ns,
from the specification's point figure of about 0.9 ns. route-3 (commit 94fca6f,
signed off as signoff-3) failed it at 1.096 to 1.162 ns, although every macro
path meets setup and hold at both corners. The advance is bounded by the macro
paths on both sides, so the target is a window, and it can only be known from
the paths of the layout.

The check now computes the window from the layout itself. For every macro it
reads the worst setup and hold slack into A_ADDR, A_DIN, A_MEN, A_WEN, A_REN and
A_BM and out of A_DOUT, in one timing session at the slow corner and one at the
fast corner, each with the flow's extracted parasitics of that corner
(5_final_slow.spef and 5_final_fast.spef). The least-advanced pin may come later
by the worst hold or read slack, and the most-advanced pin earlier by the worst
setup slack. Fast-corner slacks are scaled to the slow corner by the ratio of the
SRAM tree's insertion delay at the two corners. The check fails when the built
pins leave the window by less than a given margin (0 by default), or when an
end cannot be computed (a missing SPEF, a corner without a built tree, a macro
without a timed path).

What was run
============

The check of commit 825c4b5 on a copy of route-3's final DEF, floorplan DEF
and both SPEFs, unchanged from the build of commit 94fca6f::

    python3 scripts/layout_figures.py --def COPY/final.def --spef COPY/5_final_slow.spef --work WORK

It took 85 seconds, with the two corners side by side on two cores. The window
part of its report::

          SRAM advance, slow corner                1.096 to 1.162 ns ahead of the register mean
          SRAM advance, fast corner                0.465 to 0.516 ns ahead of the register mean
          SRAM tree delay, slow over fast          2.106
          limit                    corner worst slack  macro                                advance at the slow corner
          input hold, least        fast         0.244  g_lane[0].u_lane.u_coef_b1.u_macro   0.582
          input hold, least        slow         0.707  g_lane[1].u_lane.u_coef_b1.u_macro   0.389
          read setup, least        slow         1.515  g_lane[1].u_lane.u_coef_b1.u_macro   -0.420
          input setup, most        slow         0.053  g_lane[0].u_lane.u_rechi_b0.u_macro  1.215
          read hold, most          fast         1.587  g_lane[1].u_lane.u_reclo_b1.u_macro  4.504
    ok    SRAM window, low end                     0.582  ns   as built 1.096, margin 0.513, at least 0.000 (input hold, fast corner)
    ok    SRAM window, high end                    1.215  ns   as built 1.162, margin 0.053, at least 0.000 (input setup, slow corner)
    layout figures on target

The other figures are unchanged: starting utilization 62.06%, register skew
0.411 ns, west and east port registers 0.124 ns and 0.071 ns off the register
mean. The derivation of the window, with the Liberty values and the four worst
paths, is in the specification (Clocks, clock gating and scan, SRAM clock
window).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Target for the SRAM pins, slow corner
     - 0.8 to 1.0 ns
     - 0.58 to 1.21 ns, from the layout
   * - SRAM pins as built
     - 1.096 to 1.162 ns
     - 1.096 to 1.162 ns
   * - Margin, low end
     - 0.296 ns
     - 0.513 ns (0.244 ns of hold at the fast corner)
   * - Margin, high end
     - -0.162 ns
     - 0.053 ns (setup at the slow corner)
   * - Result
     - FAIL, 2 figures off target
     - pass

Failures seen
=============

- With ``--least-margin 0.1``, which narrows the window by 0.1 ns at each end,
  the check failed at the high end and exited 1::

    FAIL  SRAM window, high end                    1.215  ns   as built 1.162, margin 0.053, at least 0.100 (input setup, slow corner)
    1 figures off target

- With ``--fast-spef`` naming a file that does not exist, it failed before
  timing with ``FAIL  no file ...`` and exited 1.

Not checked
===========

- Only the functional mode is measured. The shift mode has the same hold paths
  into the macros at 25 MHz, and sign-off's hold items cover it.
- The window holds for the SRAM tree moved as a whole, with its pins 0.066 ns
  apart as built. Taken pin by pin, the rec_hi macro of lane 0 bank 0 could
  move only to 1.154 ns, so a tree with another spread gives another window.
- The scaling of fast-corner slack by 2.106 is an estimate. No layout with the
  tree moved was timed to confirm either end.
- The typical corner was not measured.
