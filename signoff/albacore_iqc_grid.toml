include = ["signoff/albacore_iqc.toml", "signoff/sram_table_power.toml"]
name = "albacore_iqc"
