include = "signoff/nolana_vnf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
