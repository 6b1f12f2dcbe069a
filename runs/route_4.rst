==================================================
Routing headroom and setup margin of route-4
==================================================

route-3 closed with +0.048 ns of setup at sign-off, and its global route
asked for 7,489 tracks more than the layers offer, over 4,969 gcell edges,
which detailed routing then cleared. Both margins were too thin for the
netlist changes that a released block receives. route-4 is the same netlist
(98,005 cells) on the same outline, built by ``make final`` at six threads
with the flow of commit 595cccd.

Where the overflow sat
======================

The congestion maps below are drawn by ``scripts/congestion_map.py`` from the
routing stage's congestion report (``make congestion``). In route-3 the
overflow covers the register file and nothing else: x = 750 to 2,500 um and
y = 620 to 1,085 um, with the tightest gcell at 137% of what detailed routing
can fill near (1,426, 907) um. The lane regions and the channels had none.

.. image:: ../doc/images/albacore_iqc_congestion_route3.png

The cell area by floor region of route-3 shows the cause. The lanes filled the
rows of their 200 um regions to 30%, while the fit engine filled the band's
rows to 72%, and the register file's read multiplexers are the densest wiring
of the block. The placer also packed the register file into the middle of the
band at its target density of 0.65 and left the band's ends nearly empty.

Timing, from ``scripts/worst_paths.py`` on signoff-3 (run record "Worst paths
by class on route-3"): the worst classes are the register-file reads into the
adder and multiplier operands (+0.048 and +0.059 ns, 152 endpoints within
0.3 ns). Their delay is in the read multiplexers' smallest gates driving 70 to
470 fF, with transitions of up to 1.3 ns at the slow corner, which also raised
the operand registers' setup time to 0.53 to 0.57 ns. Clock skew on these
paths is the derates' share only.

Trials
======

Each trial was judged at the placement's trial route first. Figures are from
the flow's reports; sign-off figures are from ``signoff run --only
sdc,constrained,exceptions,placement,macros,grid,routing,slack`` on the routed
DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Trial route at placement, overflow in the report
     - Placement worst slack (ns)
     - Routing stage global route
     - Setup, flow / sign-off (ns)
   * - route-3
     - none
     - 6,492
     - +0.453
     - 7,489 tracks, 14.4% of the die above 100%, peak 137%
     - +0.004 / +0.048
   * - 1
     - multipliers, adder and sequencer fenced into the middle of the band, register file in fences on both sides
     - 60,356
     - +0.615
     - not routed
     -
   * - 2
     - as 1, the register file's fence over the whole band
     - 41,456
     - +0.565
     - not routed
     -
   * - 3
     - lane regions 130 um
     - 6,226
     - +0.457
     - not routed
     -
   * - 4
     - lane regions 130 um, placement padding of one site each side on the fit engine
     - 1,782
     - +0.523
     - not routed
     -
   * - 5
     - lane regions 130 um, density 0.55
     - 780
     - +0.628
     - 766 tracks, 11.8%, peak 121%
     - +0.044 / +0.089 (hold +0.086)
   * - 6
     - lane regions 110 um, density 0.55
     - 1,305
     - +0.157
     - 1,750 tracks, 109 edges short
     - +0.008 / not run
   * - 7 (route-4)
     - as 5, transitions held to 0.6 ns in every repair
     - 1,143
     - +0.531
     - 943 tracks, 0 edges short, 14.5%, peak 121%
     - +0.157 / +0.207 (hold +0.100)
   * - 8
     - as 7 with lane regions 150 um
     - not read
     - -0.255
     - 5,129 tracks, 17.2%, peak 133%
     - +0.008 / not run

- Trials 1 and 2 bring the register file's users to its middle, which gave
  placement 0.11 to 0.16 ns more slack, but every read and write of both halves
  then converges on the fence's edges (trial 1) or on the middle (trial 2), and
  the overflow grew six to nine times. They were dropped before routing.
- Trials 3 to 5 show that the band needs both more height and a density
  target below the fit engine's fill. More height alone left the register
  file packed at 0.65 in the middle of a taller band.
- Trial 6 moved the overflow into the lanes. Trial 8 came out far worse than
  trial 7 for 20 um more lane region; we did not study it further, and take it
  as a sign that single placements of this design vary more than such small
  steps in the floorplan.
- Trial 7 gives up some of trial 5's relief (943 against 766 tracks) for the
  repair buffers that the transition limit adds, 7% more cell area, and gains
  0.12 ns of setup at sign-off. The tightest gcell moved to lane 1's region
  near (1,915, 216) um.

route-4
=======

.. image:: ../doc/images/albacore_iqc_congestion_route4.png

Figures of route-4 from the flow's reports: setup +0.157 ns, hold +0.114 ns at
the slow corner, router DRC 0. The global route still lists 943 tracks of
overflow on 810 gcell edges with no edge short of tracks. It is the middle of
the register file that remains crowded, at up to 121% of what detailed routing
can fill, against 137% before.

The sign-off figures of route-4 are in the run record "signoff-4: whole
sign-off of route-4".

route-5: the ``dc_`` output clock and the release layout
========================================================

signoff-4 passed every design check on route-4, but the project's own check of
the ``dc_`` outputs from the clk pin failed there: dc_ready arrived 0.109 ns
late and eighteen other outputs up to 0.026 ns late. The register mean had
moved 0.08 ns later with the new floorplan, the ``dc_`` output registers' own
branch from the clk pin had followed it, and setup repair at placement had put
an inverter pair on dc_ready's net. With one delay buffer less on that branch
(trial 9), the registers came out 0.5 ns ahead and their output hold failed by
0.127 ns: the branch's 2.5 mm wire from the clk pin to the west edge changed its
routed delay by 0.2 ns between layouts. Half a buffer's worth less (a target
0.20 ns ahead of the mean) left dc_ready +0.008 ns and the output hold +0.044 ns.

