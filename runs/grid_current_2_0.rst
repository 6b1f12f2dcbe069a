=========================================================================
grid-current-2.0: supply current with the SRAMs at their table's energies
=========================================================================

The integration notes gave the chip team 124 mA a rail, release 2.0's
sign-off power over 1.2 V. Sign-off weights each SRAM's clock energies as if
the macro's enables were independent, and in this design a write is always an
access, so the twelve macros draw 13.89 mW more at their own table's access
energies (design review R12). The chip's grid and package are sized from the
notes, so they would have been sized for too little current.

We ran sign-off's power and static drop checks again with that power added at
the macros, and our current density check on the result. Sign-off takes one
extra figure for every instance of a macro (``macro_mw`` in its power table),
so the 13.89 mW is shared evenly: 1.1575 mW at each of the twelve SRAMs.
``signoff/albacore_iqc_grid.toml`` includes the block's configuration and adds
that figure, and ``make grid-current`` runs both checks with it and then the
current density check, which now also prints each rail's current and drop and
its worst density over the limit.

What was run
============

Both runs are on release 2.0's final DEF, whose sum equals the one recorded
for release 2.0 (c030c28d...), with six threads and one run at a time.

- r20-power: ``signoff run signoff/albacore_iqc.toml -j 6 --only power,ir
  --out build/signoff/r20_power`` (power 330 s, ir 562 s), then
  ``scripts/power_breakdown.py --signoff build/signoff/r20_power`` and
  ``scripts/current_density.py`` on its ``ir`` folder.
- r20-grid: ``make grid-current SIGNOFF_CORES=6``, which ran ``signoff run
  signoff/albacore_iqc_grid.toml -j 6 --only power,ir --out
  build/signoff/grid_current`` (power 357 s, ir 608 s) and the current density
  check (40 s). Both checks passed and the target exited 0.

The SRAM part of the breakdown of r20-power::

    g_lane[0].u_lane.u_coef_b0.u_macro   enable 0.4749 write 0.0164 read 0.9836 power 4.09 mW, at the table's access energies 4.16 mW
    g_lane[0].u_lane.u_rechi_b0.u_macro  enable 0.9250 write 0.4665 read 0.5335 power 7.20 mW, at the table's access energies 8.90 mW
    g_lane[0].u_lane.u_reclo_b0.u_macro  enable 0.9250 write 0.4665 read 0.5335 power 7.23 mW, at the table's access energies 8.93 mW
    all macros: 74.09 mW in the report, 87.98 mW at the table's access energies (+13.89 mW)

The other nine macros repeat these figures within 0.01 mW. r20-grid's report
gives ``power_mw=162.14`` and ``macro_power_mw`` 87.98, and the drop solver
reports a total power of 1.62e-01 W on each net. The end of the current
density check on r20-grid::

    rail      current      drop      drop  worst density over its limit
    VDD      135.1 mA  0.3282 %  3.939 mV  0.245 on Metal1
    VSS      135.1 mA  0.3280 %  3.936 mV  0.311 on Metal1

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r20-power
     - r20-grid
   * - power on the workload, typical corner
     - 148.25 mW
     - 162.14 mW
   * - SRAMs
     - 74.09 mW
     - 87.98 mW
   * - current per rail at 1.2 V
     - 123.5 mA
     - 135.1 mA
   * - static drop, VDD
     - 0.3015% (3.62 mV)
     - 0.3282% (3.94 mV)
   * - static drop, VSS
     - 0.3002% (3.60 mV)
     - 0.3280% (3.94 mV)
   * - worst current density over its limit, VDD
     - 0.221 (Metal1)
     - 0.245 (Metal1)
   * - worst current density over its limit, VSS
     - 0.283 (Metal1)
     - 0.311 (Metal1)
   * - worst TopMetal2 current density
     - 0.41 mA/um (VDD), 0.46 mA/um (VSS)
     - 0.45 mA/um (VDD), 0.51 mA/um (VSS)

r20-power gives the same power, drop and current density as the release run.
The worst drop stays near lane 1's SRAM clock branch, at about (1,471, 279) um,
in both runs. Scaling every current of r20-power by the power ratio instead
would have given 0.330% on VDD, so placing the extra power at the macros
lowers the estimate only slightly.

Failures seen
=============

- The current density check, given copies of r20-grid's current files with
  every current multiplied by 4, exited 1 with
  ``FAIL  VSS: 3 on Metal1 over the limit of 1.0 (worst 1.246)``. VDD passed
  there at 0.978 of its limit.
- Given r20-grid's report without its ``ir`` check, the check exited 1 with
  ``FAIL ... gives no power and drop: 'ir'``.

Not checked
===========

- The even share places about 4.4 mW at the four coefficient macros that
  belongs to the eight record macros (1.70 mW more each, against 0.07 mW for a
  coefficient macro). Sign-off takes no figure per instance, so the drop with
  the true split was not analysed. The whole 13.89 mW moved the worst drop by
  0.027 points on VDD and 0.028 on VSS.
- Only the typical corner's power was analysed, as in sign-off.
- Glitch power is still left out, since the activity comes from a run without
  cell delays.
