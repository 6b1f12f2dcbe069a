===========================================
release-1.0: one make signoff from a clone
===========================================

``make signoff`` in a fresh clone of commit b160571, with an empty build folder
and an empty HOME, on the layout route-5 (run record "Routing headroom and
setup margin of route-4"). It ran for 41 minutes 40 seconds and ended with
exit code 0. It synthesized the RTL, built the layout at six threads, merged
the GDS, wrote and read back the views, drew the congestion maps, ran the whole
sign-off, every own check and the worst paths by class. The routed DEF is
byte for byte the one of the trial build of the same flow.

Sign-off
========

::

    PASS  slack        39 of 39 items passed, 340 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS albacore_iqc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked copy of the limits
beside it ("there is no" locked file). In the working checkout the same check
passes, with signoff/albacore_iqc.limits.toml equal to the locked limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
   * - Setup, func, slow / typical / fast corner
     - +0.143 / +1.796 / +2.061 ns
   * - Hold, func, fast / slow corner
     - +0.067 / +0.221 ns
   * - Setup and hold, shift
     - +16.215 / +0.067 ns
   * - Cells after synthesis, logic cells, registers
     - 97,993 (98,005 with the macros), 87,693, 9,846
   * - Placed cells, standard-cell area, utilization
     - 132,695, 1.802 mm2, 67.9%
   * - Die
     - 2,952 x 1,860 um, 5,490,720 um2
   * - Wire
     - 11.36 m, Metal2 to Metal5, none on Metal1 or above Metal5
   * - Static IR drop
     - 0.32% (3.87 mV)
   * - Power
     - 166.0 mW
   * - Clock insertion (mean, slow / typical / fast), skew
     - 1.960 / 1.291 / 0.902 ns, 0.522 ns
   * - Coverage, mutants
     - 98.8% of lines, 98.4% of branches; 28 of 30 and 18 of 20

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result line
   * - scan-sim
     - scan shift passed at 25 MHz (8 chains, 1,230 to 1,231 flip-flops)
   * - xcheck
     - four-state reset check passed on the RTL and the netlist
   * - current-density
     - VDD and VSS: every segment and via within the technology's DC current limits
   * - layout-figures
     - layout figures on target: starting utilization 62.06%, port registers 0.214 and 0.094 ns off the mean, SRAM window 0.585 to 1.368 ns with the pins built at 1.036 to 1.132 ns
   * - link-window
     - 19 ``dc_`` outputs, worst dc_ready with +0.070 ns from the clk pin
   * - gate-workload
     - gate-level workload passed: 2 bins a cycle, fit interval 12, refresh 26,095 cycles, latency 15
   * - fit-checks
     - fit-engine schedule checks passed in 8 runs
   * - views-readback
     - 9 read-back sessions, 0 failures
   * - check-floorplan (run by the layout part of make ci, and on this layout by hand)
     - floorplan checks passed, TM2.bR held

Views built
===========

``build/views``: albacore_iqc.gds, albacore_iqc.lef, albacore_iqc.v (scan
inserted), albacore_iqc_slow.lib, albacore_iqc_typ.lib, albacore_iqc_fast.lib,
albacore_iqc_slow.spef, albacore_iqc_typ.spef, albacore_iqc_fast.spef (the slow
and fast ones marked as estimates), albacore_iqc_func.sdc,
albacore_iqc_shift.sdc and albacore_iqc_scan.txt. Their read-back is the run
record "views-2".

Worst paths, before and after
=============================

``make worst-paths`` at the end of the run, against the run record "Worst
paths by class on route-3". The four classes that were worst on route-3, at the
slow corner in func mode:

.. list-table::
   :header-rows: 1

   * - Class
     - route-3 worst (ns)
     - release-1.0 worst (ns)
     - Slowest stage, route-3 / release-1.0 (ns)
     - Setup time at the register (ns)
   * - register-file read to adder operand
     - +0.048
     - +0.192
     - 0.93 / 0.40
     - 0.56 / 0.40
   * - register-file read to multiplier operand
     - +0.059
     - +0.143
     - 1.25 / 0.37
     - 0.53 / 0.38
   * - register-file read to write-back
     - +0.078
     - +0.216
     - 0.87 / 0.55
     - 0.37 / 0.43
   * - SRAM inputs
     - +0.074
     - +0.277
     - 0.95 / 0.39
     - 0.43 / 0.38

The transition limit took the slowest stage of these paths from 0.9 to 1.25 ns
to 0.37 to 0.55 ns, and the operand registers' setup time from 0.53 to 0.56 ns
to 0.38 to 0.40 ns. The register-file read to multiplier 0 and 1 is now
the worst class, with 0.394 ns of clock skew against it (the operand registers
sit on the fit datapath's gated branch, which arrives earlier than the
sequencer's registers), where route-3 had 0.208 ns. At the fast corner the
worst hold is now the ``dc_`` outputs' (+0.067 ns), because their registers run
0.2 ns ahead of the mean for the window from the clk pin; the scan hops follow
at +0.095 ns.

What failed or went unchecked
=============================

- The first attempt at this release, a clean run of commit c75c8be, passed the
  sign-off and every own check, but ``make signoff`` ended with exit code 2:
  the worst-path report found a buffer without a load, which the flow now
  removes (commit 461f54e). This run repeats it on the fixed flow.
- The kit's extra DRC rule decks and its density rules were not run.
- Sign-off compared the SRAMs as black boxes at their edge in DRC and LVS.
- ``lock`` was not applicable in the clone (see above).
