// Read position of a stream that rejoins the sum after its loop lost track
`timescale 1ns/1ps

module loop_rejoin_top;

    localparam real CORE_PERIOD = 8.5106;
    localparam real HCLK_PERIOD = 10.0;
    localparam real TIME_REF_PERIOD = 97.65625;
    localparam int LINK_DEPTH = 131072;

    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_STATE = 12'h100;
    localparam logic [11:0] ADDRESS_RESYNCS = 12'h10C;
    localparam logic [11:0] ADDRESS_DROPS1 = 12'h21C;

    // Largest distance, in pairs, between the read position of a joined
    // nonzero sample and the position that the timestamps give. The
    // generator derives it from the model's loop after a fresh lock.
    real bound;
    // Joined nonzero samples that a run must check
    int samples_needed = 300;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic time_ref = 1'b0;
    logic rst_core_n = 1'b1;
    logic hresetn = 1'b1;

    initial begin
        real edge_time = 0.0;
        forever begin
            edge_time += CORE_PERIOD / 2.0;
            #(edge_time - $realtime);
            clk_core = ~clk_core;
        end
    end

    initial begin
        real edge_time = 3.3;
        forever begin
            #(edge_time - $realtime);
            hclk = ~hclk;
            edge_time += HCLK_PERIOD / 2.0;
        end
    end

    initial begin
        real edge_time = 21.7;
        forever begin
            #(edge_time - $realtime);
            time_ref = ~time_ref;
            edge_time += TIME_REF_PERIOD / 2.0;
        end
    end

    initial begin
        #0.1;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        #100.0;
        rst_core_n = 1'b1;
        hresetn = 1'b1;
    end

    int cycle = 0;
    always @(posedge clk_core) cycle <= cycle + 1;

    // DUT
    logic [31:0] node_data [4];
    logic        node_valid [4];
    logic        node_sof [4];
    wire  [31:0] up_data;
    wire         up_valid;
    wire         up_sof;
    wire         up_eof;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = '0;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [19:0] scan_out;

    rag_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .node0_data    (node_data[0]),
        .node0_valid   (node_valid[0]),
        .node0_sof     (node_sof[0]),
        .node1_data    (node_data[1]),
        .node1_valid   (node_valid[1]),
        .node1_sof     (node_sof[1]),
        .node2_data    (node_data[2]),
        .node2_valid   (node_valid[2]),
        .node2_sof     (node_sof[2]),
        .node3_data    (node_data[3]),
        .node3_valid   (node_valid[3]),
        .node3_sof     (node_sof[3]),
        .up_data       (up_data),
        .up_valid      (up_valid),
        .up_sof        (up_sof),
        .up_eof        (up_eof),
        .up_ready      (1'b1),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .time_ref      (time_ref),
        .test_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out)
    );

    // Problems found
    string cases;
    int errors = 0;
    string first_error = "";

    task automatic fail(input string message);
        if (errors == 0) first_error = message;
        errors++;
        if (errors <= 20) $display("ERROR @%0d: %s", cycle, message);
    endtask

    // Stream 1: time of its pair 0 in 1/65536 period, pairs a period in
    // 2^-32, the last cycle of the run, and the bound in 1/65536 pair
    logic [63:0] stream_words [4];
    // Register writes before CTRL: address in bits 43:32, value below
    logic [63:0] write_words [8];
    real tau0;
    real rate;
    int end_cycle = 0;

    initial begin
        if (!$value$plusargs("cases=%s", cases)) cases = ".";
        $readmemh({cases, "/stream.hex"}, stream_words);
        bound = real'(stream_words[3]) / 65536.0;
        void'($value$plusargs("bound=%f", bound));
        tau0 = real'(stream_words[0]) / 65536.0;
        rate = real'(stream_words[1]) / 4294967296.0;
        end_cycle = int'(stream_words[2]);
        $readmemh({cases, "/writes.hex"}, write_words);
    end

    // Node links
    for (genvar s = 0; s < 4; s++) begin : g_link
        logic [35:0] records [LINK_DEPTH];
        int pointer = 0;

        initial begin
            node_data[s] = '0;
            node_valid[s] = 1'b0;
            node_sof[s] = 1'b0;
            for (int i = 0; i < LINK_DEPTH; i++) records[i] = {4'hF, 32'd0};
            #1;
            $readmemh($sformatf("%s/link%0d.hex", cases, s), records);
        end

        always @(posedge clk_core) begin
            while (records[pointer][35:32] == 4'h8 && cycle >= int'(records[pointer][31:0])) pointer++;
            if (records[pointer][35:32] == 4'h1 || records[pointer][35:32] == 4'h3) begin
                node_data[s] <= records[pointer][31:0];
                node_valid[s] <= 1'b1;
                node_sof[s] <= records[pointer][33];
                pointer++;
            end else begin
                node_data[s] <= '0;
                node_valid[s] <= 1'b0;
                node_sof[s] <= 1'b0;
            end
        end
    end

    // Register port
    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error);
        @(posedge hclk);
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= address;
        ahb_hwrite <= write;
        @(posedge hclk);
        while (!ahb_hreadyout) @(posedge hclk);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= write ? data : 32'd0;
        @(posedge hclk);
        while (!ahb_hreadyout) @(posedge hclk);
        read_data = ahb_hrdata;
        error = ahb_hresp;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        ahb_transfer(1'b1, address, data, unused, error);
        if (error) fail($sformatf("write of %h to %03h gave ERROR", data, address));
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        ahb_transfer(1'b0, address, 32'd0, data, error);
        if (error) fail($sformatf("read of %03h gave ERROR", address));
    endtask

    // Output frames, sampled mid-cycle
    function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
        logic [31:0] value;
        value = crc ^ word;
        for (int b = 0; b < 32; b++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        end
        return value;
    endfunction

    // Read position at each release. The position that a sample was read at
    // is not visible at a port, so we take the loop's p from the partition
    // in the cycle of rd_en, which is the p of that release, with the
    // release's rd_time. The ring covers the output latency many times over.
    logic [23:0] release_time [4096];
    logic [31:0] release_position [4096];

    always @(negedge clk_core) begin
        if (dut.rd_en === 1'b1) begin
            release_time[dut.rd_time[11:0]] = dut.rd_time;
            release_position[dut.rd_time[11:0]] = dut.u_node1.u_loop.position;
        end
    end

    // Distance in pairs of a read position from the ideal one at rd_time t,
    // taken modulo the 65536 pairs that p covers
    function automatic real position_error(input logic [31:0] position, input logic [23:0] t);
        real since;
        real ideal;
        real error;
        since = real'($signed(t - 24'($rtoi(tau0)))) - (tau0 - $floor(tau0));
        ideal = since * rate;
        error = real'(position) / 65536.0 - ideal;
        error = error - 65536.0 * $floor(error / 65536.0 + 0.5);
        return error;
    endfunction

    // Output frames, sampled mid-cycle
    int words_in_frame = -1;
    logic [31:0] frame_crc;
    logic [31:0] frame_words [67];
    int frames_checked = 0;
    int frames_joined = 0;
    int samples_checked = 0;
    int samples_outside = 0;
    real largest = 0.0;
    logic [23:0] largest_time;
    bit seen_first = 1'b0;
    real first_distance;
    logic [23:0] first_time;
    real last_distance;

    always @(negedge clk_core) begin
        if (up_valid === 1'b1) begin
            if (up_sof) begin
                if (words_in_frame > 0) fail($sformatf("frame cut after %0d words", words_in_frame));
                words_in_frame = 0;
                frame_crc = 32'hFFFF_FFFF;
            end
            if (words_in_frame < 0) begin
                fail("word outside a frame");
            end else begin
                frame_words[words_in_frame] = up_data;
                if (up_eof != (words_in_frame == 66)) fail($sformatf("up_eof %0d at word %0d", up_eof, words_in_frame));
                if (words_in_frame < 66) begin
                    frame_crc = crc_word(frame_crc, up_data);
                    words_in_frame++;
                end else begin
                    check_frame();
                    words_in_frame = -1;
                end
            end
        end
    end

    task automatic check_frame();
        logic [23:0] t;
        real error;
        frames_checked++;
        if (frame_words[66] != ~frame_crc) begin
            fail($sformatf("output frame %0d: CRC %h, expected %h", frame_words[0][15:8], frame_words[66], ~frame_crc));
            return;
        end
        if (frames_checked == 1) $display("first output frame at rd_time %0d", frame_words[1][31:8]);
        if (frame_words[0][5]) frames_joined++;
        for (int j = 0; j < 64; j++) begin
            t = frame_words[1][31:8] + 24'(j);
            // Stream 0 sends zero samples, so a nonzero word is a joined sample of stream 1
            if (frame_words[2 + j] == 32'd0) continue;
            if (release_time[t[11:0]] !== t) begin
                fail($sformatf("no release seen for rd_time %0d", t));
                continue;
            end
            error = position_error(release_position[t[11:0]], t);
            samples_checked++;
            if (!seen_first) begin
                seen_first = 1'b1;
                first_distance = error;
                first_time = t;
            end
            last_distance = error;
            if ((error < 0.0 ? -error : error) > largest) begin
                largest = error < 0.0 ? -error : error;
                largest_time = t;
            end
            if (error > bound || error < -bound) begin
                samples_outside++;
                if (samples_outside <= 5) begin
                    fail($sformatf("rd_time %0d: sample read %.3f pairs from its timestamps", t, error));
                end
            end
        end
    endtask

    // Sequence of the run
    initial begin
        logic [31:0] state;
        logic [31:0] drops;
        logic [31:0] resyncs;
        wait (cycle == 50);
        for (int i = 0; i < 8 && write_words[i] !== 64'bx; i++) begin
            ahb_write(write_words[i][43:32], write_words[i][31:0]);
        end
        ahb_write(ADDRESS_CTRL, 32'h0000_0003);
        wait (end_cycle > 0 && cycle >= end_cycle);
        ahb_read(ADDRESS_STATE, state);
        ahb_read(ADDRESS_DROPS1, drops);
        ahb_read(ADDRESS_RESYNCS, resyncs);
        $display("output frames %0d, stream 1 joined at sample 0 of %0d, STATE %h, DROPS %0d, RESYNCS %0d",
                 frames_checked, frames_joined, state, drops[15:0], resyncs[15:0]);
        if (seen_first) begin
            $display("joined nonzero samples %0d, first at rd_time %0d read %.3f pairs off, last %.3f",
                     samples_checked, first_time, first_distance, last_distance);
            $display("largest distance %.3f pairs at rd_time %0d, %0d samples beyond %.3f",
                     largest, largest_time, samples_outside, bound);
        end
        if (samples_checked < samples_needed) begin
            fail($sformatf("%0d joined nonzero samples, %0d needed", samples_checked, samples_needed));
        end
        if (errors == 0) begin
            $display("LOOP REJOIN PASS");
        end else if (samples_outside > 0) begin
            $display("LOOP REJOIN FAIL: %0d joined samples read more than %.3f pairs off, up to %.3f", samples_outside,
                     bound, largest);
        end else begin
            $display("LOOP REJOIN FAIL: %s%s", first_error, errors > 1 ? $sformatf(" (%0d errors)", errors) : "");
        end
        $finish;
    end

endmodule
