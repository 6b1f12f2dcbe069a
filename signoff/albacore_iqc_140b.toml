include = ["signoff/albacore_iqc_140b.limits.toml", "signoff/albacore_iqc_c.sources.toml", "signoff/albacore_iqc_140b.common.toml"]
name = "albacore_iqc_140b"

# The kit's extra rule decks run on one core each and take over an hour at this die size; they run in a sign-off
# of their own on the release's GDS (make 140b-extra-drc)
[decks]
extra_rules = false

# Release 3.1 stands in release 3.0's slot with its pins, which are release 2.0-C's
[frozen]
start = "$release_3_0_def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan and top level meet release 3.0's outline and interface (release 2.0-C's): the same ports, pin shapes and places, and pin order"
