include = ["signoff/albacore_iqc_140b.limits.toml", "signoff/albacore_iqc_c.sources.toml", "signoff/albacore_iqc_140b.common.toml"]
name = "albacore_iqc_140b_drc"

# The kit's extra rule decks on release 3.1's GDS, in a run of their own (make 140b-extra-drc): they run on one
# core each and take over an hour at this die size
[decks]
extra_rules = true
