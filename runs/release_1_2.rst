===========================================
release-1.2: one make signoff from a clone
===========================================

``make signoff`` in a fresh clone of commit 592a69d, with an empty build folder
and an empty HOME, beside the project's locked limits so that ``lock`` is
compared. It ran for 48 minutes 59 seconds and ended with exit code 0. It
synthesized the frozen RTL and rebuilt release 1.0's layout at six threads,
checked that layout's final DEF against the recorded sum, made release 1.1 by
its ECO in its copy and checked its final DEF against release 1.1's recorded
sum, made the copy of release 1.2, synthesized its RTL, ran the metal-only
ECO stage and its finish, merged the GDS, compared the masks with release
1.1's GDS, wrote and read back the views, drew the pictures of the change,
ran the whole sign-off from the project's root with release 1.2's
configuration, every own check in the copy, and the worst paths by class::

    start build/pnr/final.def: sum as recorded for release 1.0
    applied eco/corr_sat.patch
    start build/eco/src/build/pnr/final.def: sum as recorded for release 1.1
    applied eco/corr_sat.patch
    applied eco/read_clear.patch

The routed DEF of release 1.2 is byte for byte that of the trial eco12-1 (run
record "eco-1.2"), SHA-256 fa3e725e...

Sign-off
========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  slack        39 of 39 items passed, 372 s
    PASS  frozen       6 of 6 items passed, 569 s
    PASS  gatesim      22 of 22 items passed, 609 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  lvs          10 of 10 items passed, 1264 s
    PASS  rtl          7 of 7 items passed, 1562 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS albacore_iqc: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the project's copy of the limits with the locked one and
found the configuration including it. ``equiv`` compared the routed netlist
with the synthesized release 1.2 RTL, and ``rtl`` with the RTL itself.
``record`` compared the figures with runs/signoff.csv as eco-4 wrote it; none
moved beyond its bar, so the file was not written again.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
   * - Setup, func, slow / typical / fast corner
     - +0.171 / +1.795 / +2.060 ns
     - +0.172 / +1.795 / +2.060 ns
   * - Hold, func, fast / slow corner
     - +0.068 / +0.223 ns
     - +0.068 / +0.223 ns
   * - Setup and hold, shift
     - +16.183 / +0.068 ns
     - +16.183 / +0.068 ns
   * - Cells after synthesis, logic cells
     - 98,265, 87,783
     - 97,962, 87,638 (the release 1.2 RTL, which equiv compares with)
   * - Placed cells, standard-cell area, utilization
     - 133,818, 1.817 mm2, 68.2%
     - 133,818, 1.817 mm2, 68.2%
   * - Wire
     - 11.407 m
     - 11.409 m
   * - Static IR drop
     - 0.32% (3.87 mV)
     - 0.32% (3.87 mV)
   * - Power
     - 166.3 mW
     - 166.3 mW
   * - Clock insertion (mean, slow / typical / fast), skew, clock-pin slew
     - 1.960 / 1.291 / 0.902 ns, 0.531 ns, 58.9 ps
     - 1.960 / 1.291 / 0.902 ns, 0.531 ns, 58.9 ps
   * - Frozen: cells added, removed, resized, moved, nets rerouted
     - 1,175, 52, 0, 0, 6,676 (against release 1.0)
     - 0, 0, 0, 0, 22 (against release 1.1)
   * - Coverage
     - 98.8% of lines, 98.4% of branches
     - 98.8% of lines, 98.4% of branches
   * - Mutants
     - 28 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
   * - rtl check points on random cycles
     - 663 of 33,124
     - 663 of 33,124

Bench
=====

The testbench change was written from the interface specification and the
specification. The reads and writes of CORR_SAT0 and CORR_SAT1 run in the
corrsat and corrsat_full runs (the read of a counter held at 0xFFFF in the
latter), so the bench keeps its eleven runs. Every register read is compared exactly
with the reference model, except FIT_DONE to FIT_SAT_SKEW, which are read
against a window: a bin's completion is bounded only from above, 54 edges
after its capture, so the window holds the bins captured in the last 54
edges (at most five, at one capture every 12 cycles) and any in flight at
the counter's last clearing write. The error counters and the correction
counters are exact.

