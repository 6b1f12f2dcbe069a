============================================
release-3.1: the release run of release 3.1
============================================

Commit c74ba1b, cloned fresh beside the locked limits and testbench, with no
build folder, ran ``make -j2 release-3.1 SIGNOFF_ARGS=--record`` to its end
in 109 minutes 43 seconds (run release-3.1), 57 minutes of it in the kit's
extra rule decks. It rebuilt release 3.0 from its release
commit for the [frozen] start, built release 3.1 from release 3.0's
synthesis at 7.143 ns to GDS at eight threads, its views
(``build/140b/views``), pictures and congestion maps, and ran the whole
sign-off of ``albacore_iqc_140b`` from the project's root, every own check,
the worst paths by class and the kit's extra rule decks::

    frozen start: build/releases/3.0/build/140/pnr/final.def has release 3.0's sum fa025c50d4cc...
    SIGNOFF PASS albacore_iqc_140b: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3406 s     (the extra rule decks, albacore_iqc_140b_drc)

The make ended with exit 0.

The finished DEF (SHA-256 47ecc89e..., in ``eco/release_3_1.sha256``) is
byte for byte that of trial b1 and of the first release run of commit b14ea81
(release-3.1a), whose sign-off failed on the ``dc_`` outputs' shift-mode hold
from the mean (run record "link-pin-140", Shift mode).

