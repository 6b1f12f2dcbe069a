==========================================================
floorplan-c: the macro arrangement of release 2.0-C
==========================================================

Release 2.0-C puts release 2.0's netlist into the four-instance chip's slot of
2,500 um x 2,000 um. The core is 2,459.5 um x 1,961.8 um with 20 um margins. A
row of three macros with two 50 um channels is 2,453 um, so release 2.0's rows
span the whole core and its side columns are gone. Those columns held 0.47 mm2
of cells (the link and configuration in the west, the phase outputs in the
east, and part of each lane), and every wire between a lane and the fit engine
went round the inner rows' ends through them.

We compared the arrangements below on the real netlist. Each is one ``PLAN``
of the derivative's setup file, so ``PLAN=x make c-place C_DIR=build/c_x``
repeats it. The figures come from runs floorplan-c-a to floorplan-c-t (one a
plan, commits cd66f1b and after), placement and its trial global route unless
a column says otherwise. ``scripts/floorplan_study.py`` gives the density by
region, the half-perimeter wire length, the nets whose pins lie on both sides
of row N2 or S2, and the overflow by place.

Arrangements
============

- a: four rows of three as in release 2.0, lane regions of 200 um and a band
  of 796 um. Lane and band meet only through the inner rows' two 50 um channels
  and 3 um at their ends.
- b: as a, with the lane regions of release 2.0 (130 um), a band of 936 um and
  the fit engine fenced 250 um short of the band's ends, which were to take
  the side columns' cells.
- c: as a, with 5 um from the die's west and east edges to the core and 65 um
  channels in rows N2 and S2 (137 um of gap a row instead of 106).
- d: as c, with the inner rows' macros abutting and their 68 um gaps at the
  core's sides.
- e, f: lane regions of 230 um, each lane's cells fenced into its region.
- g: as a, with the logic that a lane drives left out of the fit fence (the
  lane's choice of bank for the capture had taken both banks' 128-bit records
  across the row).
- h, i, j: g with the margins and channels of c, or with the fit fence 250 um
  short of the band's west end to hold the configuration there.
- k, l: g with each lane's registers fenced, and a with no fit fence.
- s: each lane's bank 1 coefficient macro stands on end at the band's side
  (lane 0 in the west facing east, lane 1 in the east facing west, with row S1
  running rechi, reclo, coef), and rows N2 and S2 keep the lane's two bank 1
  record macros. Each lane meets the band through a door of about 600 um.
- t: as s, with row S2 200 um east of row S1's record macros, which opens a
  second door of 200 um for lane 1 at the band's west end.

Placement and global route
==========================

.. list-table::
   :header-rows: 1

   * - Plan
     - Wire length (m)
     - Nets across N2 / S2
     - Density lane 0 / band / lane 1
     - Overflow (tracks)
     - Where
   * - a
     - 9.67
     - 617 / 655
     - 76% / 61% / 77%
     - 8,272
     - the inner rows' channels and ends
   * - b
     - 10.37
     - 843 / 971
     - lanes over full
     - 24,564
     - Metal5 over the inner rows, lane regions
   * - c
     - 9.72
     - 625 / 631
     - 75% / 60% / 76%
     - 9,440
     - the wider channels, each as full as in a
   * - d
     - 10.48
     - 626 / 639
     - 76% / 61% / 77%
     - 10,758
     - the doors at the sides, the band
   * - e
     - 10.84
     - 1,178 / 1,174
     - 54% / 73% / 55%
     - 36,155
     - over the rows and in the band
   * - g
     - 9.95
     - 604 / 513
     - 77% / 60% / 78%
     - 6,523
     - the inner rows' channels
   * - h
     - 9.87
     - 645 / 609
     - 78% / 60% / 75%
     - 9,400
     - the inner rows' channels
   * - i
     - 9.81
     - 561 / 599
     - 62% / 68% / 62%
     - 9,813
     - the channels and the band
   * - l
     - 9.86
     - 1,221 / 992
     - 67% / 66% / 67%
     - 28,539
     - over the rows
   * - s
     - 10.11
     - 187 / 565
     - 64% / 60% / 64%
     - 2,212
     - row S2's channel, lane 1's traffic
   * - t
     - 9.91
     - 274 / 385
     - 64% / 60% / 64%
     - 1
     - none

