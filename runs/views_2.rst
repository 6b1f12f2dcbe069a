=======================================
views-2: hand-off views of release-1.0
=======================================

release-1.0 is ``make signoff`` of commit c75c8be from a clean clone. It built
the layout at six threads, wrote the views with ``make views`` before the
sign-off command, and read them back with ``make views-readback`` after it. The
view rules are those of views-1 (commit c127f28). Since then only the read-back
has changed, and only to give its sessions absolute paths. Every view was
written, the abstract check passed, the eight chains traced, and all nine
read-back sessions passed.

What the views hold
===================

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Holds
   * - GDS
     - copy of the merged stream
     - top cell albacore_iqc, 2,952 x 1,860 um, 221 cells, 12 SRAMs, 148,829 filler cells, no density fill
   * - abstract
     - one layout session
     - 147 signal pins, VDD and VSS on their 37 TopMetal2 straps (38 and 36 ends), Metal1 to Metal5 closed, the 115 TopMetal1 straps closed, ``SYMMETRY X Y``
   * - timing models
     - one session a corner, no input drivers
     - one cell, 147 pins, functional mode, clk pin 0.089 pF at the slow corner
   * - netlist
     - the abstract's session
     - 131,616 instances with the 12 SRAMs, 132,433 nets, fill cells left out
   * - scan chains
     - generator, from the chain file and the DEF
     - 8 chains, 1,231 x 6 and 1,230 x 2 flip-flops, no inversion
   * - parasitics
     - one extraction, copied for each corner
     - 132,432 nets, typical 2,242 pF in all, slow and fast with the capacitance scaled by 1.12 and 0.88 and marked ``"ESTIMATE"``
   * - constraints
     - one session a mode, all three corners loaded
     - func and shift as sign-off reads them, drivers included, nothing sourced

The DEF has one net more than the extraction. It is net13700, the output of
the repair buffer rebuffer13700 (sg13g2_buf_1), which has no load and no wire.

Read-back
=========

