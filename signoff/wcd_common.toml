# Modes, macros, ports, crossings and scan of the block, shared by the
# configurations of the frozen design and of its metal-only change

[[mode]]
name = "func"
sdc = ["constraints/wcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wcd_capture.sdc"]

# run-time views with antenna gate area on every input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty asks for 0.04 ns of slew at its address and mask pins, which no cell of the library meets; the design-wide 0.75 ns limit of the SDC holds there"

# neighbouring blocks on the same die
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# tester strobes while shifting and capturing
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in functional mode: scan_en holds every chain off, and the
# last flop of each chain drives its scan_out, timed against a tester budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer of each clock"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses both reset synchronizers in shift and capture, so the tester drives every asynchronous reset pin directly, and only with the clocks stopped"

# configuration and status handshakes between pclk and clk, also in capture,
# where the two domains pulse half a tester period apart
[[crossing]]
scheme = "synchroniser"
modes = ["func", "capture"]
from = ["u_cdc.cfg_req", "u_cdc.cfg_ack", "u_cdc.status_req", "u_cdc.status_ack"]
reason = "request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
modes = ["func", "capture"]
from = ["u_cdc.cfg_held", "u_cdc.status_held"]
reason = "held words, loaded by the receiving side only after its synchronized request and kept stable until the acknowledge returns"

# scan, swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains; the RTL ties scan_out low"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored, and bits 31:16 of every writable register are reserved"
