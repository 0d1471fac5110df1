include = "signoff/atsugi_pc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/atsugi_pc/1_synth.v"
odb = "build/atsugi_pc/final.odb"
gds = "build/atsugi_pc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The LEFs are run-time copies of the kit's with an antenna gate area on every input pin, made by
# flow/views.tcl, so that the antenna check sees the gates behind the macro pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/atsugi_pc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/atsugi_pc/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Port budgets that the specification leaves to the design
[[timing.port]]
name = "rx_ready"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no sky130_fd_sc_hd driver meets; the SDC holds them to its own max transition instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, in placement"
