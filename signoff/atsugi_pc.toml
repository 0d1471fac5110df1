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

# The LEFs are run-time copies of the kit's, made by flow/views.tcl with scripts/antenna_views.py:
# every input pin has an antenna gate area, and every output pin states the macro's own metal and
# its driver's diffusion as measured on the GDS, so that the antenna check sees what lies behind
# the macro pins. The layout's cells come from a copy of the cells' LEF made the same way.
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

# Clock-domain crossings
# Every crossing is a two- or three-stage synchronizer, a reset synchronizer, or a held bus whose
# capture enable comes from a synchronized request, acknowledge or toggle of the sending domain.
[[crossing]]
scheme = "synchroniser"
from = ["stop_req"]
to = ["u_clock_stop.u_stop_req_sync.stage_q"]
reason = "the power manager's four-phase stop request, synchronized to smp_clk"

[[crossing]]
scheme = "synchroniser"
from = ["access_acknowledge", "access_request", "bridge_idle", "commit_acknowledge", "commit_request", "count_seen", "count_toggle", "stop_pending", "stopped", "u_video_out.g_cut_sync[*].u_cut_count_sync.d", "u_video_out.g_cut_sync[*].u_cut_seen_sync.d", "u_video_out.g_pointer_sync[*].u_read_gray_sync.d", "u_video_out.g_pointer_sync[*].u_write_gray_sync.d", "u_video_out.reader_cleared_q", "u_video_out.reader_request_q", "reset_cut_one", "reset_cut_two", "reset_cut_request", "reset_cut_valid", "tail_stored", "tail_dropped", "u_apb_regs.u_writer_open_sync.d", "u_video_out.tail_taken_q", "tail_moved"]
reason = "handshake levels and toggles between pclk and smp_clk, the record of sweeps cut by an smp reset on pclk, and the FIFO's Gray pointers, cut levels, clear handshake and tail toggle between smp_clk and vclk"

[[crossing]]
scheme = "reset"
from = ["vclk_rst_n"]
to = ["u_vclk_reset_sync.stage_q"]
modes = ["func"]
reason = "vclk_rst_n asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_reset_sync.stage_q"]
modes = ["func"]
reason = "smp_rst_n asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.stage_q"]
modes = ["func"]
reason = "presetn asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["dac_rst_n"]
to = ["u_dac_reset_sync.stage_q"]
modes = ["func"]
reason = "dac_rst_n asserts asynchronously and releases through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_pclk_reset_sync.stage_q[1]", "u_smp_reset_sync.stage_q[1]", "u_vclk_reset_sync.stage_q[1]"]
modes = ["func"]
reason = "a domain's synchronized reset clears only the other domain's capture flip-flop, whose output is synchronized again before it acts as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_video_out.cut_position_hold_q"]
to = ["u_video_out.discard_start_q", "u_video_out.skip_end_q", "u_video_out.skip_first_q"]
reason = "the cut position is held while the synchronized cut count announces it to vclk"

[[crossing]]
scheme = "qualified"
from = ["sweep_errors_hold", "drop_count_hold"]
to = ["u_apb_regs.sweep_errors_q", "u_apb_regs.drop_count_q"]
reason = "the counters are held on smp_clk and captured on pclk after the synchronized count toggle"

[[crossing]]
scheme = "qualified"
from = ["access_write_hold", "access_data_hold", "access_index_hold", "access_target_hold"]
reason = "the APB access is held on pclk and captured on smp_clk after the synchronized access request"

[[crossing]]
scheme = "qualified"
from = ["response_error_hold", "response_data_hold"]
to = ["pslverr", "prdata"]
reason = "the response is held on smp_clk and taken on pclk after the synchronized access acknowledge"

[[crossing]]
scheme = "qualified"
from = ["cfg_weight_hold", "cfg_gain_b_hold", "cfg_gain_a_hold", "cfg_enable_hold", "cfg_delay_b_hold"]
to = ["cfg_weight", "cfg_gain_b", "cfg_gain_a", "cfg_enable", "cfg_delay_b"]
reason = "the committed configuration is held on pclk and copied on smp_clk after the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_video_out.entry_word"]
reason = "FIFO words are written on smp_clk and read on vclk only below the synchronized Gray write pointer"
