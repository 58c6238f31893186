include = "signoff/wcd.limits.toml"
design = "design.json"

[files]
synth = "build/wcd/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/wcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcd_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# tester strobes while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
