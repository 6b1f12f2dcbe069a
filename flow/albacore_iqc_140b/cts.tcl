source flow/albacore_iqc_c/cts.tcl