Sign-off
========

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        39 of 39 items passed, 343 s
    PASS  clocks       10 of 10 items passed, 511 s
    PASS  sdc          20 of 20 items passed, 512 s
    PASS  frozen       4 of 4 items passed, 638 s
    PASS  gatesim      22 of 22 items passed, 822 s
    PASS  power        3 of 3 items passed, 950 s
    PASS  routing      6 of 6 items passed, 1135 s
    PASS  rtl          7 of 7 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1289 s
    PASS  ir           2 of 2 items passed, 1323 s
    PASS  lvs          10 of 10 items passed, 1403 s
    PASS  drc          3 of 3 items passed, 1572 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS albacore_iqc_140b: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` compared the locked limits, which ``albacore_iqc_140b`` includes
unchanged, and the testbench. ``frozen`` kept release 3.0's ports, pin
shapes, pin order and outline. ``clocks`` noted the 70 registers under
[[timing.offset]] as not held to the mean. ``--record`` wrote the release's
own rows (name ``albacore_iqc_140b``) into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (release-3.0-clean)
     - Release 3.1
   * - ``dc_`` reference in sign-off
     - the register mean
     - the clk pin (shift: hold from the pin, maximum delays from the mean)
   * - power on the workload, typical corner
     - 160.62 mW
     - 162.30 mW (SRAM 82.95, clock 13.70, sequential 32.25, combinational 33.40)
   * - setup, func, slow (worst of every check)
     - +0.153 ns
     - +0.233 ns (the ``dc_rsp_data[4]`` output from the pin); +0.245 ns register to register
   * - hold, func, fast / slow
     - +0.048 / +0.192 ns
     - +0.083 / +0.323 ns
   * - hold, shift, fast
     - --
     - +0.083 ns
   * - setup, shift, slow
     - +17.169 ns
     - +17.559 ns
   * - mean clock arrival, slow / fast
     - 1.997 / 0.938 ns
     - 1.942 / 0.883 ns
   * - port skew of the registers held to the mean
     - 0.235 ns
     - 0.127 ns (73 port registers, the ``ph_`` among them)
   * - static drop, worst rail
     - 0.28%
     - 0.28% (VSS, 3.32 mV)
   * - global-route overflow of the finished layout
     - 76 tracks
     - 62 tracks on 59 gcell edges
   * - cell area; signal wire length
     - 1,836,795 um2; 9.76 m
     - 1,873,000 um2; 9.82 m
   * - compare points on random cycles (rtl)
     - 644 of 34,000
     - 653 of 34,000
   * - mutants; coverage
     - 28 of 30, 18 of 20; 98.9%, 98.2%
     - 28 of 30, 18 of 20 (survivors 1, 29, 91, 104); 98.9% lines, 98.2% branches

Own checks
==========

From release-3.1::

    scan shift passed at 25 MHz
    four-state reset check passed on the RTL and the netlist
    ok    VDD: every segment and via within the technology's DC current limits
    ok    VSS: every segment and via within the technology's DC current limits
    ok    east port registers (ph_ out), off the mean              0.097  ns   at most 0.3
    ok    [[timing.offset]] against the ports                         70  regs 8 patterns, exactly the dc_ port registers
          arrival from the clk pin     corner  regs       min      mean       max    spread  ns
          dc_ input registers          slow      51     1.248     1.495     1.785     0.536
          dc_ input registers          fast      51     0.548     0.663     0.798     0.250
          dc_ output registers         slow      19     1.406     1.414     1.417     0.011
          dc_ output registers         fast      19     0.620     0.625     0.627     0.007
    ok    dc_ output registers, latest arrival, slow corner        1.417  ns   at most 1.610 (--west-output-latest), margin 0.193
    ok    dc_ output registers, earliest arrival, slow corner      1.406  ns   at least 1.220 (--west-output-earliest), margin 0.186
    ok    SRAM window, low end     0.718  ns   as built 0.920, margin 0.202, at least 0.100 (input hold, fast corner)
    ok    SRAM window, high end    1.391  ns   as built 1.031, margin 0.360, at least 0.100 (input setup, slow corner)
    ok    refresh_cycles 26095 (max 26500)
    gate-level workload passed
    fit-engine schedule and power checks passed in 8 runs
    ok    10 read-back checks, 0 failures
    ok    parasitics: slow 2079.1 pF, typ 1856.4 pF, fast 1633.6 pF over 134895 nets each, rules IHP_rcx_patterns.rules
    ports equal to release 1.2 in 11 runs

The own link-window check, which counts the ``dc_`` window from the mean, does
not run for release 3.1, since sign-off times the link from the pin. The
finish's trim of the west branch chose the same drive as on b1::

    west branch trim: sg13g2_buf_8 stays at west_clock_delay65785, least margin 0.187 ns

Worst paths by class
====================

The worst-paths check times the layout on sign-off's parasitics, the link
from the pin. The leading classes of the functional mode (ns)::

    func mode, slow_1p08V_125C, setup: 22271 endpoints, worst +0.233 ns
    link ports (dc_)                                     70   +0.233
    lane pipeline                                      1995   +0.245
    CORDIC                                              858   +0.275
    register-file read to adder operand                  64   +0.352
    SRAM inputs                                         912   +0.368
    register-file read to multiplier operand            128   +0.403
    configuration, link and initialization              836   +0.432

    func mode, fast_1p32V_m40C, hold: 22268 endpoints, worst +0.083 ns
    scan chain                                        10180   +0.083
    SRAM inputs                                         912   +0.097
    link ports (dc_)                                     70   +0.188

The ``dc_`` class is the output dc_rsp_data[4] for setup (its register at
1.483 ns late, 0.543 ns to the port) and the input dc_data[2] for hold, with
four delay cells between the port and its register. In shift mode the class
keeps +31.436 ns of setup and +0.144 ns of hold at the fast corner. Every
class meets the +0.100 ns setup guard. The register-file read to a
multiplier operand, a single cycle with the bypass, keeps +0.403 ns.

Extra rule decks
================

``make 140b-extra-drc`` ran the kit's extra rule decks on the release's GDS
in a sign-off of their own (``albacore_iqc_140b_drc``, ``--only drc``)::

    PASS  drc          3 of 3 items passed, 3406 s
    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database
    deck        ran 862 KLayout rules; 0 markers

The SRAMs are black boxes there, as in the main deck, and density was not
checked. The same decks on trial b1's GDS, from the same final DEF, also
passed (run b1-drc, 53 minutes).

Supply current
==============

Run 140b-grid (``make 140b-grid-current``, on the same layout built in the
working checkout, final DEF 47ecc89e...) gave 176.19 mW with the SRAMs at
their table energies, 146.8 mA a rail, a drop of 0.26% on VDD and 0.29% on
VSS, and a worst current density of 0.36 of its limit (Metal1). The
one-sided feeds were not run for release 3.1.

Mainline and earlier releases
=============================

On the same commit, ``make signoff`` in the checkout (run mainline-3.1) built
the mainline, release 2.0's outline with release 3.0's RTL at 125 MHz, and
signed it off: 30 checks passed and ``record`` failed alone, since the signal
wire length had moved from release 2.0's recorded 11.10 m to 10.43 m with the
RTL. Every own check passed but the layout figures' starting utilization,
62.58% against 61.5 to 62.5%, which stays a listed miss. Run
mainline-3.1-record wrote the mainline's rows of runs/signoff.csv again from
that layout and ended SIGNOFF PASS. Releases 2.0 and 2.0-C rebuilt from their
commits in a fresh clone to their recorded sums (run rebuild-3.1), and
release 3.0 to its own in this run.

Not run
=======

- the density rules of the kit's decks, and metal fill, which the chip adds
- a one-sided feed of the grid on release 3.1's layout
- a full proof of 653 of 34,000 compare points of the rtl check, which rest on
  20,000 random cycles, among them CORDIC stage bits
