===========================================
release-1.1: one make signoff from a clone
===========================================

``make signoff`` in a fresh clone of commit bd434ba, with an empty build folder
and an empty HOME. It ran for 46 minutes 26 seconds and ended with exit code
0. It synthesized the frozen RTL and rebuilt release 1.0's layout at six
threads, checked that layout's final DEF against the recorded sum, made the
patched copy, synthesized the patched RTL, ran the ECO stage and its finish,
merged the GDS, wrote and read back the views, drew the congestion maps and the
picture of the ECO's cells, ran the whole sign-off with the ECO's
configuration, every own check and the worst paths by class. The routed DEF of
the ECO is byte for byte that of the trial eco-4 (run record "eco-1.1"), and
the rebuilt start is byte for byte release 1.0's::

    start build/pnr/final.def: sum as recorded for release 1.0
    applied eco/corr_sat.patch

Sign-off
========

::

    PASS  frozen       7 of 7 items passed, 538 s
    PASS  slack        39 of 39 items passed, 293 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  lvs          10 of 10 items passed, 1296 s
    PASS  drc          3 of 3 items passed, 1297 s
    PASS  rtl          7 of 7 items passed, 1564 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS albacore_iqc: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in the copy, which has no locked copy of the limits
beside it. In the working checkout the same check passes on the ECO's
configuration, with signoff/albacore_iqc.limits.toml equal to the locked
limits. ``record`` compared the figures with runs/signoff.csv as eco-4 wrote
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Setup, func, slow / typical / fast corner
     - +0.143 / +1.796 / +2.061 ns
     - +0.171 / +1.795 / +2.060 ns
   * - Hold, func, fast / slow corner
     - +0.067 / +0.221 ns
     - +0.068 / +0.223 ns
   * - Setup and hold, shift
     - +16.215 / +0.067 ns
     - +16.183 / +0.068 ns
   * - Cells after synthesis, logic cells, flip-flops
     - 97,993, 87,693, 9,846
     - 98,265, 87,783, 9,880
   * - Placed cells, standard-cell area, utilization
     - 132,695, 1.802 mm2, 67.9%
     - 133,818, 1.817 mm2, 68.2%
   * - Wire
     - 11.36 m
     - 11.41 m
   * - Static IR drop
     - 0.32% (3.87 mV)
     - 0.32% (3.87 mV)
   * - Power
     - 166.0 mW
     - 166.3 mW
   * - Clock insertion (mean, slow / typical / fast), skew
     - 1.960 / 1.291 / 0.902 ns, 0.522 ns
     - 1.960 / 1.291 / 0.902 ns, 0.531 ns
   * - Clock-pin slew, typical
     - 
     - 58.9 ps
   * - Frozen: cells added, removed, resized, moved, nets rerouted
     - 
     - 1,175, 52, 0, 0, 6,676
   * - Coverage, mutants
     - 98.8% of lines, 98.4% of branches; 28 of 30 and 18 of 20
     - 98.8% of lines, 98.4% of branches; 28 of 30 and 18 of 20
   * - rtl check points on random cycles
     - 659 of 33,022
     - 663 of 33,124

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result line
   * - scan-sim
     - scan shift passed at 25 MHz (8 chains, 1,230 to 1,262 flip-flops)
   * - xcheck
     - four-state reset check passed on the RTL and the netlist
   * - current-density
     - VDD and VSS: every segment and via within the technology's DC current limits
   * - layout-figures
     - layout figures on target: starting utilization 62.06%, port registers 0.212 and 0.096 ns off the mean, SRAM window 0.571 to 1.343 ns with the pins built at 1.023 to 1.119 ns
   * - link-window
     - 19 ``dc_`` outputs, worst dc_ready with +0.068 ns from the clk pin
   * - gate-workload
     - gate-level workload passed: 2 bins a cycle, fit interval 12, refresh 26,095 cycles, latency 15
   * - fit-checks
     - fit-engine schedule checks passed in 8 runs
   * - views-readback
     - 9 read-back sessions, 0 failures; the spare flip-flops' 50 tied clocks taken as expected
   * - check-floorplan (run by make ci on the start's floorplan)
     - floorplan checks passed, TM2.bR held (trial of make ci below)

Views built
===========

``build/eco/src/build/views``: albacore_iqc.gds, albacore_iqc.lef,
albacore_iqc.v (scan inserted, with the spare cells), albacore_iqc_slow.lib,
albacore_iqc_typ.lib, albacore_iqc_fast.lib, albacore_iqc_slow.spef,
albacore_iqc_typ.spef, albacore_iqc_fast.spef (the slow and fast ones marked as
estimates), albacore_iqc_func.sdc, albacore_iqc_shift.sdc and
albacore_iqc_scan.txt (8 chains of 1,230 to 1,262 flip-flops, and a note of
the 50 spare flip-flops outside them). Every port arc of the three models
equals the block's own timing within 2.0 ps.

CI
==

``.ci/run`` in a fresh clone of commit 604cd11, with an empty HOME, ended
with "5 passed, 0 failed" and exit 0 in 24 minutes 3 seconds: the fit
engine's schedule checks, the function checks on the patched RTL, the
floorplan check of the start, the routed subset with ``frozen``, and the
equivalence of the ECO's routed netlist with the patched RTL (115 s). Later
commits up to bd434ba change documents, signoff/pending and the tool notes
only.

What failed or went unchecked
=============================

- The kit's extra DRC rule decks and its density rules were not run.
- Sign-off compared the SRAMs as black boxes at their edge in DRC and LVS.
- ``lock`` was not applicable in the copy (see above).
- Release 1.0's own sign-off was not run again here; its layout was rebuilt to
  the recorded sum, and its sign-off stands in the run record "release-1.0".