The release 1.2 bench was seen to fail on release 1.1's counter logic (the
copy with rtl/iqc_config.sv of release 1.1, ``signoff run --only bench``
after the release): the runs degenerate, corrsat and corrsat_full fail, the
first at a read of CORR_SAT0 that still held 0x82 where the model had
cleared it::

    fail run/test=degenerate: BENCH FAIL: 2 errors, after: ERROR cycle 13886: register 0d reads 00000082, expected 00000000
    fail run/test=corrsat: BENCH FAIL: 20 errors, stopped, after: ERROR cycle 1241: register 0d reads 0000003c, expected 0000001e
    fail run/test=corrsat_full: BENCH FAIL: 8 errors, after: ERROR cycle 78925: register 0d reads 0000ffff, expected 00000003

The mutant draw took the changed counters as it takes the rest. Its
survivors are 0, 24 and 29 of the whole draw and 91 and 100 of the control
draw. Four are the fit engine's survivors of the earlier draws (run record
"mutants-2"). Mutant 24 is new to this draw: it takes the reset off the lane
of a sequencer slot (iqc_fit_seq.sv, line 319). The lane is written in the
cycle in which its slot starts and read only while the slot is busy, and busy
is reset, so no port can see the difference; signoff/pending lists it with
that reasoning, which no assertion or proof backs. No mutant of the counters
or of the read clear survived.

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
     - starting utilization 62.06%, port registers 0.212 and 0.096 ns off the mean, SRAM window 0.571 to 1.335 ns with the pins built at 1.023 to 1.119 ns
   * - link-window
     - 19 ``dc_`` outputs, worst dc_ready with +0.068 ns from the clk pin
   * - gate-workload
     - gate-level workload passed: 2 bins a cycle, fit interval 12, refresh 26,095 cycles, latency 15
   * - fit-checks
     - fit-engine schedule checks passed in 8 runs
   * - views-readback
     - 9 read-back sessions, 0 failures
   * - masks (built by make signoff in the copy)
     - masks with changed shapes: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5; base layers with changed shapes: none

The worst paths by class are those of the trial eco12-1 to the picosecond
(run record "eco-1.2", Timing by class).

Views built
===========

``build/metal/src/build/views``: albacore_iqc.gds, albacore_iqc.lef,
albacore_iqc.v, the Liberty and SPEF files of the slow, typical and fast
corners (the slow and fast SPEF marked as estimates), albacore_iqc_func.sdc,
albacore_iqc_shift.sdc, albacore_iqc_scan.txt, and ``sources/`` with the
release's RTL, testbench and file list. The abstract, the scan description and
both SDC files equal release 1.1's byte for byte.

CI
==

``.ci/run`` in a fresh clone of commit 592a69d, with an empty HOME, ended
with "5 passed, 0 failed" and exit 0 in 24 minutes 15 seconds: the fit
engine's schedule checks on the release 1.2 RTL, the function checks from the
project's root (``lock`` not applicable in that clone, which stands apart
from the locked limits), the floorplan check of the start, the routed subset
with ``frozen`` on release 1.2, and the equivalence of its routed netlist with
the release 1.2 RTL.

After the release
=================

A later commit changes only comments of the testbench and reference model in
eco/read_clear.patch: the window of the fit counters is described with its
width, as the Bench section above gives it. The bench passed on it with
``lock`` and ``design`` (``signoff run --only lock,design,bench`` from the
working checkout, 72 s); nothing else was run again.

What failed or went unchecked
=============================

- The kit's extra DRC rule decks and its density rules were not run.
- Sign-off compared the SRAMs as black boxes at their edge in DRC and LVS.
- Releases 1.0's and 1.1's own sign-offs were not run again here; their
  layouts were rebuilt to the recorded sums, and their sign-offs stand in the
  run records "release-1.0" and "release-1.1".
- Mutant 24 rests on reasoning alone (above).
- No mutant was drawn on the read-clear lines; five hand-made read-clear faults
  in a scratch copy of rtl/iqc_config.sv were each caught by the bench.
- The interface specification does not give the edge at which an error is
  counted, and moving the model's error event one edge later failed no run,
  so no test places an error-counter access within two edges of an error.
- The reference model does not track how long the fit engine is busy, so with
  the engine enabled a memory access may run later in the design than in the
  model; no current case depends on it.
