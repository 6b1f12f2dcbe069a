=============================================
release-2.0c: the release run of release 2.0-C
=============================================

Commit 34630df, cloned fresh beside the locked limits and testbench, with no
build folder, ran ``make -j2 release-2.0c SIGNOFF_ARGS=--record
SIGNOFF_CORES=8`` to its end in 46 minutes 9 seconds and exit 0. It rebuilt
release 2.0 from its release commit for the [frozen] start, built release
2.0-C from synthesis to GDS, its views (``build/c/views``), pictures and
congestion maps, ran the whole sign-off of ``albacore_iqc_c`` from the
project's root, every own check and the worst paths by class::

    frozen start: build/releases/2.0/build/pnr/final.def has release 2.0's sum c030c28dc99a...

The finished DEF is byte for byte that of the trial c-trial1 in the working
checkout (SHA-256 37801313..., now in ``eco/release_2_0c.sha256``). The GDS
differs from the trial's only in its time stamps: KLayout's layout comparison
found the two identical, so the run of the extra rule decks on the trial's GDS
stands for this one (below). A first run of commit 15562fb was stopped during
its sign-off, because the current-density check could not place a macro stood
on end; commit 34630df mends that. The derivative's floorplan check, which ``make ci``
runs and this target does not, held row S2 in line with row S1 as in plan s;
commit 3d816fd takes plan t's 200 um shift, after a clean-clone CI of c24ffb5
failed there.

Sign-off
========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  slack        39 of 39 items passed, 384 s
    PASS  clocks       10 of 10 items passed, 537 s
    PASS  frozen       2 of 2 items passed, 604 s
    PASS  gatesim      22 of 22 items passed, 715 s
    PASS  power        3 of 3 items passed, 830 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  mutants      2 of 2 items passed, 1181 s
    PASS  rtl          7 of 7 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  lvs          10 of 10 items passed, 1522 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS albacore_iqc_c: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` compared the locked limits, which ``albacore_iqc_c`` includes
unchanged, and the testbench. ``goals`` held the locked goals and the
derivative's own (die area at most 5,000,000 um2, power at most 150.0 mW).
``frozen`` kept release 2.0's ports and pin order. ``--record`` wrote the
derivative's own rows (name ``albacore_iqc_c``) into runs/signoff.csv beside
release 2.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release-2.0)
     - Release 2.0-C
   * - die
     - 2,952 um x 1,860 um, 5,490,720 um2
     - 2,500 um x 2,000 um, 5,000,000 um2
   * - power on the workload, typical corner
     - 148.25 mW
     - 141.83 mW (SRAM 74.08, clock 10.70, sequential 28.67, combinational 28.39)
   * - setup, func, slow
     - +0.179 ns
     - +0.158 ns
   * - hold, func, fast / slow
     - +0.041 / +0.174 ns
     - +0.032 / +0.164 ns
   * - setup, shift, slow
     - +16.711 ns
     - +16.207 ns
   * - static drop, worst rail
     - 0.30%
     - 0.26% (VSS, 3.08 mV; VDD 0.22%)
   * - port registers from the register mean
     - 0.260 ns
     - 0.281 ns
   * - mean clock arrival, slow
     - --
     - 2.111 ns
   * - signal wire length
     - --
     - 9.97 m
   * - placed cells
     - 134,477
     - 133,365
   * - mutants, coverage
     - 28/30, 18/20; 98.9%, 98.2%
     - the same draw and survivors (1, 29, 91, 104); 98.9%, 98.2%

Own checks
==========

::

    scan shift passed at 25 MHz
    four-state reset check passed on the RTL and the netlist
    ok    VDD: every segment and via within the technology's DC current limits
    ok    VSS: every segment and via within the technology's DC current limits
    ok    starting utilization                    68.700  %    68.2 to 69.2
    ok    west port registers, off the mean        0.284  ns   at most 0.3
    ok    SRAM window, low end                     0.787  ns   as built 1.020, margin 0.233
    ok    SRAM window, high end                    1.350  ns   as built 1.120, margin 0.230
    ok    19 dc_ outputs, worst dc_rsp_data[14] with +0.073 ns from the clk pin
    ok    refresh_cycles 26095 (max 26500)
    fit-engine schedule and power checks passed in 8 runs
    ok    9 read-back sessions, 0 failures
    ports equal to release 1.2 in 11 runs

The fit checks now include the register-file write check that holds mutant
104 (run record "mutant-104"). The port comparison runs the RTL, which is
release 2.0's, so it says the same as for release 2.0.

Worst paths by class
====================

From ``build/c/checks/worst_paths/worst_paths.txt``, sign-off's parasitics::

    func mode, slow_1p08V_125C, setup: 22233 endpoints, worst +0.158 ns
    CORDIC                                              858   +0.158
    register-file read to adder operand                  64   +0.177
    register-file read to multiplier operand            128   +0.177
    multiplier and adder stages                         588   +0.207
    register-file read to write-back                     25   +0.209
    lane records to fit capture                          68   +0.223
    configuration, link and initialization              838   +0.231

    func mode, fast_1p32V_m40C, hold: 22230 endpoints, worst +0.032 ns
    link ports (dc_)                                     70   +0.032
    scan chain                                        10176   +0.085
    phase outputs (ph_)                                  57   +0.105

Every setup class keeps the +0.100 ns guard. The least hold margin is the
``dc_`` ports at the fast corner, the early bound of the same registers whose
window from the clk pin keeps +0.073 ns.

Layout
======

- Fresh global route of the finished layout: 276 tracks of overflow on 254
  gcell edges (doc/images/albacore_iqc_c_congestion_final.png); detailed
  routing ended with 0 violations; the routing stage's global route listed
  2,164 tracks (doc/images/albacore_iqc_c_congestion_route.png).
- Spares: 50 groups, ten in each lane region and thirty in the band.
- Scan: 8 chains of 1,271 flip-flops; 50 spare flip-flops outside them.

Extra rule decks
================

``make c-extra-drc`` (signoff/albacore_iqc_c_drc.toml, ``[decks]
extra_rules = true``, ``--only drc``) ran on the trial's GDS, whose geometry
equals the release's, in build/signoff/c_extra_drc: 862 KLayout rules in
3,025 s, 0 markers in every deck (front, back, wells and the six extra
decks). The SRAM macros are the kit's black boxes and were not checked inside,
and the density rules were not run (sign-off's note: density was not
checked). The GDS carries no metal fill.

Supply current at the SRAMs' table energies
===========================================

``make c-grid-current`` (run c-grid, on the same layout): 155.72 mW, 129.8 mA
a rail, drop 0.24% on VDD and 0.27% on VSS, worst current density 0.39 of its
limit (Metal1) and 0.56 mA/um on TopMetal2. At sign-off's power (this run):
118.2 mA, drop 0.22% and 0.26%, worst density 0.37.

Not run
=======

- The kit's density rules, and metal fill.
- ``make signoff-1.x`` and the mainline's ``make signoff``; release 2.0 was
  rebuilt to its sum by this run, and the mainline's ``make final`` was seen
  to end on the same sum in a copy of the checkout with the derivative's
  changes.
- An instance fed from one side only was not analysed for drop.
