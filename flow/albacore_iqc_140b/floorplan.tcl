source flow/albacore_iqc_c/floorplan.tcl
