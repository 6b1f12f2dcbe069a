# Release 2.0-C's sign-off settings, shared by its configuration and the run of the extra rule decks
design = "design.json"
patience = 2

# make passes the DEF whose sum it has checked
[vars]
release_2_0_def = "build/releases/2.0/build/pnr/final.def"

[files]
synth = "build/synth/albacore_iqc.v"
def = "build/c/pnr/final.def"
gds = "build/c/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/albacore_iqc_func.sdc"]
vars = { LINK_REFERENCE = "pin", RESET_REFERENCE = "pin" }

[[mode]]
name = "shift"
sdc = ["constraints/albacore_iqc_shift.sdc"]
vars = { LINK_REFERENCE = "pin" }

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift times the dc_ hold from the clk pin too. Sign-off takes a budget from the pin only from the locked
# limits, which budget the functional mode alone, so the shift SDC puts the outputs' minimum delay at each
# corner's mean arrival, and this entry lets it lie up to 2.4 ns after the mean (signoff/pending,
# shift_link_reference)
[[timing.port]]
name = "dc_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [2.4, 5.2]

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

# Every flip-flop that a dc_ input reaches or that drives a dc_ output. The converter link counts from the clk pin,
# so these registers answer to the link's budget from the pin and not to a port register's 300 ps from the mean,
# and the output registers are clocked further ahead than that. The patterns leave out the bus brackets, which the
# DEF escapes.
[[timing.offset]]
name = ["u_link.word_data*$_DFF_P_", "u_link.word_cfg$_DFF_PP0_", "u_link.word_sop$_DFF_PP0_",
        "u_link.word_valid$_DFF_PP0_", "u_config.dc_rsp_data*$_DFF_PP0_", "u_config.dc_rsp_last$_DFF_PP0_",
        "u_config.dc_rsp_valid$_DFF_PP0_", "ready_reg$_DFF_PP0_"]
reason = "the converter link is timed from the clk pin, so these registers are placed in time by the link's budget from the pin, and the dc_ output registers run ahead of the register mean to keep the outputs inside the link's window (specification, Interface timing)"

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
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift drives the flip-flops' resets straight from the pin"

# The chip's slot for each of its four instances
[[goal]]
figure = "die_area_um2"
max = 5000000

[[goal]]
figure = "power_mw"
max = 150.0

