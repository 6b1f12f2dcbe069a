include = ["signoff/albacore_iqc.limits.toml", "signoff/albacore_iqc.sources.toml"]
name = "albacore_iqc"
design = "design.json"
patience = 2

[files]
synth = "build/synth/albacore_iqc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/albacore_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/albacore_iqc_shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dc_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "ph_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

# Scan ports get half a period each way, in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The platform's SRAM Liberty limits A_DOUT to 6.4e-14 pF, below any wire; the kit's view gives 0.064 pF
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM view's A_DOUT capacitance limit of 6.4e-14 pF is met by no load; the SDC's limits hold"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift drives the flip-flops' resets straight from the pin"

# The kit's extra rule decks run on one core each and take over an hour at this die size; a release
# leaves them out above 10,000 cells as well
[decks]
extra_rules = false

# Release 1.1 is release 1.0's layout with a functional patch
[frozen]
start = "build/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the flip-flops that the change adds, and the spare flip-flops, whose clock pins are tied
  "u_config.counter[12]*", "u_config.counter[13]*", "g_lane*.u_lane.u_correct.saturated*", "spare_*_flop",
  # the leaf buffers for new flip-flops that no leaf within reach had room for (library fanout limit of 8)
  "eco_clock_leaf_*",
  # the gates that the change leaves without a load: the ECO stage lists them in reports/4_eco_removed.txt
  "_090331_", "_139648_", "_139683_", "_139689_", "_139691_", "_139703_", "_139704_", "_139713_",
  "_139714_", "_139724_", "_139727_", "_139728_", "_139729_", "_139744_", "_139748_", "_139749_",
  "_139757_", "_139761_", "_139762_", "_139767_", "_139770_", "_139772_", "_139777_", "_139778_",
  "_139782_", "_139783_", "_139791_", "_139794_", "_139795_", "_139796_", "_139802_", "_139805_",
  "_139807_", "_139820_", "_139822_", "_139825_", "_139826_", "_139827_", "_139831_", "_139844_",
  "_139847_", "_139848_", "_139849_", "_147780_", "_147781_", "_155922_", "_155923_", "rebuffer37915",
  "rebuffer40674", "load_slew60130", "remap66618", "remap83393",
]
reason = "release 1.1 adds the correction-saturation counters to release 1.0's layout as an ECO"
