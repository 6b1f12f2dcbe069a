====================================
signoff-2: whole sign-off of route-3
====================================

``signoff run signoff/albacore_iqc.toml -j 8`` on route-3 (commit 94fca6f),
both modes, three corners, with the supplies fed at both ends of every
TopMetal2 strap and the kit's extra DRC decks left out, as at a release. It ran
for 28 minutes.

Result: SIGNOFF FAIL, with 29 checks passed and one failed: ``record``, because
runs/signoff.csv held no row yet. Every check of the design passed::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    ERROR record       runs/signoff.csv has no row for albacore_iqc: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.048 / +1.758 / +2.025 ns
   * - hold slack, func, slow / typical / fast
     - +0.297 / +0.184 / +0.084 ns
   * - setup slack, shift, slow
     - +16.30 ns
   * - power on the workload, typical corner
     - 160.0 mW (macros 76.3 mW, clock 15.7 mW)
   * - static IR drop
     - 0.31% (3.7 mV)
   * - die, core
     - 5.491 mm2, 5.305 mm2
   * - synthesized cells
     - 97,993
   * - wire length
     - 10.86 m

Notes the run printed and what they leave out: the rtl check rests 664 of 33,022
compare points (CORDIC stage registers) on 20,000 random cycles rather than a
proof; DRC density was not checked and the extra decks were not run; the SRAMs
are black boxes in DRC and LVS; the crossings check takes rst_n as listed and
does not verify it.

Own checks on the same layout: the scan shift passed through all eight chains
(1,230 to 1,231 flip-flops), the four-state reset check passed on the RTL and
the synthesized netlist, current density passed on both supplies (worst
TopMetal2 segment 0.45 of 16 mA/um), the ``dc_`` output window from the clk pin
met by 0.072 ns, and the gate-level workload gave 2.000 bins a cycle, a fit
interval of 12.000 cycles, a refresh of 26,095 cycles and a latency of 15. The
layout figures miss one target, the SRAM clock advance (1.10 to 1.16 ns against
about 0.9), which is listed in signoff/pending.

Mutant survivors: four, all in the fit engine (``iqc_fit_regfile.sv:29`` and
``iqc_fit_seq.sv:341``), within the check's bars. Survivor 0 stops multiplier
0's write to entry 17, which is offset 1 of window 1. The sequencer's table
gives multiplier 0 only the targets 0, 3, 6, 9, 11, 12, 13, 14 and 15, so that
write never happens and no test at the ports can show the mutant; this was
read from the table, not proved. Survivors 29 and 100 change one write port's
data into one entry, and 91 the slot that the next bin takes; the run does not
say which entry, and none of the three has a test that kills it or a reading
that shows it harmless.
