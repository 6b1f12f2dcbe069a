=======================================
views-2: hand-off views of release-1.0
=======================================

release-1.0 is ``make signoff`` of commit b160571 from a clean clone, on the
layout route-5 (run record "Routing headroom and setup margin of route-4",
section "route-5: the ``dc_`` output clock and the release layout"). It built the
layout at six threads, wrote the views with ``make views`` before the sign-off
command, and read them back with ``make views-readback`` after it. The view
rules are those of views-1 (commit c127f28). Since then only the read-back has
changed, and only to give its sessions absolute paths. Every view was written,
the abstract check passed, the eight chains traced, and all nine read-back
sessions passed. The run took 42 minutes and ended with exit 0, after SIGNOFF
PASS, every check of our own and the listing of worst paths by class, whose
worst setup (+0.143 ns) and hold (+0.067 ns) are sign-off's.

What the views hold
===================

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Holds
   * - GDS
     - copy of the merged stream
     - top cell albacore_iqc, 2,952 x 1,860 um, 219 cells, 12 SRAMs, 148,386 filler cells, no density fill
   * - abstract
     - one layout session
     - 147 signal pins, VDD and VSS on their 37 TopMetal2 straps (38 and 36 ends), Metal1 to Metal5 closed, the 115 TopMetal1 straps closed, ``SYMMETRY X Y``
   * - timing models
     - one session a corner, no input drivers
     - one cell, 147 pins, functional mode, clk pin 0.089 pF at the slow corner
   * - netlist
     - the abstract's session
     - 132,707 instances with the 12 SRAMs, 133,526 nets, fill cells left out
   * - scan chains
     - generator, from the chain file and the DEF
     - 8 chains, 1,231 x 6 and 1,230 x 2 flip-flops, no inversion
   * - parasitics
     - one extraction, copied for each corner
     - 133,526 nets, typical 2,258 pF in all, slow and fast with the capacitance scaled by 1.12 and 0.88 and marked ``"ESTIMATE"``
   * - constraints
     - one session a mode, all three corners loaded
     - func and shift as sign-off reads them, drivers included, nothing sourced

The DEF, the netlist and the extraction hold the same 133,526 nets.

Read-back
=========

