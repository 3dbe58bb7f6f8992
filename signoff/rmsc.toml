# RMSC sign-off configuration, flat block
include = ["signoff/rmsc.limits.toml", "signoff/rmsc.sources.toml"]
design = "design.json"
patience = 4

# The routed database that is signed off: as detailed routing left it by default; -D stage=eco judges the timing
# ECO's database
[vars]
stage = "final"

[files]
synth = "build/rmsc/synth.v"
odb = "build/rmsc/$stage.odb"
gds = "build/rmsc/$stage.gds"

# Modes, each with its case analysis; the flow's own SDC leaves test_mode and scan_en free
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Our own SRAM models: a write replaces the word, read data is valid only in the cycle after a read
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement, so the synthesized netlist has no scan path"

# Power of the workload at the slow corner, from the first output beat to the last; bump feed points in rmsc.sources.toml
[power]
workload = "test=workload"
mode = "func"
corner = "SS"
from_ns = "output_start_ns"
to_ns = "output_end_ns"
# Each 256x128 counts 4.0 mW, of which its Liberty power in the workload is 3.18 to 3.21 mW in sign-off's power check
# on run r19's final netlist (scripts/power_compare.py gave 3.27 mW on the synthesized netlist). Each 256x32 already draws about 3.2 mW of Liberty power at full clock, more than its 1.5 mW, so it has no entry:
# sign-off takes only a power above zero here (run r08 stopped on an entry of 0.0).
macro_mw.fakeram_256x128 = 0.81

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.release_first", "u_pix_reset_sync.release_last"]
modes = ["func", "bist"]
reason = "pix_rst_n asserts asynchronously and is released through the two-flop reset synchronizer. In shift and capture it is a test input on tck that bypasses the synchronizer."

# JTAG reset
# No listed scheme describes TRST. The reset scheme expects the raw reset to reach only a synchronizer chain, and TRST
# has none, because a Shift-IR must work from the first tck after release. The destinations are listed, so that TRST
# reaching any other flop shows up as an unlisted crossing.
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "bist_start_req", "tdo", "tdo_en"]
reason = "IEEE 1149.1 TRST, an asynchronous reset of tck flops with no synchronizer. It drives only the asynchronous set or reset pins of eleven flops that are kept off the scan chains: the TAP state (4) register on the rising edge of tck, and the instruction (4) register, the BIST start request, tdo and tdo_en on the falling edge. Assertion needs no clock and forces Test-Logic-Reset, IDCODE, no start request and tdo disabled, so it is safe at any time, with tck running or stopped. Release is driven by the tester in step with tck, and the SDC gives trst_n the test port's input delay against tck, so recovery and removal at all eleven pins are timed against tck in every mode and at every corner. The resets run of the bench asserts trst_n during a data scan in mid-stripe and loads an instruction from the first tck after release."

# Configuration toggles and ENABLE into pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_toggle", "u_regs.ctrl_enable"]
reason = "one toggle for each configuration register, and the ENABLE level, through u_config_sync"

# Status levels into fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.busy_pix", "u_pix_reset_sync.release_last"]
reason = "BUSY and the synchronized pixel reset cross as levels through u_status_sync"

# Handshakes between pix_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_done_sync.request", "u_regs.u_done_sync.acknowledge", "u_regs.u_frame_err_sync.request", "u_regs.u_frame_err_sync.acknowledge", "u_regs.u_stripes_sync.sample_toggle", "u_regs.u_stripes_sync.toggle_seen", "u_regs.u_bist_state_sync.sample_toggle", "u_regs.u_bist_state_sync.toggle_seen"]
reason = "four-phase request and acknowledge of the DONE and FRAME_ERR events, and the two-phase toggles of the STRIPES and BIST state samples"

# BIST start and status between tck and pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["bist_start_req", "bist_done_status", "bist_pass_status"]
to = ["u_bist_request_sync.sync_stage", "u_bist_status_sync.sync_stage"]
reason = "the start request into pix_clk, and done and pass into tck, which change one at a time through states that read as not done"

# Configuration registers into the pixel shadow
[[crossing]]
scheme = "qualified"
from = ["u_regs.width_reg", "u_regs.height_reg", "u_regs.conf_shift_reg", "u_regs.gain_*_reg", "u_regs.inv_*_reg"]
to = ["cfg_*"]
reason = "held data, copied by cfg_load only after the register's own toggle has come through u_config_sync"

# STRIPES count and BIST state samples
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_stripes_sync.sample_hold", "u_regs.u_bist_state_sync.sample_hold"]
reason = "held data, loaded into the fabric copy when the synchronized sample toggle changes"

# BIST result into the registers
[[crossing]]
scheme = "qualified"
from = ["bist_pass_status", "u_lb*.bist_fail", "u_map*.bist_fail"]
to = ["u_regs.bist_pass_reg", "u_regs.bist_fail_reg"]
reason = "held once BIST is done, and taken once on the rise of the synchronized done"

# BIST log into the TAP
[[crossing]]
scheme = "qualified"
from = ["bist_fail_addr", "bist_fail_bit", "u_lb*.bist_fail", "u_map*.bist_fail"]
to = ["u_tap.data_shift"]
reason = "held once BIST is done, and captured at Capture-DR only while the synchronized done is 1"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that flow/scan_stitch.tcl places where a chain changes clock domain"

# AHB inputs without a register field
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a zero-wait-state slave treats SEQ like NONSEQ, and no register has a field above bit 13"

# AHB read data bits that are zero in every register
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field above bit 15, and the ID value 0x524D5343 has these bits at 0"
