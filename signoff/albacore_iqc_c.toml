include = ["signoff/albacore_iqc.limits.toml", "signoff/albacore_iqc_c.sources.toml", "signoff/albacore_iqc_c.common.toml"]
name = "albacore_iqc_c"

# The kit's extra rule decks run on one core each and take over an hour at this die size. They run once on the
# release's GDS in a run of their own (make c-extra-drc).
[decks]
extra_rules = false

# Release 2.0-C stands in the chip's slot in place of release 2.0's outline, so the interface stays as released
[frozen]
start = "$release_2_0_def"
keep = ["ports", "pin_order"]
reason = "the chip's top level meets release 2.0's interface: the same ports on the same edges in the same order"