Commit b934a9f hangs the ``dc_`` output registers off the register tree near them,
from the buffer whose output arrives about 0.55 ns before the register mean,
and placement leaves their nets to the port buffers untouched (trial 10). Its
layout had one buffer without a load, left by placement's setup repair, which
the worst-path report found because sign-off's extraction has no wire for it.
Commit 461f54e removes such buffers at the end of placement (three) and of the
clock tree stage (none). Its layout is route-5, the release layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - trial 9
     - trial 10
     - route-5
   * - ``dc_`` outputs from the clk pin, worst
     - -0.109 ns
     - +0.191 ns
     - +0.060 ns
     - +0.070 ns
   * - ``dc_`` output hold, slow corner
     - +0.114 ns
     - -0.127 ns
     - +0.176 ns
     - +0.138 ns
   * - Setup, flow / sign-off
     - +0.157 / +0.207 ns
     - +0.123 / not run
     - +0.281 / +0.309 ns
     - +0.083 / +0.143 ns
   * - Hold at sign-off
     - +0.100 ns
     - not run
     - +0.068 ns
     - +0.067 ns
   * - Routing stage global route
     - 943 tracks on 810 edges, peak 121%
     - 1,066 tracks on 909 edges
     - 2,552 tracks on 1,882 edges, peak 125%
     - 1,146 tracks on 990 edges, 0 edges short, 14.8% above 100%, peak 120%

Each of these changes moves placement, and the setup margin and the overflow
then move too: setup at sign-off between +0.143 and +0.309 ns, overflow between
943 and 2,552 tracks, with no change that should favour either. We take this as
the spread of one placement to the next on this design, and did not chase it.
route-5 stays at 1,146 tracks against route-3's 7,489, with no gcell edge short
of tracks and 120% at the tightest gcell against 137%, and its setup margin is
three times route-3's.

.. image:: ../doc/images/albacore_iqc_congestion_route5.png

Not done
========

- The register file's read multiplexers were not restructured; the RTL is
  frozen, and synthesis builds them from one-hot selects.
- Trials 1 to 4 were not routed, and no trial was repeated at another thread
  count.
