=========================================
signoff-4: whole sign-off of route-4
=========================================

``signoff run signoff/albacore_iqc.toml -j 8`` on route-4 (commit 595cccd,
built by ``make final gds``), 25 minutes, 31 GB at most. Every design check
passed. Only ``record`` failed, because the layout's figures had moved beyond
2% of runs/signoff.csv, which still held route-3's::

    PASS  slack        39 of 39 items passed, 482 s
    PASS  ir           2 of 2 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  lvs          10 of 10 items passed, 1418 s
    PASS  rtl          7 of 7 items passed, 1512 s
    FAIL  record       17 of 20 items passed, 0 s
            fail cell_area_um2: 1.7979e+06, recorded as 1.6832e+06 (within 3.37e+04)
            fail power_mw: 165.73, recorded as 160.02 (within 3.2)
            fail wire_length_um: 1.1297e+07, recorded as 1.0862e+07 (within 2.17e+05)
    SIGNOFF FAIL albacore_iqc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The moves are those of route-4's changes (run record "Routing headroom and
setup margin of route-4"): the transition limit adds 7% of cell area and 5
mW, and the taller band 4% of wire. runs/signoff.csv was then written again
from the same layout with ``--record``, first with ``--only
placement,power,routing`` (record-4) and then with ``--only slack``
(record-4s), so that setup is held to its new value.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-3)
     - signoff-4 (route-4)
   * - Setup, func, slow corner
     - +0.048 ns
     - +0.207 ns
   * - Hold, func, fast / slow corner
     - +0.084 / +0.297 ns
     - +0.100 / +0.293 ns
   * - Setup, shift, slow corner
     - +16.302 ns
     - +16.659 ns
   * - Standard-cell area, utilization
     - 1.683 mm2, 65.7%
     - 1.798 mm2, 67.8%
   * - Wire length
     - 10.86 m
     - 11.30 m
   * - Static IR drop
     - 0.31% (3.69 mV)
     - 0.32% (3.78 mV)
   * - Power
     - 160.0 mW
     - 165.7 mW
   * - Clock insertion (mean, slow corner), skew
     - 1.954 ns, 0.419 ns
     - 2.036 ns, 0.324 ns

The mutant check drew the same four survivors (0, 29, 91 and 100), which the
run record "mutants-2" argues equivalent.
