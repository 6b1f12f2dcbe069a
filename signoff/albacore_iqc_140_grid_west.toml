include = ["signoff/albacore_iqc_140.limits.toml", "signoff/albacore_iqc_140_west.sources.toml",
  "signoff/albacore_iqc_140.common.toml", "signoff/sram_table_power.toml"]
name = "albacore_iqc_140_grid_west"
