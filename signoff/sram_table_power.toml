# SRAM POWER AT THE TABLE'S ACCESS ENERGIES
# The power report weights each macro's clock energies as if its enables were independent, which leaves the
# twelve macros 13.89 mW below their table's access energies on the workload (release 2.0 and release 2.0-C
# alike). The difference is shared evenly, because one figure applies to every instance of the macro.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.1575