Plans f and j overflowed as e and i did (29,534 and 10,503 tracks). Plan k
stopped in global placement: a fence closes its floor to every other cell, so
the lanes' other cells had no rows left (the same happened to e until its fit
fence left room). Release 2.0's own placement overflowed by 895 tracks on the
same trial route.

Each lane exchanges about 400 signals with the rest of the block (the capture's
146, the configuration's 142 to the memories and back, the write-back's 60, the
link's 40). With rows of three these cross the inner row in 106 um of gap, 442
tracks on Metal2 and Metal4, and placement adds what it splits across the row
(about 600 nets in a, g and h). Wider gaps (c, h) drew the same overflow per
gcell, and so did gaps at the sides (d) with longer wires. Fences made it worse
(e, f, k, l). Only the doors of s and t give the crossing room of its own.

Clock tree and routing
======================

Plans a, g, h, s and t went on through the clock tree to routing.

.. list-table::
   :header-rows: 1

   * - Plan
     - Setup at the tree, placement estimate, worst class
     - Stage power at the tree
     - Detailed route
     - Finished, flow's report
   * - a
     - not run
     - not run
     - 19,511 violations after the second pass, stopped
     - --
   * - g
     - +0.018 ns, multiplier stages
     - 138.35 mW
     - clean
     - setup -4.259 ns; wires of up to 1 pF round the channels; clock up to 1.0 ns late; dc_ window -0.111 ns
   * - h
     - not run
     - not run
     - 121,716 violations after the first pass, rising, stopped
     - --
   * - s
     - +0.127 ns, CORDIC
     - 140.90 mW
     - clean
     - setup -4.247 ns; registers at the band's south-west corner clocked up to 1.7 ns late through row S2's channel
   * - t
     - -0.112 ns, multiplier stages
     - 140.01 mW
     - clean
     - setup +0.103 ns; hold -0.036 ns at the fast corner (dc_ outputs); dc_ window -0.035 ns

The stage estimates price the workload on the tree stage's netlist with its
global-route wires (run record "stage-power-bias": since that record the
estimate reads sign-off's sequential power). On release 2.0 the same stage
read 145.52 mW against sign-off's 148.25 mW.

Sign-off's slack, clocks and electrical checks on plan t's first finished
layout (``signoff run --only slack,clocks,electrical``) passed: setup +0.227 ns
at the slow corner, hold +0.024 ns at the fast corner, port registers 0.284 ns
from the mean. The flow's own port hold is stricter than sign-off's. Two of
the dc_ outputs left their flip-flops through an inverter pair that
placement's repair had put there, which cost 0.17 ns of the window, so the
derivative's clock file now takes the port buffer off such pairs.

Choice
======

We chose t. It is the only arrangement whose placement routes without
overflow, and the only one that finished with positive setup slack. Its wire
length is within 3% of the shortest (a), and its stage power within 2 mW of
the lowest (g). The cost is that lane 0's bank 1 coefficient macro stands 40 um
from the west edge and lane 1's from the east edge, and row S1 runs rechi,
reclo, coef, so the lanes are not mirror images. Both coefficient macros of a
lane stay at the same end of its region, next to its correction stage.

Pictures
========

.. image:: ../doc/images/floorplan_c_congestion_a.png
   :width: 45%

.. image:: ../doc/images/floorplan_c_congestion_g.png
   :width: 45%

.. image:: ../doc/images/floorplan_c_congestion_s.png
   :width: 45%

.. image:: ../doc/images/floorplan_c_congestion_t.png
   :width: 45%

The finished layout of plan t, release 2.0-C's, is ``doc/images/albacore_iqc_c_routed.png``.

Not done
========

- Plans a and h were stopped in detailed routing, and plans b to f, i to l
  were not taken past placement, since their trial routes already lost.
- The per-class slack at the tree stage rests on placement's wire estimate,
  the finished figures on the flow's extraction. Sign-off's figures come only
  for plan t.
