=============================================
route-3: timing closure of the frozen outline
=============================================

route-3 is the layout that the sign-off runs judge: the 128-entry netlist with
the write-back register stage (98,005 cells) on the frozen outline, built by
``make gds views netlist`` at six threads with the flow of commit 94fca6f. It
repeats the best of five closure trials exactly.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS / TNS, flow (ns)
     - Hold slow / fast (ns)
     - Sign-off setup (ns)
   * - route-2
     - none (previous netlist)
     - -2.141 / -277
     - +0.165 / -0.098
     - -2.185
   * - 1
     - none
     - stopped in the clock tree stage
     -
     -
   * - 2
     - fit engine fenced into the middle band during global placement, clock nets on Metal4 and Metal5, SRAM trunk in line with the channels, routed repair
     - +0.100 / 0
     - +0.154 / +0.096
     - -0.496 (99 endpoints)
   * - 3
     - LEF via resistance in extraction, ``dc_`` output registers 0.15 ns early
     - -0.047 / -0.49
     - +0.013 / +0.017
     - -0.020 (2 endpoints)
   * - 4 (route-3)
     - tie cells split next to their pins before placement
     - +0.004 / 0
     - +0.106 / +0.063
     - +0.048
   * - 5
     - routed repair of 8 rounds at a 0.15 ns margin
     - -0.245 / -19.8
     - +0.107 / +0.064
     - not run, dropped

Causes found
============

- Global placement spread the fit engine over the lane regions: multiplier 0's
  operand registers stood at y = 366 um in lane 1's region, so every register
  file read crossed a macro row through a 50 um channel. Fencing the fit engine
  into the middle band during global placement (74,167 cells, 63% of the band)
  cured that; the fence is removed before legalization.
- The flow's extraction took the platform's 2 ohm vias where sign-off takes the
  LEF's 20 ohm, which hid about 0.6 ns on the long middle-band routes.
- One tie cell drove the reset pins of 9,132 flip-flops without a reset, through
  a 1,967-buffer tree across the core; 186 of the 302 nets that crossed rows N2
  and S2 in their channels were its nets. Splitting the ties before placement
  took the die area above routing capacity from 18% to 14%.
- The SRAM clock trunk detoured round the macro rows (5.2 mm of wire). Standing
  above the clk pin in line with the channels, the SRAM tree routes directly,
  and no register delay buffer is needed.

Figures of route-3 from the flow's final report: setup +0.004 ns, hold +0.106
ns slow and +0.063 ns fast, router DRC 0, antenna 0, ``dc_`` outputs from the clk
pin +0.072 ns. The global route still reports 14% of the die above what
detailed routing can fill and 49 gcell edges short, which detailed routing
closed with no violation. The SRAM clock pins are 1.10 to 1.16 ns ahead of the
register mean, more than the specification's 0.9 ns, which is listed as open.
The margins are thin (setup +0.048 ns at sign-off), so any netlist change can
move them either way.
