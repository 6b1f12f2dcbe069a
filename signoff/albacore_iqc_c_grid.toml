include = ["signoff/albacore_iqc_c.toml", "signoff/sram_table_power.toml"]
