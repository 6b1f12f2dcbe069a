=====================================
views-1: hand-off views of route-3
=====================================

``make views views-readback`` with the rules of commit c127f28, on a copy of
route-3 (the layout of commit 94fca6f that signoff-3 passed), at two threads.
The views took 1.5 minutes and the read-back 3 minutes. Every view was written,
the abstract check passed, the chains traced, and all nine read-back sessions
passed. The rules of commit b54b9dd, run from an empty views folder, had
written the same abstract, models and constraints byte for byte.

What the views hold
===================

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Holds
   * - GDS
     - copy of the merged stream
     - top cell albacore_iqc, 2,952 x 1,860 um, 227 cells, 12 SRAMs, 147,599 filler cells, no density fill
   * - abstract
     - one layout session
     - 147 signal pins, VDD and VSS on their 37 TopMetal2 straps, Metal1 to Metal5 closed, the 115 TopMetal1 straps closed, ``SYMMETRY X Y``
   * - timing models
     - one session a corner, no input drivers
     - one cell, 147 pins, functional mode
   * - netlist
     - the abstract's session
     - 120,270 instances with the 12 SRAMs, 121,089 nets, fill cells left out
   * - scan chains
     - generator, from the chain file and the DEF
     - 8 chains, 1,231 x 6 and 1,230 x 2 flip-flops, no inversion
   * - parasitics
     - one extraction, copied for each corner
     - typical 2,186 pF and 27.5 Mohm in all, slow and fast with the capacitance scaled by 1.12 and 0.88 and marked ``"ESTIMATE"`` in ``*DESIGN_FLOW`` and a comment
   * - constraints
     - one session a mode, all three corners loaded
     - func and shift as sign-off reads them, drivers included, nothing sourced

Causes and fixes
================

The views of route-3 that the earlier rule wrote were extracted without the
technology LEF's cut resistances, which the layout stages restore. Their SPEF
summed 7.0 Mohm of resistance against 27.5 Mohm now. The views now extract as
the finishing stage does.

The kit's own corner rule sets were tried first. On this layout the min, nom
and max sets gave 5,958, 6,691 and 7,442 pF of wire capacitance, against
2,186 pF from the nominal rules and 2,150 pF in sign-off's extraction. That is
about 0.6 fF/um over 10.86 m of wire, three times the nominal rules, so the
sets were not used. Their spread about their own nom (-11% and +11%) agrees
with the 12% by which sign-off scales the nominal extraction, and the slow and
fast files use that scaling. Their resistance moved by 3% only, which the
files leave out.

In the first read-back of the timing models every clock-to-output arc differed
from the block's own timing by 0.05 to 0.14 ns, the latest too early and the
earliest too late, while the input setup and hold matched. The model's
setup and hold values carry the block's 5% derate, and its output arcs carry
none. With the constraints' derate applied to the model, as a chip's timing
applies it to any cell, every arc matched within 3.5 ps, and the read-back now
times the models that way.

The SDC writer ties ``set_driving_cell`` to the slow library, which a session
of another corner cannot find, so the rule takes the library name out. The
port budgets hang on one register's clock pin. With all three corners loaded
the constraints pick ``g_lane[0].u_lane.u_rechi_b1.rdata[20]``, whose clock
arrives 1.9 ps after the mean at the slow corner and 1.6 and 1.9 ps before it
at the typical and fast corners. The pins that sign-off picks one corner at a
time lie up to 27 ps from the mean at the other corners.

The earlier abstract grew the layout's shapes until they merged (15,317
obstruction shapes) and closed TopMetal2 from y = 33.9 to 1,843.9 um, so no
chip strap could cross the block. The abstract now
closes Metal1 to Metal5 whole and TopMetal1 at the straps only.

Read-back
=========

