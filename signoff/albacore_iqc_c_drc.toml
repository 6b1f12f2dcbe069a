include = ["signoff/albacore_iqc.limits.toml", "signoff/albacore_iqc_c.sources.toml", "signoff/albacore_iqc_c.common.toml"]
name = "albacore_iqc_c_drc"

# The kit's extra rule decks on release 2.0-C's GDS, in a run of their own (make c-extra-drc): they run on one
# core each and take over an hour at this die size
[decks]
extra_rules = true
