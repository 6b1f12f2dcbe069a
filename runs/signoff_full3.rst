=======================================
signoff-3: whole sign-off, SIGNOFF PASS
=======================================

``signoff run signoff/albacore_iqc.toml -j 12 --record`` on the same layout as
signoff-2 (route-3, commit 94fca6f), to write runs/signoff.csv, which
signoff-2 had failed for want of. It ran for 20 minutes and ended::

    PASS  slack        39 of 39 items passed, 295 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  lvs          10 of 10 items passed, 1152 s
    PASS  rtl          7 of 7 items passed, 1174 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS albacore_iqc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal signoff-2's (setup +0.048 ns at the slow corner, hold
+0.084 ns at the fast corner, IR 0.31%, power 160.0 mW). runs/signoff.csv
holds them, and later whole runs are held within 2% of them.

The project's own checks on the same layout are in signoff-2's record. One
target of the specification stays open, the SRAM clock advance (1.10 to 1.16
ns against about 0.9), so the block is not signed off as a whole.
