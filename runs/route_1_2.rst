===================================================================
route-1 and route-2: first routed layouts, first and frozen outline
===================================================================

Both runs took the 128-entry netlist of commit 467bef8 through the clock tree,
routing, fill and the GDS merge (``make gds THREADS=8``, about 6 and 4 minutes
after placement). route-1 used the first floorplan (3,150 um x 1,970 um),
route-2 the outline fixed at 62% starting utilization (2,952 um x 1,860 um).
The figures are the flow's own final report, with the kit's extraction rules
scaled 12% up at the slow corner and 12% down at the fast one. Sign-off has not
timed either layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - worst setup, slow corner
     - -1.573 ns
     - -2.141 ns
   * - TNS, slow corner
     - -157.8 ns
     - -277.4 ns
   * - worst hold, slow / fast corner
     - +0.261 / +0.088 ns
     - +0.165 / -0.098 ns
   * - router DRC violations, antenna violations
     - 0, 0
     - 0, 0
   * - register clock mean, slow corner
     - 2.139 ns
     - 2.108 ns
   * - SRAM clock pins ahead of the register mean, slow corner
     - 1.170 ns
     - 0.817 ns
   * - ``dc_`` outputs from the clk port (R8), worst slack
     - -0.443 ns
     - -0.131 ns

route-1's worst path ran from the sequencer's store address
(``u_fit.u_seq.control[14]``) through the register file's store read to
``u_fit.u_writeback.fit_coef[47]``, with a 0.807 pF wire to the write-back
buffers, which placement had pulled toward the coef macros at the west ends of
rows N2 and S2::

     5    0.242    0.766    0.656    4.583 ^ rebuffer7821/X (sg13g2_buf_2)
     1    0.088    1.583    1.374    6.943 v _107080_/Y (sg13g2_nand4_1)
     3    0.807    1.264    0.926   10.401 ^ rebuffer37303/X (sg13g2_buf_4)
                                    -1.573   slack (VIOLATED)

Commit 606369a's register stage in front of the write-back buffers answers
that path. route-2's worst path is a read of the register file into a
multiplier operand register (``u_fit.u_seq.control[74]`` to
``u_fit.u_mul1.b_q[23]``), again with weak cells on long wires after routing
(a nand4_1 into 0.112 pF with a 2.0 ns slew). At placement the same netlist met
by +0.63 ns with an ideal clock, so the loss comes from detours in the crowded
middle band and from the clock tree. The trial global route after placement
reports 18% of the die above what detailed routing can fill on the frozen
outline, against 11% on the first floorplan.

Fast-corner hold on route-2 misses by 0.098 ns at the coef macros' A_DIN pins,
where the SRAM clock runs early (review R5).

What followed: the timing closure of the frozen outline (placement density in
the middle band, repair aimed at sign-off timing, the clock tree's depth) is
the next work. Not checked in these runs: sign-off timing, DRC and LVS decks,
IR drop.
