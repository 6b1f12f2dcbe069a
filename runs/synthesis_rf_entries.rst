=======================================
First synthesis and the RF_ENTRIES size
=======================================

The first full synthesis ran at the planned 96 register-file entries, on commit
e44d62d, with the slow corner library and the technology LEF (``make synth
RF_ENTRIES=96 THREADS=4``). The count by unit comes from the second,
hierarchical pass of the same script (``build/synth/cells_by_unit.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 96 entries
     - Cells at 128 entries
   * - register file
     - 37,994
     - 50,076
   * - two multipliers
     - 11,603
     - 11,523
   * - adder, capture, seeds, sequencer, write-back, glue
     - 7,785
     - 7,750
   * - two lanes
     - 25,705
     - 25,844
   * - configuration, link, initialization
     - 3,598
     - 3,633
   * - top-level glue
     - 237
     - 265
   * - total by unit
     - 86,922
     - 99,091
   * - flat netlist
     - 85,641
     - 97,559

The flat netlist is the figure that counts. The hierarchical pass keeps units
apart and comes out 1 to 2% higher.

Decision
========

Each window of 16 entries adds about 6,000 cells, almost all in the register
file's flip-flops, write decode and read multiplexers. At 96 entries the block
is 24,000 cells short of the planned 110,000, so the largest accepted size, 128
entries, comes nearest (97,559 cells, 11% under the plan). The lanes came out at
12,900 cells each against the plan's estimate of 18,000, which accounts for the
difference. No logic was added to reach the size.

Synthesis estimates the 8.0 ns clock as met with 0.15 ns to spare at 96
entries and 0.07 ns at 128 (its own layout estimate, not a placed result). The
testbench passes at 128 entries with the same figures as at 96 (lane bins 2 a
cycle, fit interval 12, refresh 26,095 cycles, latency 15).

Warnings read
=============

- The 101 clock gates are kit cells barred from mapping and instantiated
  through the wrapper, which synthesis reports and keeps.
- The reset synchronizer's test-mode multiplexer is built of gates. It only
  changes with test_mode, which is static in both modes.
