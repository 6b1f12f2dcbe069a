# Release 3.1's sign-off settings: release 3.0's, with the converter link counted from the clk pin
design = "design_140.json"
patience = 2

# make passes the DEF whose sum it has checked
[vars]
release_3_0_def = "build/releases/3.0/build/140/pnr/final.def"

[files]
synth = "build/140/synth/albacore_iqc.v"
def = "build/140b/pnr/final.def"
gds = "build/140b/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/albacore_iqc_func.sdc"]
vars = { PERIOD = "7.143", LINK_REFERENCE = "pin" }

[[mode]]
name = "shift"
sdc = ["constraints/albacore_iqc_shift.sdc"]
vars = { PERIOD = "7.143", LINK_REFERENCE = "pin" }

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Shift keeps the grade's functional link and phase budgets. Only a locked file may time them from the pin, so they
# count from the mean here, and the shift SDC puts the link's hold at the pin by the mean arrival, up to 1.94 ns
# at the slow corner: the outputs' minimum delay may lie up to 2.0 ns after the mean (signoff/pending,
# shift_link_reference)
[[timing.port]]
name = "dc_*"
modes = ["shift"]
input_ns = [0.0, 4.643]
output_ns = [2.0, 4.643]

[[timing.port]]
name = "ph_*"
modes = ["shift"]
output_ns = [0.0, 3.215]

# Scan ports get half a period each way, in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.572]
output_ns = [0.0, 3.572]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every flip-flop that a dc_ input reaches or that drives a dc_ output. The patterns stop at the flip-flop's own
# suffix because tie cells take the flip-flop's name with a number added (u_link.word_data\[17\]$_DFF_P__10171),
# and they leave out the bus brackets, which the DEF escapes.
[[timing.offset]]
name = ["u_link.word_data*$_DFF_P_", "u_link.word_cfg$_DFF_PP0_", "u_link.word_sop$_DFF_PP0_",
        "u_link.word_valid$_DFF_PP0_", "u_config.dc_rsp_data*$_DFF_PP0_", "u_config.dc_rsp_last$_DFF_PP0_",
        "u_config.dc_rsp_valid$_DFF_PP0_", "dc_ready$_DFF_PP0_"]
reason = "the converter link is timed from the clk pin, so these registers take a branch of their own from the pin, ahead of the register mean (specification, Release 3.1)"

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
