==========================================
release-3.0: the release run of release 3.0
==========================================

Commit a3d35ef, cloned fresh beside the locked limits and testbench, with no
build folder, ran ``make -j2 release-3.0 SIGNOFF_ARGS=--record
SIGNOFF_CORES=8`` to its end in 50 minutes 10 seconds (run
release-3.0-clean). It rebuilt release 2.0-C from its release commit for the
[frozen] start, synthesized release 3.0 at 7.143 ns and built it to GDS, its
views (``build/140/views``), pictures and congestion maps, and ran the whole
sign-off of ``albacore_iqc_140`` from the project's root, every own check and
the worst paths by class::

    frozen start: build/releases/2.0c/build/c/pnr/final.def has release 2.0-C's sum 37801313d521...
    SIGNOFF PASS albacore_iqc_140: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  19 dc_ outputs, worst dc_rsp_data[4] with -0.163 ns in a 2.260 ns window from the clk pin

The make ended with exit 2 for the ``dc_`` window alone. The finished DEF
(SHA-256 fa025c50..., in ``eco/release_3_0.sha256``) is byte for byte that of
trial s16 and of a first run of the same commit (release-3.0), whose sign-off
gave the same figures; during that run's own checks the build machine's disk
filled and failed the fit checks, the read-back, the port comparison and the
worst paths, which were run again in its clone (release-3.0-own) and then
passed, as they did in release-3.0-clean. Two earlier release runs came
first:

- release-3.0a (commit b27051e, layout of trial a5) ended SIGNOFF PASS, 30
  passed, with every own check but the ``dc_`` window (-0.211 ns) in 38
  minutes. Its setup guard held by +0.104 ns.
