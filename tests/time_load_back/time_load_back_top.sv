// Output gap of rag_top after hub time is loaded backwards
`timescale 1ns/1ps

module time_load_back_top;

    localparam real CORE_PERIOD = 8.5106;
    localparam real HCLK_PERIOD = 10.0;
    localparam real TIME_REF_PERIOD = 97.65625;
    localparam int LINK_DEPTH = 262144;
    localparam int EVENT_LIMIT = 8;

    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_TIME_CMD = 12'h018;
    localparam logic [11:0] ADDRESS_STATE = 12'h100;
    localparam logic [11:0] ADDRESS_RESYNCS = 12'h10C;

    // Longest pause of the output after a load, in clk_core cycles: one drop
    // wait (DROP_WAIT + 1 = 49 at the reset value) and about as much again
    // for the path from the load through the arbiter and the output buffer
    int gap_bound = 100;
    // Output frames that each window must see after its load
    int frames_needed = 20;
    // Output frames, after the first that follows a load, that must show all four streams joined
    int rejoin_frames = 40;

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

    // Event table: count and last link cycle, then for each load its
    // periods, the cycle of the move, of the TIME_CMD write and the end of
    // its window
    logic [31:0] table_words [2 + 4 * EVENT_LIMIT];
    int event_count;
    int end_cycle;

    initial begin
        if (!$value$plusargs("cases=%s", cases)) cases = ".";
        void'($value$plusargs("gap_bound=%d", gap_bound));
        for (int i = 0; i < 2 + 4 * EVENT_LIMIT; i++) table_words[i] = '0;
        $readmemh({cases, "/events.hex"}, table_words);
        event_count = int'(table_words[0]);
        end_cycle = int'(table_words[1]);
    end

    function automatic int event_field(int index, int field);
        return int'(table_words[2 + 4 * index + field]);
    endfunction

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

    int words_in_frame = -1;
    logic [31:0] frame_crc;
    logic [7:0] frame_sequence;
    logic [3:0] frame_joined;
    logic [23:0] frame_time;
    int frames_checked = 0;
    int frames_bad = 0;
    int last_sequence = -1;
    int last_transfer = 0;
    int last_frame_end = -1;
    bit frame_after_load = 1'b0;
    logic [23:0] last_start_time = '0;
    logic [23:0] step;
    bit jumped [EVENT_LIMIT];
    int jump [EVENT_LIMIT];

    // Per load: its cycle, the longest pause between words and between
    // frame ends since the last word before it, the output frames started
    // after it, the first of them that joined all four streams, and the step
    // of the frame time
    int load_at [EVENT_LIMIT];
    int gap_words [EVENT_LIMIT];
    int gap_frames [EVENT_LIMIT];
    int frames_after [EVENT_LIMIT];
    int rejoin_at [EVENT_LIMIT];
    int loads_seen = 0;
    int current = -1;

    always @(negedge clk_core) begin
        if (up_valid === 1'b1) begin
            if (current >= 0 && cycle <= event_field(current, 3) && cycle - last_transfer > gap_words[current]) begin
                gap_words[current] = cycle - last_transfer;
            end
            last_transfer = cycle;

            if (up_sof) begin
                if (words_in_frame > 0) fail($sformatf("frame cut after %0d words", words_in_frame));
                words_in_frame = 0;
                frame_crc = 32'hFFFF_FFFF;
                frame_after_load = current >= 0;
            end
            if (words_in_frame < 0) begin
                fail("word outside a frame");
            end else begin
                if (words_in_frame == 0) begin
                    frame_sequence = up_data[15:8];
                    frame_joined = up_data[7:4];
                    if (up_data[31:16] != 16'h5247 || up_data[3:0] != 4'd0) begin
                        fail($sformatf("header word %h", up_data));
                    end
                end
                if (words_in_frame == 1) begin
                    frame_time = up_data[31:8];
                    step = frame_time - last_start_time - 24'd64;
                    if (frame_after_load && !jumped[current] && step != 24'd0) begin
                        jumped[current] = 1'b1;
                        jump[current] = $signed(step);
                    end
                    last_start_time = frame_time;
                end
                if (up_eof != (words_in_frame == 66)) fail($sformatf("up_eof %0d at word %0d", up_eof, words_in_frame));
                if (words_in_frame < 66) begin
                    frame_crc = crc_word(frame_crc, up_data);
                    words_in_frame++;
                end else begin
                    end_frame(up_data);
                    words_in_frame = -1;
                end
            end
        end
    end

    task automatic end_frame(input logic [31:0] trailer);
        frames_checked++;
        if (trailer != ~frame_crc) begin
            frames_bad++;
            fail($sformatf("frame %0d: CRC %h, expected %h", frame_sequence, trailer, ~frame_crc));
        end
        if (last_sequence >= 0 && frame_sequence != 8'(last_sequence + 1)) begin
            fail($sformatf("sequence %0d after %0d", frame_sequence, last_sequence));
        end
        last_sequence = frame_sequence;
        if (current >= 0 && cycle <= event_field(current, 3)) begin
            if (last_frame_end >= 0 && cycle - last_frame_end > gap_frames[current]) begin
                gap_frames[current] = cycle - last_frame_end;
            end
            if (frame_after_load) begin
                frames_after[current]++;
                if (rejoin_at[current] < 0 && frame_joined == 4'hF) rejoin_at[current] = frames_after[current];
            end
        end
        last_frame_end = cycle;
    endtask

    // The load itself is not visible at a port: we take hub time from the
    // DUT to find the cycle at which it steps back, and measure from there.
    logic [31:0] hub_last;
    always @(negedge clk_core) begin
        if (dut.hub_valid === 1'b1 && hub_last !== 32'bx && loads_seen < event_count
                && $signed(dut.hub_time - hub_last) < -32'sd25600) begin
            load_at[loads_seen] = cycle;
            gap_words[loads_seen] = 0;
            gap_frames[loads_seen] = 0;
            frames_after[loads_seen] = 0;
            rejoin_at[loads_seen] = -1;
            jumped[loads_seen] = 1'b0;
            // The pause in progress counts from the last word before the load
            current = loads_seen;
            frame_after_load = 1'b0;
            loads_seen++;
            $display("hub time loaded back by %0d periods at cycle %0d", (hub_last - dut.hub_time) / 256, cycle);
        end
        hub_last = dut.hub_time;
    end

    // Sequence of the run
    int resyncs_last = 0;
    initial begin
        logic [31:0] value;
        wait (cycle == 50);
        ahb_write(ADDRESS_CTRL, 32'h0000_000F);

        for (int index = 0; index < event_count; index++) begin
            wait (cycle >= event_field(index, 1) - 20);
            ahb_read(ADDRESS_STATE, value);
            $display("before load %0d: STATE %h", index, value);
            if (value[3:0] != 4'hF) fail($sformatf("load %0d: streams %b joined before the move", index, value[3:0]));
            ahb_read(ADDRESS_RESYNCS, value);
            resyncs_last = value[15:0];
            wait (cycle >= event_field(index, 2));
            ahb_write(ADDRESS_TIME_CMD, 32'd1);
            wait (cycle >= event_field(index, 3) || (index == event_count - 1 && loads_seen > index
                  && frames_after[index] >= rejoin_frames + 1));
            ahb_read(ADDRESS_RESYNCS, value);
            report_load(index, value);
        end
        finish();
    end

    // Figures and checks of one load. A window that ends with the output
    // stopped counts the pause up to its end.
    task automatic report_load(input int index, input logic [31:0] resyncs);
        int periods = event_field(index, 0);
        string open = "";
        if (index >= loads_seen) begin
            fail($sformatf("load %0d: hub time did not step back", index));
            return;
        end
        if (cycle - last_transfer > gap_words[index]) begin
            gap_words[index] = cycle - last_transfer;
            open = " or more (stopped at the end of the window)";
        end
        $display("load %0d: D %0d periods, load at cycle %0d, longest pause %0d cycles%s, between frame ends %0d",
                 index, periods, load_at[index], gap_words[index], open, gap_frames[index]);
        $display("load %0d: output frame time %s, RESYNCS %0d to %0d", index,
                 jumped[index] ? $sformatf("stepped by %0d periods", jump[index]) : "did not step", resyncs_last,
                 resyncs[15:0]);
        $display("load %0d: all four joined again at frame %0d of %0d", index, rejoin_at[index], frames_after[index]);
        if (gap_words[index] > gap_bound) begin
            fail($sformatf("load %0d (D %0d): output paused %0d cycles%s, bound %0d", index, periods,
                           gap_words[index], open, gap_bound));
        end
        // The next frame takes rd_time from the loaded hub time. It lies D
        // back from where the output would have gone on, less up to 64 for
        // the lag that the output had, and more by up to 64 for the samples
        // of the frame in progress that were issued before they fell due.
        if (!jumped[index] || jump[index] + periods > 64 || jump[index] + periods < -64) begin
            fail($sformatf("load %0d: output frame time %s, expected a step of %0d +- 64", index,
                           jumped[index] ? $sformatf("stepped by %0d", jump[index]) : "did not step", -periods));
        end
        if (resyncs[15:0] != 16'(resyncs_last + 1)) begin
            fail($sformatf("load %0d: RESYNCS %0d after %0d", index, resyncs[15:0], resyncs_last));
        end
        if (frames_after[index] < frames_needed) begin
            fail($sformatf("load %0d: %0d output frames after it, %0d needed", index, frames_after[index], frames_needed));
        end
        if (rejoin_at[index] < 0 || rejoin_at[index] > rejoin_frames) begin
            fail($sformatf("load %0d: streams not all joined within %0d frames after it", index, rejoin_frames));
        end
    endtask

    task automatic finish();
        $display("output frames %0d, bad CRC %0d", frames_checked, frames_bad);
        if (frames_checked < 10) fail("too few output frames");
        if (errors == 0) begin
            $display("LOAD BACK PASS");
        end else begin
            $display("LOAD BACK FAIL: %s%s", first_error, errors > 1 ? $sformatf(" (%0d errors)", errors) : "");
        end
        $finish;
    endtask

    // Watchdog
    initial begin
        wait (end_cycle > 0);
        wait (cycle >= end_cycle + 2000);
        fail("run did not end");
        finish();
    end

endmodule
