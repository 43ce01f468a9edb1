# rag_node: settings that the base layout and the ECO variant share
[[mode]]
name = "func"
sdc = ["constraints/rag_node.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rag_node.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rag_node.capture.sdc"]

# Port budgets
# The link keeps the top's 3.8 ns plus 0.4 ns for the top's port buffer and
# channel. Ports registered at both ends leave each side 4.0 ns of the
# 8.25 ns. rd_en has 3.5 ns here and 3.0 ns in the top.
[[timing.port]]
name = "node_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.25]

[[timing.port]]
name = "rd_time*"
input_ns = [0.0, 4.25]

[[timing.port]]
name = "rd_sync"
input_ns = [0.0, 4.25]

[[timing.port]]
name = "rd_en"
input_ns = [0.0, 4.75]

[[timing.port]]
name = "hold"
output_ns = [0.0, 4.25]

[[timing.port]]
name = "smp_*"
output_ns = [0.0, 4.25]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 4.25]

[[timing.port]]
name = "mbist_start"
input_ns = [0.0, 4.25]

[[timing.port]]
name = "mbist_done"
output_ns = [0.0, 4.25]

[[timing.port]]
name = "mbist_fail*"
output_ns = [0.0, 4.25]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_core_n"
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The macro simulates as the kit's model, its two files unchanged, with the
# project's checker of the macro's pin rules bound to it (tb/rag_sram_monitor.sv,
# specification "Memories"), in the bench and in every netlist run.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/rag_sram_monitor.sv",
         "tb/rag_sram_fault.sv"]

[power]
workload = "test=workload"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan registers after the floorplan and stitches the chains after global placement. The RTL ties scan_out low until then."

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through u_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "cfg_enable", "enable_requested", "mbist_start", "test_active"]
modes = ["shift", "capture"]
reason = "In the test modes the tester stops clk_core, so the reset synchronizer and the enable and self-test request registers, which are not scanned, hold their values. The reset bypass hands rst_core_n to the flops directly, and the tester moves it in step with shift_clk."

[[crossing]]
scheme = "other"
from = ["enabled", "smp_valid", "u_buffer.bank_write0", "u_buffer.bank_write1", "u_buffer.new_time_base", "u_buffer.status_bad", "u_buffer.status_commit", "u_buffer.status_discard", "u_deframer.word_valid", "u_descrambler.out_valid", "u_farrow.coefficient_valid", "u_farrow.read_valid", "u_farrow.u_horner_i.valid", "u_farrow.window_valid", "u_gain.valid", "u_loop.entry_pending", "u_loop.locking", "u_loop.release_valid", "u_unpack.out_valid"]
to = ["u_root_gate.u_icg.GATE"]
modes = ["capture"]
reason = "The busy flags that hold the root gate open run on shift_clk in capture. The gate's output feeds only the functional input of u_shift_mux, which scan_mode disables, and the tester stops clk_core in the test modes."

[[crossing]]
scheme = "other"
from = ["u_mbist.state"]
to = ["test_active"]
modes = ["capture"]
reason = "In capture the self-test controller runs on shift_clk, while test_active is on the ungated clk_core, which the tester stops in the test modes, so it holds its value. A test must end before scan mode is entered (interface, Memory self-test)."

# Structure
[[allow]]
what = "unread_input"
names = ["rd_time[16]", "rd_time[17]", "rd_time[18]", "rd_time[19]", "rd_time[20]", "rd_time[21]", "rd_time[22]", "rd_time[23]"]
reason = "The loop shifts rd_time left by 16 in its 32-bit position arithmetic, so only rd_time[15:0] can change a result."
