===========================================
release-2.0: the release run of release 2.0
===========================================

Commit 76ae5ae, cloned fresh beside the locked limits and testbench, with no
build folder, ran ``make -j2 signoff SIGNOFF_ARGS=--record`` to its end in
49 minutes 13 seconds and exit 0. It rebuilt release 1.2 from its release
commit for the [frozen] start, built release 2.0 from synthesis to GDS, its
views, pictures and congestion maps, ran the whole sign-off from the
project's root, every own check and the worst paths by class::

    frozen start: build/releases/1.2/build/metal/src/build/pnr/final.def has release 1.2's sum fa3e725e...

The finished DEF is byte for byte that of the last layout in the working
checkout (SHA-256 c030c28d..., now in ``eco/release_2_0.sha256`` for the next
change), so the trials' figures on that layout are this run's.

Sign-off
========

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  slack        39 of 39 items passed, 317 s
    PASS  frozen       4 of 4 items passed, 662 s
    PASS  gatesim      22 of 22 items passed, 766 s
    PASS  power        3 of 3 items passed, 848 s
    PASS  rtl          7 of 7 items passed, 1291 s
    PASS  mutants      2 of 2 items passed, 1477 s
    PASS  lvs          10 of 10 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 1510 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS albacore_iqc: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` compared the limits and the testbench (tb/iqc_tb.sv and
tb/iqc_model_pkg.sv) with the locked copies. ``frozen`` kept release 1.2's
ports, pins, pin order and outline with 0 changes. The run wrote
runs/signoff.csv again (``--record``), since power and timing moved beyond
their bars; ``record`` has nothing to compare in such a run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - power on the workload, typical corner
     - 166.34 mW
     - 148.25 mW (SRAM 74.09, clock 10.83, sequential 28.66, combinational 34.68)
   * - setup, func, slow
     - +0.172 ns
     - +0.179 ns
   * - hold, func, fast / slow
     - +0.068 / +0.223 ns
     - +0.041 / +0.174 ns
   * - setup, shift, slow
     - +16.183 ns
     - +16.711 ns
   * - static drop
     - 0.32%
     - 0.30% (3.6 mV)
   * - synthesized cells (logic cells), registers
     - 97,962 (87,638), 9,880
     - 98,438 (88,508), 10,168
   * - placed cells, cell area
     - 133,818, 1,816,966 um2
     - 134,347, 1,826,834 um2
   * - wire length
     - 11,408,595 um
     - 11,097,402 um
   * - clock mean arrival, slow / typical / fast (sign-off's clk driver)
     - 1.960 / 1.291 / 0.902 ns
     - 2.122 / 1.367 / 0.937 ns
   * - port skew, clock slew at register pins
     - 0.208 ns, 58.9 ps
     - 0.257 ns, 86.3 ps
   * - mutants, coverage
     - 27 of 30, 18 of 20; 98.8%, 98.4%
     - 28 of 30, 18 of 20; 98.9%, 98.2%

The rtl check rests 641 of 33,988 compare points on 20,000 random cycles.
The mutants left are 1, 29, 91 and 104, at the statements of release 1.2's
0, 29, 91 and 100 (signoff/pending).

Own checks
==========

::

    ok    8 chains of 1271, 1271, 1271, 1271, 1271, 1271, 1271, 1271 flip-flops traced in the layout, 0 inversions
    ok    rtl: control outputs known after reset
    ok    netlist: control outputs known after reset
    ok    VDD: every segment and via within the technology's DC current limits
    ok    VSS: every segment and via within the technology's DC current limits
    ok    starting utilization                    62.490  %    61.5 to 62.5
    ok    west port registers, off the mean        0.260  ns   at most 0.3
    ok    east port registers, off the mean        0.093  ns   at most 0.3
    ok    SRAM window, low end                     0.628  ns   as built 1.011, margin 0.383
    ok    SRAM window, high end                    1.497  ns   as built 1.293, margin 0.204
    ok    19 dc_ outputs, worst dc_rsp_data[2] with +0.036 ns from the clk pin
    ok    lane_bins_per_cycle 2 (min 2.0)
    ok    fit_interval_cycles 12 (max 12.0)
    ok    refresh_cycles 26095 (max 26500)
    ok    latency_cycles 15 (max 16)
    fit-engine schedule and power checks passed in 8 runs
    ok    9 read-back sessions, 0 failures
    ports equal to release 1.2 in 11 runs

The scan shift ran every chain through at 40 ns; the worst TopMetal2 current
density was 0.46 mA/um (VSS) against 16 mA/um. The port comparison ran the
eleven bench runs on release 1.2's RTL beside release 2.0's (381,378 cycles)
with every output port equal at both clock edges. The worst paths by class
are in the run record "power-2.0".

Views built
===========

``build/views``: albacore_iqc.gds (145,348 filler cells, no density fill),
albacore_iqc.lef, albacore_iqc.v, the Liberty and SPEF files of the slow,
typical and fast corners (the slow and fast SPEF marked as estimates),
albacore_iqc_func.sdc, albacore_iqc_shift.sdc, albacore_iqc_scan.txt, and
``sources/`` with the RTL, testbench, fit and power checks and file list.

Congestion
==========

A fresh global route of the finished layout, with the wires dropped in the
session and no layer adjustments (the command of release 1.1's figure), lists
1,100 tracks of overflow on 690 gcell edges, against 4,539 on release 1.1 and
3,851 on release 1.0. It sits in the lane regions at the mouths of the macro
channels, no longer over the register file. The routing stage's own global
route and detailed routing are in ``build/pnr/logs``; detailed routing ended
with no violation.

.. image:: ../doc/images/albacore_iqc_congestion_2_0_final.png

.. image:: ../doc/images/albacore_iqc_congestion_2_0_route.png

Not run
=======

The kit's extra DRC rule decks and density rules (``[decks] extra_rules =
false``), and metal fill. After the release commit, later commits changed
documents, run records, the floorplan check of ``make ci`` (which counts the
spare flip-flops apart) and make's keeping of stage DEFs; none of them
changes a layout or an input of the sign-off.

CI
==

``.ci/run`` in a fresh clone of commit cec4144, with an empty HOME, ended
with "6 passed, 0 failed" and exit 0 in 24 minutes 22 seconds: the fit and
power checks, the function checks with mutants and coverage, the full flow
through detailed routing, ``signoff run --early`` on the placed layout, the
floorplan check, the routed checks (slack among them) and the equivalence of
the routed netlist with the RTL (126 s). A first clean clone of commit
a0db041 failed the floorplan check, which counted the 50 spare flip-flops as
scan flip-flops off the chains; the check now counts them apart (commit
cec4144), and was seen to fail with one spare's clock cut.
