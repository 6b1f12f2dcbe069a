include = ["signoff/albacore_iqc_140b.limits.toml", "signoff/albacore_iqc_c.sources.toml",
  "signoff/albacore_iqc_140b.common.toml", "signoff/sram_table_power.toml"]
name = "albacore_iqc_140b_grid"