From the release log::

    ok    gds: top cell albacore_iqc, box 0.000 0.000 2952.000 1860.000 um, 219 cells (8 empty ones inside the kit's SRAM), 12 SRAMs, 148386 filler cells, 0 density fill shapes
    ok    lef: class BLOCK, 2952.0 1860.0 um, 147 signal and 2 supply pins, obstruction shapes by layer Metal1 1 Metal2 1 Metal3 1 Metal4 1 Metal5 1 TopMetal1 115
    ok    liberty_slow: 1 cell, 147 pins (155 with the buses)
    ok    netlist_slow_func: 132707 instances (12 SRAMs), 133526 nets, 147 ports; setup 0.083 ns, hold 0.221 ns; parasitics an estimate
    ok    netlist_typ_func: 132707 instances (12 SRAMs), 133526 nets, 147 ports; setup 1.794 ns, hold 0.119 ns; parasitics extracted
    ok    netlist_fast_func: 132707 instances (12 SRAMs), 133526 nets, 147 ports; setup 2.060 ns, hold 0.068 ns; parasitics an estimate
    ok    netlist_slow_shift: 132707 instances (12 SRAMs), 133526 nets, 147 ports; setup 16.203 ns, hold 0.221 ns; parasitics an estimate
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
     - +0.083 ns
     - +0.143 ns
     - +0.221 ns
     - +0.221 ns
   * - func, typical
     - +1.794 ns
     - +1.796 ns
     - +0.119 ns
     - +0.119 ns
   * - func, fast
     - +2.060 ns
     - +2.061 ns
     - +0.068 ns
     - +0.067 ns
   * - shift, slow
     - +16.203 ns
     - +16.215 ns
     - +0.221 ns
     - +0.221 ns

The views take the router's extraction and sign-off its own, which reads the
slow setup 0.060 ns better. The layout stages' own report of route-5 gives the
same +0.083 ns as the views.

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
     - -0.458 / 1.204
     - -0.458 / 1.204
     - 0.0001
   * - slow
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 2.316 / 1.972
     - 2.317 / 1.971
     - 0.0019
   * - slow
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 2.776 / 2.245
     - 2.777 / 2.245
     - 0.0020
   * - typical
     - 51 ``dc_`` inputs
     - setup / hold
     - -0.267 / 0.849
     - -0.267 / 0.849
     - 0.0001
   * - typical
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 1.525 / 1.299
     - 1.526 / 1.299
     - 0.0014
   * - typical
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 1.777 / 1.468
     - 1.778 / 1.468
     - 0.0017
   * - fast
     - 51 ``dc_`` inputs
     - setup / hold
     - -0.159 / 0.631
     - -0.159 / 0.631
     - 0.0001
   * - fast
     - 19 ``dc_`` outputs
     - clk to output, max / min
     - 1.070 / 0.918
     - 1.071 / 0.918
     - 0.0009
   * - fast
     - 57 ``ph_`` outputs
     - clk to output, max / min
     - 1.233 / 1.027
     - 1.234 / 1.027
     - 0.0011

Against views-1
===============

The view rules did not change, so every difference comes from the layout:
route-4's floorplan and transition limit, and in route-5 the ``dc_`` output
registers clocked from the register tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - views-1 (route-3)
     - views-2 (release-1.0, route-5)
   * - netlist instances, nets
     - 120,270, 121,089
     - 132,707, 133,526
   * - GDS cells, filler cells
     - 227, 147,599
     - 219, 148,386
   * - clk pin load, slow corner
     - 0.116 pF
     - 0.089 pF
   * - flip-flop clock mean, slow corner, ideal edge
     - 1.741 ns
     - 1.792 ns
   * - ``dc_`` output flip-flops' clock, slow corner
     - 1.627 ns
     - 1.594 ns (0.20 ns ahead of the mean)
   * - ``dc_`` inputs, setup / hold, slow corner
     - -0.366 / 1.306 ns
     - -0.458 / 1.204 ns
   * - ``ph_`` outputs change, slow corner
     - 2.287 to 2.913 ns
     - 2.245 to 2.776 ns
   * - setup, func, slow, views / sign-off
     - +0.006 / +0.048 ns
     - +0.083 / +0.143 ns
   * - hold, func, fast, views / sign-off
     - +0.093 / +0.084 ns
     - +0.068 / +0.067 ns
   * - largest model difference
     - 3.5 ps
     - 2.0 ps

The clk pin load fell because the pin no longer drives a branch of its own to
the ``dc_`` output registers. The fast hold fell because those registers now
run 0.08 ns ahead of the mean at that corner, where they ran 0.01 ns behind it,
and dc_rsp_last's output hold is now the worst hold there.

Hold with an ideal clk edge
===========================

The session that writes each model times the block without input drivers,
that is with an ideal edge at clk. At the fast corner it reports a worst hold
of +0.032 ns (timing_fast.rpt)::

    corner check       worst      total
    fast   setup       2.073      0.000
    fast   hold        0.032      0.000

The report does not name the path, so we ran one more session for this record
with the same inputs (the layout database, the fast parasitics of the views and
the functional constraints without input drivers). It gives the same +0.032 ns,
on dc_rsp_last::

    Startpoint: u_config.dc_rsp_last$_DFF_PP0_
    Endpoint: dc_rsp_last (output port clocked by clk)
       0.725    0.725   clock network delay (propagated)
       0.136    0.861 ^ u_config.dc_rsp_last$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
       0.057    0.917 ^ output56811/X (sg13g2_buf_1)
       0.885    0.885   clock network delay (propagated)
       0.050    0.935   clock uncertainty
      -0.049    0.886   clock reconvergence pessimism
                0.886 ^ u_fit.u_regfile.g_entry[103].stored[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                0.032   slack (MET)

With only the fast corner loaded, the port budget hangs on stored[27], the
flip-flop nearest the mean at that corner. The written constraints, with all
three corners loaded, hang it on stored[21], which leaves the check 0.036 ns
more. A timing session of the views' netlist with those constraints,
without input drivers, gives +0.068 ns on the same path, as sign-off does with
its driver. The chip's timing must check the converter's hold on the ``dc_``
outputs with its own clock edge (integration notes, section Clock).

Open and not checked
====================

- The kit's density rules were not run on the release GDS. The last density
  figures are those of route-3 in views-1.
- The slow and fast parasitics are estimates, and the models describe
  functional mode only, as in views-1.
