=====================================
signoff-1: first whole sign-off run
=====================================

The whole sign-off command ran on the layout of route-2 (frozen outline,
commit 2e8bb75's flow on the netlist before the write-back register stage),
``signoff run signoff/albacore_iqc.toml -j 6``. It was stopped by hand after
50 minutes, while the kit's extra DRC decks were still running on one core
each, so lvs and the remaining drc items gave no verdict. The run's purpose was
to find what fails beyond timing.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause
   * - lock, design, size, bench, coverage, placement, grid, antenna, macros, corners, sdc, constrained, exceptions
     - pass
     -
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - error
     - the final netlist named an instance and its net alike (``link_clock_leaf0`` and 14 more clock cells placed by the clock tree stage), which the netlist reader refused
   * - parasitics
     - fail
     - the same 15 clock nets had no parasitics
   * - slack
     - fail
     - setup -2.185 ns at the slow corner (953 endpoints, register-file reads into the multiplier operands); output hold -0.099 ns on 19 dc_rsp_data outputs at every corner
   * - electrical
     - fail
     - 24 register-file RESET_B pins with a 3.375 ns slew (limit 2.507) on the tie-high net; one buffer at 307.5 fF (limit 300)
   * - clocks
     - fail
     - dc_rsp_valid's register 0.560 ns before the mean arrival (limit 0.5); one clock pin slew of 199.8 ps at the typical corner (limit 150)
   * - drc
     - no verdict
     - the main decks (front end, back end, wells) reported no marker; of the extra decks, five had finished with none

The report lines::

    FAIL  slack  setup/func/slow_1p08V_125C: -2.1846 ns, u_fit.u_seq.control[74]$_DFF_PP0_/Q to
          u_fit.u_mul1.b_q[23]$_DFF_P_/D; 953 of 20618 endpoints miss
    FAIL  slack  output_hold/func/fast_1p32V_m40C: -0.094426 ns, u_config.dc_rsp_data[11]$_DFF_PP0_/Q to
          dc_rsp_data[11]; 19 of 84 endpoints miss
    FAIL  clocks port_skew/func/slow_1p08V_125C/clk: 0.55966 ns (at most 0.5), u_config.dc_rsp_valid$_DFF_PP0_/CLK
          at 1.635, mean 2.195

What followed: the clock stage's nets got names of their own (commits 0cc704f,
0094963); the timing closure of the frozen outline took up setup, the ``dc_``
output registers' place in the tree and the tie-off slews; the configuration
now leaves the kit's extra DRC decks out, as a release does above 10,000
cells.
