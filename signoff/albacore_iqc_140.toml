include = ["signoff/albacore_iqc_140.limits.toml", "signoff/albacore_iqc_c.sources.toml", "signoff/albacore_iqc_140.common.toml"]
name = "albacore_iqc_140"

# The kit's extra rule decks run on one core each and take over an hour at this die size
[decks]
extra_rules = false

# Release 3.0 stands in release 2.0-C's slot with its pins
[frozen]
start = "$release_2_0c_def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan and top level meet release 2.0-C's outline and interface: the same ports, pin shapes and places, and pin order"