Each view was loaded with the kit's files alone: the abstract with the
technology LEF in OpenROAD, each model, and the netlist with the kit's Liberty,
each SPEF and each SDC in OpenSTA, and the GDS in KLayout::

    ok    gds: top cell albacore_iqc, box 0.000 0.000 2952.000 1860.000 um, 227 cells (8 empty ones inside the kit's SRAM), 12 SRAMs, 147599 filler cells, 0 density fill shapes
    ok    lef: class BLOCK, 2952.0 1860.0 um, 147 signal and 2 supply pins, obstruction shapes by layer Metal1 1 Metal2 1 Metal3 1 Metal4 1 Metal5 1 TopMetal1 115
    ok    liberty_slow: 1 cell, 147 pins (155 with the buses)
    ok    netlist_slow_func: 120270 instances (12 SRAMs), 121089 nets, 147 ports; setup 0.006 ns, hold 0.302 ns; parasitics an estimate
    ok    netlist_slow_shift: 120270 instances (12 SRAMs), 121089 nets, 147 ports; setup 16.301 ns, hold 0.302 ns; parasitics an estimate
    ok    9 read-back sessions, 0 failures

The one warning is expected: rst_n has no input delay, because the constraints
bound it from the pin with ``set_max_delay``. Every driver had full
parasitics. The eight empty cells belong to the kit's SRAM layout.

The views reproduce sign-off's slack. The difference at the slow corner comes
from the extraction, since the views take the router's and sign-off its own.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, views-1
     - Setup, signoff-3
     - Hold, views-1
     - Hold, signoff-3
   * - func, slow
     - +0.006 ns
     - +0.048 ns
     - +0.302 ns
     - +0.297 ns
   * - func, typical
     - +1.762 ns
     - +1.758 ns
     - +0.189 ns
     - +0.184 ns
   * - func, fast
     - +2.029 ns
     - +2.025 ns
     - +0.093 ns
     - +0.084 ns
   * - shift, slow
     - +16.301 ns
     - +16.302 ns
     - +0.302 ns
     - +0.297 ns

Timing models against the block's own timing
============================================

Each model was timed alone with the clock propagated, zero port delays and the
constraints' uncertainty, load and derate. The block's own figures come from
report_checks in the session that wrote the model. Times are after the clk
pin's edge, and setup is before the next edge. The figure is the worst over
the ports, and the last column the largest difference at any one port.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Arc
     - Own (ns)
     - Model (ns)
     - Largest difference (ns)
   * - slow
     - 51 ``dc_`` inputs
     - setup / hold
     - -0.366 / 1.306
     - -0.366 / 1.306
     - 0.0001
   * - slow
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 2.256 / 2.000
     - 2.258 / 1.999
     - 0.0023
   * - slow
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 2.913 / 2.287
     - 2.914 / 2.287
     - 0.0035
   * - typical
     - 51 ``dc_`` inputs
     - setup / hold
     - -0.189 / 0.886
     - -0.189 / 0.886
     - 0.0001
   * - typical
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 1.499 / 1.328
     - 1.499 / 1.327
     - 0.0007
   * - typical
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 1.822 / 1.474
     - 1.825 / 1.474
     - 0.0026
   * - fast
     - 51 ``dc_`` inputs
     - setup / hold
     - -0.090 / 0.642
     - -0.090 / 0.642
     - 0.0001
   * - fast
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 1.079 / 0.961
     - 1.079 / 0.961
     - 0.0005
   * - fast
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 1.255 / 1.015
     - 1.257 / 1.015
     - 0.0019

The read-back fails where a port differs by more than 5 ps.

Density
=======

The kit's DRC script was run with its density rules alone on the delivered GDS
(17 minutes on two threads). It failed, as a block without fill must::

    Activ      Density % = 32.04%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.16%  [Min = 15.00%]
    Metal1     Density % = 28.33%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 19.66%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 27.11%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 24.82%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 17.04%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  8.29%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 19.89%  [Min = 25.00%,  Max = 70.00%]

The 800 um windows under 25% were 28 on Metal2 (lowest 14.3%), 8 on Metal3,
10 on Metal4 and 22 on Metal5 (lowest 9.7%). No maximum was broken. The chip's
fill has to reach inside the block, which adds capacitance that the views do
not hold, so the integration notes ask for the block's timing again from the
filled chip.

Checks seen to fail
===================

- The abstract check failed on a copy of the abstract with dc_cfg moved by
  1 um and Metal3 opened: ``FAIL  147 signal pins with the layout's layer,
  position and direction; differ: ['dc_cfg']`` and ``FAIL  Metal3 closed over
  the whole block``.
- The chain generator failed on a chain file with two neighbours of chain 0
  swapped: ``FAIL  chain 0: ph_amp1[6]$_DFF_PP0_ does not reach
  ph_amp1[9]$_DFF_PP0_ in the layout``.
- The read-back failed on an SDC that named a missing pin (``Warning 363 ...
  pin 'u_link.no_such_register/D' not found``), on a model whose setup arcs
  were moved to the falling edge (the ``dc_`` input setup differed by 4.000 ns), and
  on an SDC that sourced a file under an environment switch.

Open and not checked
====================

- The slow and fast parasitics are estimates. The kit offers no usable corner
  rules for this layout.
- The router's extraction reads the slow setup 0.042 ns worse than sign-off's.
  Both are positive.
- The models describe functional mode only. Shift is timed at the chip from
  the netlist, the parasitics and the shift constraints.
- The GDS holds no density fill and is under the kit's minimum density, and
  the block was not timed with fill in place. The kit's extra decks were not
  run, and the SRAMs stay black boxes in DRC and LVS (signoff-3).
- Static drop was analysed only with all 74 strap ends fed.