- release-3.0b (commit e9b2d51, layout of trial s15, the lanes' gate copies)
  ended SIGNOFF FAIL: ``electrical`` found that rst_n met the reset
  synchronizer's first stage with no buffer between them, because the repairs
  after placement had handed that load back to the port's own net. Commit
  a3d35ef has the finish give every such load a buffer of its own (trial s16:
  electrical, slack, clocks and routing pass on release-3.0b's routed layout).

Sign-off
========

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        39 of 39 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 470 s
    PASS  clocks       10 of 10 items passed, 514 s
    PASS  frozen       4 of 4 items passed, 526 s
    PASS  gatesim      22 of 22 items passed, 734 s
    PASS  power        3 of 3 items passed, 794 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  rtl          7 of 7 items passed, 1178 s
    PASS  routing      6 of 6 items passed, 1193 s
    PASS  lvs          10 of 10 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS albacore_iqc_140: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` compared the locked limits, which ``albacore_iqc_140`` includes
unchanged, and the testbench. ``frozen`` kept release 2.0-C's ports, pin
shapes, pin order and outline. The bench, gate-level and power runs took
``+period_ns=7.143`` from the grade's design file. ``--record`` wrote the
grade's own rows (name ``albacore_iqc_140``) into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0-C (release-2.0c)
     - Release 3.0
   * - period
     - 8.0 ns
     - 7.143 ns
   * - power on the workload, typical corner
     - 141.83 mW
     - 160.62 mW (SRAM 82.95, clock 13.88, sequential 32.16, combinational 31.64)
   * - setup, func, slow
     - +0.158 ns
     - +0.153 ns
   * - hold, func, fast / slow
     - +0.032 / +0.164 ns
     - +0.048 / +0.192 ns
   * - setup, shift, slow
     - +16.207 ns
     - +17.169 ns
   * - mean clock arrival, slow / fast
     - 2.111 ns / --
     - 1.997 / 0.938 ns
   * - port registers from the mean (sign-off's port skew)
     - 0.281 ns
     - 0.235 ns
   * - static drop, worst rail
     - 0.26%
     - 0.28% (3.35 mV)
   * - placed cells; synthesized cells
     - 133,365; 98,450
     - 133,872; 98,722
   * - signal wire length
     - 9.97 m
     - 9.76 m
   * - compare points on random cycles (rtl)
     - --
     - 644 of 34,000

Own checks
==========

From release-3.0-clean::

    scan shift passed at 25 MHz
    four-state reset check passed on the RTL and the netlist
    ok    VDD: every segment and via within the technology's DC current limits
    ok    VSS: every segment and via within the technology's DC current limits
    ok    west port registers (dc_ in and out), off the mean       0.236  ns   at most 0.3
    ok    dc_ output registers, off the mean                       0.236  ns   at most 0.3
    ok    SRAM window, low end     0.635  ns   as built 0.982, margin 0.347, at least 0.100 (input hold, fast corner)
    ok    SRAM window, high end    1.211  ns   as built 1.073, margin 0.138, at least 0.100 (input setup, slow corner)
    FAIL  19 dc_ outputs, worst dc_rsp_data[4] with -0.163 ns in a 2.260 ns window from the clk pin
    ok    refresh_cycles 26095 (max 26500)
    gate-level workload passed

and, in the same run::

    fit-engine schedule and power checks passed in 8 runs
    ok    10 read-back checks, 0 failures
    ok    parasitics: slow 2032.3 pF, typ 1814.6 pF, fast 1596.8 pF over 134253 nets each, rules IHP_rcx_patterns.rules
    ports equal to release 1.2 in 11 runs

The layout-figures check reads the flow's own extraction, which puts the
``dc_`` output registers 0.236 ns from the mean; sign-off's clocks check,
on its own extraction, gives 0.235 ns (its port skew). Release 2.0-C's
README gave sign-off's 0.281 ns, where this check printed 0.284 ns.

Worst paths by class
====================

From ``build/140/checks/worst_paths/worst_paths.txt``, sign-off's parasitics::

    func mode, slow_1p08V_125C, setup: 22271 endpoints, worst +0.153 ns
    register-file read to multiplier operand            128   +0.153
    SRAM inputs                                         912   +0.159
    lane records to fit capture                         122   +0.180
    CORDIC                                              858   +0.264
    lane pipeline                                      2010   +0.332
    clock-gate enable                                   222   +0.436
    configuration, link and initialization              821   +0.459
    register-file read to adder operand                  64   +0.462
    multiplier and adder stages                         588   +0.483
    multiplier write-back into register file           1047   +0.530
    adder and load write into register file            3049   +0.531
    SRAM read data (A_DOUT)                             768   +0.543
    register-file read to write-back                     25   +0.549
    scan chain                                        10180   +0.862
    link ports (dc_)                                     70   +0.918
    fit control (sequencer, capture, write-back)        526   +1.001
    other: g_lane[*].u_lane to u_fit.u_seq               31   +1.223
    phase outputs (ph_)                                  57   +2.673
    reset                                               748   +3.092
    other: g_lane[*].u_lane to u_fit.u_seq.g_slot[*]     44   +3.387
    other: albacore_iqc to albacore_iqc                   1   +6.063

    func mode, fast_1p32V_m40C, hold: 22268 endpoints, worst +0.048 ns
    link ports (dc_)                                     70   +0.048
    scan chain                                        10180   +0.090
    lane pipeline                                      2005   +0.098
    multiplier and adder stages                         630   +0.100

Every setup class keeps the +0.100 ns guard. The register-file read with its
four-port bypass to a multiplier operand meets its single cycle with +0.153
ns and sets the worst slack; the lane correction, which set it at the
measurement (-0.971 ns routed on m140a), now stands under the lane pipeline
at +0.332 ns. The least hold margin is the ``dc_`` ports' at the fast corner.

Unproved compare points
=======================

Sign-off's rtl check proved 33,356 of 34,000 compare points and rested 644
on 20,000 random cycles (its ``points.txt``), all of them register bits
behind multipliers, adders and the CORDIC's add-subtract chains, where the
layout's repairs rebuilt the logic (run release-3.0):

::

    points  registers
        82  lane correction products (u_correct.gain_product, skew_product), both lanes
       104  lane moment products (u_moments.ii, qq, iq), both lanes
       284  multiplier partial products and results (u_mul0, u_mul1: product_*, result_s)
        67  multiplier operands (u_mul0, u_mul1: a_q, b_q)
        31  adder operands and value (u_adder.a_q, b_q, value_s)
        15  write-back stage data (u_writeback.stage_data)
        24  amplitude outputs (ph_amp0, ph_amp1)
        36  CORDIC stages 1 to 7, both lanes
         1  capture match (u_capture.match_q)

Release 3.0a's layout of the same RTL left 402, and release 2.0 641 of
33,988: the count follows how much each layout's repairs rebuilt. The
``equiv`` check between the synthesized and the routed netlist proved every
point of release 3.0.

Supply current
==============

``make 140-grid-current``, ``140-grid-west`` and ``140-grid-east`` ran in the
same clone on release-3.0's layout after the own checks (runs 140-grid,
140-grid-west, 140-grid-east), with the SRAMs at their table's energies::

    run             rail  current   west      east      drop      worst density
    both ends       VDD   145.4 mA   71.1 mA   74.4 mA  0.264 %   0.371 on Metal1
    both ends       VSS   145.4 mA   71.2 mA   74.2 mA  0.297 %   0.377 on Metal1
    west ends only  VDD   145.4 mA  145.4 mA    0.0 mA  0.850 %   0.658 on Metal1
    west ends only  VSS   145.4 mA  145.4 mA    0.0 mA  1.006 %   0.915 on Metal1
    east ends only  VDD   145.4 mA    0.0 mA  145.4 mA  0.836 %   0.389 on Metal1
    east ends only  VSS   145.4 mA    0.0 mA  145.4 mA  0.931 %   0.542 on Metal1

At sign-off's power (160.6 mW) the release run's own current-density check
gave 133.9 mA a rail (VDD), a drop of 0.28% and a worst density of 0.36. At
125 MHz, release 2.0-C drew 129.8 mA at the table energies (run c-grid), so
the chip's grid must be sized again for release 3.0 (design review R19).

Not run
=======

- The kit's extra rule decks and density rules; no metal fill.
- Flat timing across a hierarchy does not apply to this one-level block.
