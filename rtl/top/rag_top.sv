// Top level: four partitions, release arbitration, sum, output framing,
// register port, memory self-test and scan control
module rag_top (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic [31:0] node0_data,
    input  logic        node0_valid,
    input  logic        node0_sof,
    input  logic [31:0] node1_data,
    input  logic        node1_valid,
    input  logic        node1_sof,
    input  logic [31:0] node2_data,
    input  logic        node2_valid,
    input  logic        node2_sof,
    input  logic [31:0] node3_data,
    input  logic        node3_valid,
    input  logic        node3_sof,

    output logic [31:0] up_data,
    output logic        up_valid,
    output logic        up_sof,
    output logic        up_eof,
    input  logic        up_ready,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    input  logic        time_ref,

    input  logic        test_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    // The top group's chains exist only after stitching
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    localparam logic [106:0] CONFIG_DEFAULT = {2'd0, {4{16'h4000}}, 3'd3, 3'd2, 12'd200, 8'd48, 11'd400, 4'd0};

    // Clocks and resets
    logic         clk_core_free;
    logic         clk_datapath_gated;
    logic         clk_datapath;
    logic         clk_hclk_free;
    logic         clk_hclk_gated;
    logic         clk_register;
    logic [3:0]   shift_clk_node;
    logic         shift_clk_top;
    logic         core_reset_n;
    logic         hreset_n;
    logic         core_alive;
    logic         registers_alive;
    logic         datapath_enable;
    logic         register_enable;

    // Configuration
    logic [106:0] config_word;
    logic [106:0] core_config;
    logic         config_write;
    logic         time_command;
    logic         time_load;
    logic         test_command;
    logic         test_request;
    logic [3:0]   cfg_enable;
    logic [10:0]  cfg_out_delay;
    logic [7:0]   cfg_drop_wait;
    logic [11:0]  cfg_link_delay;
    logic [2:0]   cfg_phase_shift;
    logic [2:0]   cfg_rate_shift;
    logic [63:0]  cfg_gain;
    logic [1:0]   cfg_time_source;
    logic [3:0]   time_source_enable;

    // Status read
    logic         ahb_busy;
    logic         status_start;
    logic [4:0]   status_index;
    logic         status_done;
    logic [31:0]  status_data;
    logic [4:0]   core_status_index;
    logic [31:0]  core_status_value;

    // Partitions
    logic         rd_en;
    logic [23:0]  rd_time;
    logic         rd_sync;
    logic [3:0]   hold;
    logic [3:0]   smp_valid;
    logic [63:0]  smp_i;
    logic [63:0]  smp_q;
    logic [3:0]   st_commit;
    logic [127:0] st_ts;
    logic [3:0]   st_bad;
    logic [3:0]   st_discard;
    logic [3:0]   st_locked;
    logic [3:0]   commit_reg;
    logic [127:0] commit_time_reg;
    logic [3:0]   bad_reg;
    logic [3:0]   discard_reg;
    logic [3:0]   locked_reg;

    // Memory self-test
    logic         test_active;
    logic         datapath_idle;
    logic         node_test_start;
    logic         top_test_start;
    logic [3:0]   node_test_done;
    logic [7:0]   node_test_fail;
    logic [35:0]  node_test_fail_row;
    logic [3:0]   node_test_fail_bank;
    logic         top_test_done;
    logic         top_test_fail;
    logic [8:0]   top_test_fail_row;
    logic [31:0]  test_status;
    logic [31:0]  test_rows01;
    logic [31:0]  test_rows23;
    logic [31:0]  test_rows_buffer;
    logic         bist_enable;
    logic         bist_write;
    logic         bist_read;
    logic [8:0]   bist_addr;
    logic [31:0]  bist_data;
    logic [31:0]  bist_read_data;

    // Datapath
    logic [31:0]  hub_time;
    logic         hub_valid;
    logic         token_valid;
    logic [1:0]   token_kind;
    logic [3:0]   token_mask;
    logic [3:0]   frame_mask;
    logic [23:0]  frame_time;
    logic [3:0]   joined;
    logic [3:0]   late;
    logic [3:0]   drop;
    logic         resync;
    logic [4:0]   outstanding;
    logic         arbiter_busy;
    logic         sum_valid;
    logic [1:0]   sum_kind;
    logic [15:0]  sum_i;
    logic [15:0]  sum_q;
    logic         write_valid;
    logic [31:0]  write_data;
    logic         transfer;
    logic         frame_done;
    logic         buffer_busy;

    // Scan control
    rag_scan_ctrl u_scan_ctrl (
        .test_clk       (test_clk),
        .rst_n          (core_reset_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .shift_clk_node (shift_clk_node),
        .shift_clk_top  (shift_clk_top)
    );

    assign scan_out[19:16] = 4'd0;

    // Free-running trees
    rag_clock_mux u_mux_core_free (
        .func_clk  (clk_core),
        .shift_clk (shift_clk_top),
        .scan_mode (scan_mode),
        .clk_out   (clk_core_free)
    );

    rag_clock_mux u_mux_hclk_free (
        .func_clk  (hclk),
        .shift_clk (shift_clk_top),
        .scan_mode (scan_mode),
        .clk_out   (clk_hclk_free)
    );

    // Datapath tree
    // The gate stays open until the frame in progress has left the port, so
    // a disable or a register port reset never freezes a half-sent frame, and
    // while a memory self-test is pending or runs. It is also open in reset,
    // as every clock gate of the block, so that its registers take their reset
    // at a clock edge in a simulation whose reset starts low. In scan mode the
    // reset comes straight from its pin and the gate feeds only the deselected
    // input of its clock mux, so the term is cut there.
    assign datapath_idle = ~(|core_config[3:0]) & ~arbiter_busy & ~buffer_busy & ~(|commit_reg) & ~(|bad_reg)
                         & ~(|discard_reg);
    assign datapath_enable = (|cfg_enable) | arbiter_busy | buffer_busy | (|commit_reg) | (|bad_reg) | (|discard_reg)
                           | test_active | (~core_reset_n & ~scan_mode);

    rag_clock_gate u_gate_datapath (
        .clk    (clk_core),
        .enable (datapath_enable),
        .gclk   (clk_datapath_gated)
    );

    rag_clock_mux u_mux_datapath (
        .func_clk  (clk_datapath_gated),
        .shift_clk (shift_clk_top),
        .scan_mode (scan_mode),
        .clk_out   (clk_datapath)
    );

    // Register port tree
    assign register_enable = ahb_hsel | ahb_busy | (~hreset_n & ~scan_mode);

    rag_clock_gate u_gate_hclk (
        .clk    (hclk),
        .enable (register_enable),
        .gclk   (clk_hclk_gated)
    );

    rag_clock_mux u_mux_hclk_gated (
        .func_clk  (clk_hclk_gated),
        .shift_clk (shift_clk_top),
        .scan_mode (scan_mode),
        .clk_out   (clk_register)
    );

    // Reset synchronizers and cross-domain views
    rag_reset_sync u_core_reset_sync (
        .clk       (clk_core_free),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    rag_reset_sync u_hreset_sync (
        .clk       (clk_hclk_free),
        .rst_n_in  (hresetn),
        .scan_mode (scan_mode),
        .rst_n_out (hreset_n)
    );

    rag_reset_view u_core_reset_view (
        .clk           (clk_hclk_free),
        .other_reset_n (core_reset_n),
        .alive         (core_alive)
    );

    rag_reset_view u_hreset_view (
        .clk           (clk_core_free),
        .other_reset_n (hreset_n),
        .alive         (registers_alive)
    );

    // Register port
    rag_ahb u_ahb (
        .clk           (clk_register),
        .rst_n         (hreset_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .busy          (ahb_busy),
        .config_word   (config_word),
        .config_write  (config_write),
        .time_command  (time_command),
        .test_command  (test_command),
        .core_alive    (core_alive),
        .status_start  (status_start),
        .status_index  (status_index),
        .status_done   (status_done),
        .status_data   (status_data)
    );

    rag_cdc #(
        .CONFIG_WIDTH   (107),
        .CONFIG_DEFAULT (CONFIG_DEFAULT)
    ) u_cdc (
        .scan_en           (scan_en),
        .hclk              (clk_hclk_free),
        .hreset_n          (hreset_n),
        .core_alive        (core_alive),
        .config_word       (config_word),
        .config_write      (config_write),
        .time_command      (time_command),
        .test_command      (test_command),
        .status_start      (status_start),
        .status_index      (status_index),
        .status_done       (status_done),
        .status_data       (status_data),
        .clk_core          (clk_core_free),
        .core_reset_n      (core_reset_n),
        .registers_alive   (registers_alive),
        .core_config       (core_config),
        .time_load         (time_load),
        .test_request      (test_request),
        .core_status_index (core_status_index),
        .core_status_value (core_status_value)
    );

    // Streams wait while a self-test is pending or runs
    assign cfg_enable = core_config[3:0] & ~{4{test_active}};
    assign cfg_out_delay = core_config[14:4];
    assign cfg_drop_wait = core_config[22:15];
    assign cfg_link_delay = core_config[34:23];
    assign cfg_phase_shift = core_config[37:35];
    assign cfg_rate_shift = core_config[40:38];
    assign cfg_gain = core_config[104:41];
    assign cfg_time_source = core_config[106:105];
    assign time_source_enable = cfg_enable & (4'b0001 << cfg_time_source);

    // Partitions

    rag_node u_node0 (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .shift_clk       (shift_clk_node[0]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .node_data       (node0_data),
        .node_valid      (node0_valid),
        .node_sof        (node0_sof),
        .cfg_enable      (cfg_enable[0]),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_rate_shift  (cfg_rate_shift),
        .cfg_gain        (cfg_gain[15:0]),
        .rd_time         (rd_time),
        .rd_en           (rd_en),
        .rd_sync         (rd_sync),
        .hold            (hold[0]),
        .smp_valid       (smp_valid[0]),
        .smp_i           (smp_i[15:0]),
        .smp_q           (smp_q[15:0]),
        .st_commit       (st_commit[0]),
        .st_ts           (st_ts[31:0]),
        .st_bad          (st_bad[0]),
        .st_discard      (st_discard[0]),
        .st_locked       (st_locked[0]),
        .mbist_start     (node_test_start),
        .mbist_done      (node_test_done[0]),
        .mbist_fail      (node_test_fail[1:0]),
        .mbist_fail_row  (node_test_fail_row[8:0]),
        .mbist_fail_bank (node_test_fail_bank[0])
    );

    rag_node u_node1 (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .shift_clk       (shift_clk_node[1]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .node_data       (node1_data),
        .node_valid      (node1_valid),
        .node_sof        (node1_sof),
        .cfg_enable      (cfg_enable[1]),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_rate_shift  (cfg_rate_shift),
        .cfg_gain        (cfg_gain[31:16]),
        .rd_time         (rd_time),
        .rd_en           (rd_en),
        .rd_sync         (rd_sync),
        .hold            (hold[1]),
        .smp_valid       (smp_valid[1]),
        .smp_i           (smp_i[31:16]),
        .smp_q           (smp_q[31:16]),
        .st_commit       (st_commit[1]),
        .st_ts           (st_ts[63:32]),
        .st_bad          (st_bad[1]),
        .st_discard      (st_discard[1]),
        .st_locked       (st_locked[1]),
        .mbist_start     (node_test_start),
        .mbist_done      (node_test_done[1]),
        .mbist_fail      (node_test_fail[3:2]),
        .mbist_fail_row  (node_test_fail_row[17:9]),
        .mbist_fail_bank (node_test_fail_bank[1])
    );

    rag_node u_node2 (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .shift_clk       (shift_clk_node[2]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .node_data       (node2_data),
        .node_valid      (node2_valid),
        .node_sof        (node2_sof),
        .cfg_enable      (cfg_enable[2]),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_rate_shift  (cfg_rate_shift),
        .cfg_gain        (cfg_gain[47:32]),
        .rd_time         (rd_time),
        .rd_en           (rd_en),
        .rd_sync         (rd_sync),
        .hold            (hold[2]),
        .smp_valid       (smp_valid[2]),
        .smp_i           (smp_i[47:32]),
        .smp_q           (smp_q[47:32]),
        .st_commit       (st_commit[2]),
        .st_ts           (st_ts[95:64]),
        .st_bad          (st_bad[2]),
        .st_discard      (st_discard[2]),
        .st_locked       (st_locked[2]),
        .mbist_start     (node_test_start),
        .mbist_done      (node_test_done[2]),
        .mbist_fail      (node_test_fail[5:4]),
        .mbist_fail_row  (node_test_fail_row[26:18]),
        .mbist_fail_bank (node_test_fail_bank[2])
    );

    rag_node u_node3 (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .shift_clk       (shift_clk_node[3]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .node_data       (node3_data),
        .node_valid      (node3_valid),
        .node_sof        (node3_sof),
        .cfg_enable      (cfg_enable[3]),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_rate_shift  (cfg_rate_shift),
        .cfg_gain        (cfg_gain[63:48]),
        .rd_time         (rd_time),
        .rd_en           (rd_en),
        .rd_sync         (rd_sync),
        .hold            (hold[3]),
        .smp_valid       (smp_valid[3]),
        .smp_i           (smp_i[63:48]),
        .smp_q           (smp_q[63:48]),
        .st_commit       (st_commit[3]),
        .st_ts           (st_ts[127:96]),
        .st_bad          (st_bad[3]),
        .st_discard      (st_discard[3]),
        .st_locked       (st_locked[3]),
        .mbist_start     (node_test_start),
        .mbist_done      (node_test_done[3]),
        .mbist_fail      (node_test_fail[7:6]),
        .mbist_fail_row  (node_test_fail_row[35:27]),
        .mbist_fail_bank (node_test_fail_bank[3])
    );

    // Partition status inputs, free-running tree
    logic commit_time_enable;
    logic clk_commit_time;

    // Open in reset too, as every group gate
    assign commit_time_enable = (|st_commit) | ~core_reset_n;

    rag_clock_gate_scan u_gate_commit_time (
        .clk         (clk_core_free),
        .enable      (commit_time_enable),
        .test_enable (scan_en),
        .gclk        (clk_commit_time)
    );

    always_ff @(posedge clk_core_free or negedge core_reset_n) begin
        if (!core_reset_n) begin
            commit_reg <= '0;
            bad_reg <= '0;
            discard_reg <= '0;
            locked_reg <= '0;
        end else begin
            commit_reg <= st_commit;
            bad_reg <= st_bad;
            discard_reg <= st_discard;
            locked_reg <= st_locked;
        end
    end

    always_ff @(posedge clk_commit_time or negedge core_reset_n) begin
        if (!core_reset_n) begin
            commit_time_reg <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (st_commit[s]) begin
                    commit_time_reg[32*s +: 32] <= st_ts[32*s +: 32];
                end
            end
        end
    end

    // Hub time
    rag_hub_time u_hub_time (
        .clk         (clk_core_free),
        .rst_n       (core_reset_n),
        .time_ref    (time_ref),
        .enable      (time_source_enable),
        .link_delay  (cfg_link_delay),
        .time_load   (time_load),
        .commit      (commit_reg),
        .commit_time (commit_time_reg),
        .hub_time    (hub_time),
        .hub_valid   (hub_valid)
    );

    // Output datapath
    rag_arbiter u_arbiter (
        .clk         (clk_datapath),
        .rst_n       (core_reset_n),
        .enable      (cfg_enable),
        .out_delay   (cfg_out_delay),
        .drop_wait   (cfg_drop_wait),
        .hub_index   (hub_time[31:8]),
        .hub_valid   (hub_valid),
        .hold        (hold),
        .locked      (locked_reg),
        .transfer    (transfer),
        .rd_en       (rd_en),
        .rd_time     (rd_time),
        .rd_sync     (rd_sync),
        .token_valid (token_valid),
        .token_kind  (token_kind),
        .token_mask  (token_mask),
        .frame_mask  (frame_mask),
        .frame_time  (frame_time),
        .joined      (joined),
        .late        (late),
        .drop        (drop),
        .resync      (resync),
        .outstanding (outstanding),
        .busy        (arbiter_busy)
    );

    rag_sum u_sum (
        .clk         (clk_datapath),
        .rst_n       (core_reset_n),
        .token_valid (token_valid),
        .token_kind  (token_kind),
        .token_mask  (token_mask),
        .smp_valid   (smp_valid),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .sum_valid   (sum_valid),
        .sum_kind    (sum_kind),
        .sum_i       (sum_i),
        .sum_q       (sum_q)
    );

    rag_framer u_framer (
        .clk         (clk_datapath),
        .rst_n       (core_reset_n),
        .token_valid (sum_valid),
        .token_kind  (sum_kind),
        .sum_i       (sum_i),
        .sum_q       (sum_q),
        .frame_mask  (frame_mask),
        .frame_time  (frame_time),
        .write_valid (write_valid),
        .write_data  (write_data)
    );

    rag_out_fifo u_out_fifo (
        .clk         (clk_datapath),
        .rst_n       (core_reset_n),
        .scan_mode   (scan_mode),
        .write_valid (write_valid),
        .write_data  (write_data),
        .up_data     (up_data),
        .up_valid    (up_valid),
        .up_sof      (up_sof),
        .up_eof      (up_eof),
        .up_ready    (up_ready),
        .transfer    (transfer),
        .frame_done  (frame_done),
        .busy        (buffer_busy),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_read_data (bist_read_data)
    );

    // Memory self-test
    rag_mbist_status u_mbist_status (
        .clk            (clk_core_free),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .request        (test_request),
        .datapath_idle  (datapath_idle),
        .active         (test_active),
        .node_start     (node_test_start),
        .top_start      (top_test_start),
        .node_done      (node_test_done),
        .node_fail      (node_test_fail),
        .node_fail_row  (node_test_fail_row),
        .node_fail_bank (node_test_fail_bank),
        .top_done       (top_test_done),
        .top_fail       (top_test_fail),
        .top_fail_row   (top_test_fail_row),
        .status         (test_status),
        .rows01         (test_rows01),
        .rows23         (test_rows23),
        .rows_buffer    (test_rows_buffer)
    );

    rag_mbist #(
        .BANKS      (1),
        .DATA_STAGE (1)
    ) u_mbist (
        .clk         (clk_datapath),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .active      (test_active),
        .start       (top_test_start),
        .finish      (),
        .done        (top_test_done),
        .fail        (top_test_fail),
        .fail_row    (top_test_fail_row),
        .fail_bank   (),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .read_data   (bist_read_data)
    );

    // Status
    rag_status u_status (
        .clk       (clk_datapath),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .commit    (commit_reg),
        .bad       (bad_reg),
        .discard   (discard_reg),
        .drop      (drop),
        .resync    (resync),
        .frame_done (frame_done),
        .joined    (joined),
        .locked    (locked_reg),
        .late      (late),
        .hub_valid (hub_valid),
        .active    (datapath_enable),
        .hub_time  (hub_time),
        .test_status      (test_status),
        .test_rows01      (test_rows01),
        .test_rows23      (test_rows23),
        .test_rows_buffer (test_rows_buffer),
        .index     (core_status_index),
        .value     (core_status_value)
    );

    // Release latency check
    // One sample is followed at a time: we note how many tokens are ahead
    // of it at its release and count transfers until its own word leaves.
    logic       probe_active;
    logic [4:0] probe_ahead;
    logic [4:0] probe_age;
    logic       probe_ready;
    logic       probe_arrived;

    assign probe_arrived = probe_active & transfer & (probe_ahead == 5'd0);

    always_ff @(posedge clk_datapath or negedge core_reset_n) begin
        if (!core_reset_n) begin
            probe_active <= 1'b0;
            probe_ahead <= '0;
            probe_age <= '0;
            probe_ready <= 1'b0;
        end else if (!probe_active || probe_arrived) begin
            probe_active <= rd_en;
            probe_ahead <= outstanding - 5'd1 - {4'd0, transfer};
            probe_age <= 5'd1;
            probe_ready <= up_ready;
        end else begin
            if (transfer) begin
                probe_ahead <= probe_ahead - 5'd1;
            end
            if (probe_age != 5'd31) begin
                probe_age <= probe_age + 5'd1;
            end
            probe_ready <= probe_ready & up_ready;
        end
    end

    /* verilator lint_off SYNCASYNCNET */
    release_latency: assert property (@(posedge clk_datapath) disable iff (!core_reset_n)
        probe_arrived && probe_ready |-> probe_age <= 5'd24);
    commit_times_gated: assert property (@(posedge clk_core_free) disable iff (!core_reset_n)
        (|st_commit) |-> commit_time_enable);
    /* verilator lint_on SYNCASYNCNET */

endmodule
