include = "signoff/nolana_vnf.limits.toml"
name = "nolana_vnf_eco"
design = "design.json"

# the ECO revision: pix_clk at 90 MHz on the base's final database
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the ECO revision keeps the base's function, ports, pins and outline; flops, SRAMs, the supply grid and the clock tree's structure are compared by scripts/eco_frozen.tcl (make eco-frozen), since only new and resized cells may move"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { pix_clk_period = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the power and IR drop of the workload at the revision's period; the bench
# takes the first +period_ns it is given
[power]
workload = "test=workload +period_ns=11.111"

[[goal]]
figure = "period_ns"
max = 11.111

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1500

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# hand-off files committed for the SoC, from make eco-views
[[rebuilt]]
committed = "handoff/nolana_vnf_pins.csv"
built = "build/eco/handoff/nolana_vnf_pins.csv"

[[rebuilt]]
committed = "handoff/nolana_vnf_eco_ss_100C_1v60.lib"
built = "build/eco/handoff/nolana_vnf_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/nolana_vnf_eco_tt_025C_1v80.lib"
built = "build/eco/handoff/nolana_vnf_tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/nolana_vnf_eco_ff_n40C_1v95.lib"
built = "build/eco/handoff/nolana_vnf_ff_n40C_1v95.lib"

[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0", "u_sram_*.u_macro/addr1", "u_sram_*.u_macro/wmask0"]
reason = "the SRAM's typical view limits these pins to 0.04 ns of transition, which no cell of the library meets; the SDC holds them to 0.75 ns like the rest of the design"

[[coverage.exclude]]
module = "vnf_pyramid_band"
text = ["r1_sum > 11'sd511"]
reason = "with G1 and G2 within -255 and 255 and weights of at most 255/256, mulw(W1, L1) + expand_top(R2) stays within -508 and 508 for every operand value, so no sample reaches the upper clamp. Only the unset registers at the start of a simulation reach the lower one."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, by location, so scan_in feeds the first flop of each chain and scan_out, tied low in the RTL, is rewired to the last flop"

# register port bits that no register holds, as the interface specification's
# register map gives them
[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is GF_EPS, bits 19:0, so write data bits 31:20 are dropped by every register (interface specification, Register map)"

[[allow]]
what = "constant_output"
names = ["reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "above bit 19 only the ID register 0x564E4601 has read data, and these are its zero bits, so they read 0 from every address (interface specification, Register map)"

# clock-domain crossings, as the interface specification's register protocol
# and the specification's clocking section describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_param_sync.readback_ack", "u_param_sync.readback_req", "u_param_sync.reload_ack", "u_param_sync.reload_req", "u_param_sync.transfer_ack", "u_param_sync.transfer_req"]
reason = "request and acknowledge levels of the four-phase handshakes between cfg_clk and pix_clk; each is held until the far side answers and enters the far domain through a two-flop synchronizer (vnf_sync)"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.sync_stage1", "u_pix_reset_sync.sync_stage2"]
modes = ["func"]
reason = "pix_rst_n asserts asynchronously and is released through the pixel reset synchronizer (vnf_reset_sync), whose output resets the pixel domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.sync_stage1", "u_cfg_reset_sync.sync_stage2"]
modes = ["func"]
reason = "cfg_rst_n asserts asynchronously and is released through the register reset synchronizer (vnf_reset_sync), whose output resets the cfg_clk domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed (vnf_reset_sync), so in shift each raw reset reaches the reset pins of its own domain's registers directly; the tester changes it only with both clocks stopped, as the shift constraints state, and they bound its tree to 20 ns"

[[crossing]]
scheme = "qualified"
from = ["u_param_sync.transfer_copy"]
reason = "the transfer copy of the parameter set is written in the cfg_clk domain only while the transfer request is low and its acknowledge has fallen, and the pixel domain takes it into the shadow set only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_param_sync.readback_copy"]
to = ["readback_airlight", "readback_airlight_measured", "readback_errors", "readback_frame_count", "readback_map_valid"]
reason = "the readback copy of status, airlight and frame count is written in the pixel domain only while the readback request is low and its acknowledge has fallen, and the cfg_clk domain takes it only after the synchronized request has risen"
