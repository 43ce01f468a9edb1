# rag_top: settings that the base layout and the ECO variant share
[[mode]]
name = "func"
sdc = ["constraints/rag_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rag_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rag_top.capture.sdc"]

# Port budgets of the test modes and the scan ports
[[timing.port]]
name = "node*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "up_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "time_ref"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "hresetn"
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_core_n"
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Macros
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

# The top has over 10,000 cells, so DRC runs the rules of a release.
[decks]
extra_rules = false

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan registers after the floorplan and stitches the top's chains after global placement. The RTL ties scan_out[19:16] low until then."

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_16"]
reason = "Lockup latch of chain 16, which holds every hclk register of the top group at release 1.4 and passes once from the hclk trees to the clk_core trees. Each sg13g2_dllrq_1 is open while the clock of the last hclk flop is low and holds that flop's bit for the first clk_core flop."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave treats NONSEQ and SEQ alike and takes a transfer whenever ahb_htrans[1] is set, so ahb_htrans[0] is never read."

# Crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["time_ref"]
modes = ["func"]
reason = "The 10.24 MHz reference is asynchronous and enters u_hub_time through two flops."

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_scan_ctrl.phase"]
modes = ["func"]
reason = "The phase ring leaves reset with the synchronized core reset while test_clk is idle in functional mode."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through u_core_reset_sync, u_hreset_sync and each partition's own synchronizer."

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_cdc.port_cleared"]
modes = ["func"]
reason = "The synchronized core reset clears u_cdc.port_cleared, an hclk flop, at once, so that the flag reads 0 from the start of any core reset, however short. It is not a reset synchronizer of hclk: besides holding its own value it feeds only u_cdc.u_port_cleared_sync on clk_core, whose flops the same reset clears at the same time. At the release its next state is its reset value 0 while the core reset view shows the core alive, and 1 whatever its value while the view shows the core in reset, so a release near an hclk edge can only move its rise by one edge."

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_hreset_sync.stage2"]
modes = ["func"]
reason = "Each domain's synchronized reset clears the first flop of the other domain's reset view (u_core_reset_view on hclk, u_hreset_view on clk_core) at once, so a pulse of any length is seen. Both its assertion and its release then pass two more flops of the receiving clock, which have no reset, so every register behind the view sees them at one edge."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.status_request", "u_cdc.status_ack", "u_cdc.port_cleared"]
modes = ["func"]
reason = "Request and acknowledge toggles of the configuration and status handshakes, each through a two-flop rag_sync. The flag that the hclk side has cleared its toggles after a core reset passes a rag_sync and one more flop, and the core side takes no request until it rises."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_held", "u_cdc.time_load_held", "u_cdc.test_request_held", "u_cdc.status_index_held", "u_cdc.status_data"]
modes = ["func"]
reason = "Held stable while their toggle crosses, and taken only when the synchronized toggle changes."

# Crossings in the test modes
[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["shift", "capture"]
reason = "The reset synchronizers are bypassed in scan mode, so the reset pins drive the flops directly. The tester holds them inactive while shifting and moves them in step with the group clocks in capture."

[[crossing]]
scheme = "other"
from = ["u_node*.smp_valid", "u_node*.smp_i", "u_node*.smp_q", "u_node*.hold", "u_node*.st_locked", "u_node*.st_discard", "u_node*.st_ts", "u_node*.st_commit", "u_node*.st_bad", "u_arbiter.rd_time", "u_arbiter.rd_sync", "u_arbiter.rd_en", "u_cdc.core_config", "u_node*.mbist_done", "u_node*.mbist_fail", "u_node*.mbist_fail_row", "u_node*.mbist_fail_bank", "u_mbist_status.node_start", "u_mbist_status.active"]
to = ["u_sum.sample_valid", "u_sum.sample_i", "u_sum.sample_q", "u_arbiter.hold_reg", "locked_reg", "discard_reg", "commit_time_reg", "u_gate_commit_time.u_icg.GATE", "commit_reg", "bad_reg", "u_node*.rd_time", "u_node*.rd_sync", "u_node*.rd_en", "u_node*.cfg_enable", "u_node*.cfg_gain", "u_node*.cfg_phase_shift", "u_node*.cfg_rate_shift", "u_node*.mbist_start", "u_mbist_status.node_done_seen", "u_mbist_status.first_fail", "u_mbist_status.fail"]
modes = ["capture"]
reason = "In capture every register behind these partition ports runs on its group clock, which comes from test_clk like the top group's. The partition's timing view cannot tell the modes apart and also gives the ports arcs against clk_core, so the search sees a crossing that no pair of registers makes. The enable of the commit time gate is made from st_commit and its latch runs on the top group clock, like commit_time_reg behind it."

[[crossing]]
scheme = "other"
from = ["ahb_hsel", "u_ahb.config_write", "u_ahb.state", "u_ahb.status_start", "u_ahb.time_command", "u_ahb.test_command", "u_cdc.core_config", "bad_reg", "commit_reg", "discard_reg", "u_arbiter.outstanding", "u_arbiter.running", "u_out_fifo.read_pending", "u_out_fifo.read_pointer", "u_out_fifo.stage_count", "u_out_fifo.up_valid", "u_out_fifo.write_pointer", "u_mbist_status.active"]
to = ["u_gate_hclk.u_icg.GATE", "u_gate_datapath.u_icg.GATE"]
modes = ["capture"]
reason = "In the test modes the root gates on hclk and clk_core feed only the functional inputs of the scan muxes, which scan_mode disables, and the tester stops both clocks. Their enables come from the bus pins and the top group's registers."
