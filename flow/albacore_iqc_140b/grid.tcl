source flow/albacore_iqc_c/grid.tcl