From the release log::

    ok    gds: top cell albacore_iqc, box 0.000 0.000 2952.000 1860.000 um, 221 cells (8 empty ones inside the kit's SRAM), 12 SRAMs, 148829 filler cells, 0 density fill shapes
    ok    lef: class BLOCK, 2952.0 1860.0 um, 147 signal and 2 supply pins, obstruction shapes by layer Metal1 1 Metal2 1 Metal3 1 Metal4 1 Metal5 1 TopMetal1 115
    ok    liberty_slow: 1 cell, 147 pins (155 with the buses)
    ok    netlist_slow_func: 131616 instances (12 SRAMs), 132433 nets, 147 ports; setup 0.280 ns, hold 0.226 ns; parasitics an estimate
    ok    netlist_typ_func: 131616 instances (12 SRAMs), 132433 nets, 147 ports; setup 1.782 ns, hold 0.121 ns; parasitics extracted
    ok    netlist_fast_func: 131616 instances (12 SRAMs), 132433 nets, 147 ports; setup 2.048 ns, hold 0.066 ns; parasitics an estimate
    ok    netlist_slow_shift: 131616 instances (12 SRAMs), 132433 nets, 147 ports; setup 16.598 ns, hold 0.226 ns; parasitics an estimate
    ok    9 read-back sessions, 0 failures

Each netlist session warned only of rst_n, which has no input delay because
the constraints bound it from the pin with ``set_max_delay``, as expected.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, views-2
     - Setup, sign-off
     - Hold, views-2
     - Hold, sign-off
   * - func, slow
     - +0.280 ns
     - +0.309 ns
     - +0.226 ns
     - +0.229 ns
   * - func, typical
     - +1.782 ns
     - +1.783 ns
     - +0.121 ns
     - +0.122 ns
   * - func, fast
     - +2.048 ns
     - +2.050 ns
     - +0.066 ns
     - +0.068 ns
   * - shift, slow
     - +16.598 ns
     - +16.596 ns
     - +0.226 ns
     - +0.229 ns

The views take the router's extraction and sign-off its own, which reads the
slow setup 0.029 ns better.

Timing models against the block's own timing
============================================

Each model was timed alone with the clock propagated, zero port delays and the
constraints' uncertainty, load and derate (readback.txt). Times are in ns after
the clk pin's edge, and setup is before the next edge. The last column is the
largest difference at any one port. The read-back fails above 5 ps.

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
     - -0.463 / 1.218
     - -0.463 / 1.218
     - 0.0001
   * - slow
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 2.326 / 1.994
     - 2.328 / 1.994
     - 0.0019
   * - slow
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 2.855 / 2.288
     - 2.857 / 2.288
     - 0.0023
   * - typical
     - 51 ``dc_`` inputs
     - setup / hold
     - -0.274 / 0.860
     - -0.274 / 0.860
     - 0.0001
   * - typical
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 1.536 / 1.317
     - 1.537 / 1.316
     - 0.0014
   * - typical
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 1.874 / 1.499
     - 1.876 / 1.499
     - 0.0021
   * - fast
     - 51 ``dc_`` inputs
     - setup / hold
     - -0.167 / 0.643
     - -0.167 / 0.643
     - 0.0000
   * - fast
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 1.083 / 0.934
     - 1.083 / 0.934
     - 0.0009
   * - fast
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 1.316 / 1.047
     - 1.317 / 1.047
     - 0.0016

Against views-1
===============

The view rules did not change, so every difference comes from the layout:
route-4's floorplan and transition limit, and the ``dc_`` output registers
clocked from the register tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - views-1 (route-3)
     - views-2 (release-1.0)
   * - netlist instances, nets
     - 120,270, 121,089
     - 131,616, 132,433
   * - GDS cells, filler cells
     - 227, 147,599
     - 221, 148,829
   * - clk pin load, slow corner
     - 0.116 pF
     - 0.089 pF
   * - flip-flop clock mean, slow corner, ideal edge
     - 1.741 ns
     - 1.808 ns
   * - ``dc_`` output flip-flops' clock, slow corner
     - 1.627 ns
     - 1.606 ns (0.20 ns ahead of the mean)
   * - ``dc_`` inputs, setup / hold, slow corner
     - -0.366 / 1.306 ns
     - -0.463 / 1.218 ns
   * - ``ph_`` outputs change, slow corner
     - 2.287 to 2.913 ns
     - 2.288 to 2.855 ns
   * - setup, func, slow, views / sign-off
     - +0.006 / +0.048 ns
     - +0.280 / +0.309 ns
   * - hold, func, fast, views / sign-off
     - +0.093 / +0.084 ns
     - +0.066 / +0.068 ns
   * - largest model difference
     - 3.5 ps
     - 2.3 ps

The clk pin load fell because the pin no longer drives a branch of its own to
the ``dc_`` output registers. The fast hold fell because those registers now
run 0.08 ns ahead of the mean at that corner, where they ran 0.01 ns behind it,
and dc_rsp_last's output hold is now the worst hold there.

The session that writes each model times the block without input drivers,
that is with an ideal edge at clk. At the fast corner it reports a worst hold
just below zero (timing_fast.rpt)::

    corner check       worst      total
    fast   setup       2.064      0.000
    fast   hold       -0.002     -0.003

The report does not name the path. With sign-off's sg13g2_buf_4 on clk the
same corner gives +0.068 ns. The integration notes (section Clock) ask the
chip's timing to check the converter's hold on the ``dc_`` outputs with its own
clock edge.

Open and not checked
====================

- The fast-corner hold of -0.002 ns with an ideal clk edge was not traced to
  its path, because no timing session was run on the release build.
- The kit's density rules were not run on the release GDS. The last density
  figures are those of route-3 in views-1.
- The listing of worst paths by class stopped on net13700, which sign-off's
  parasitics leave out, so ``make signoff`` ended with status 2 after SIGNOFF
  PASS and every check of our own had passed.
- The slow and fast parasitics are estimates, and the models describe
  functional mode only, as in views-1.
