// Reset check of rag_top from an unknown start state
`timescale 1ns/1ps

module xcheck_top;

    localparam real CORE_PERIOD = 8.5106;
    localparam real HCLK_PERIOD = 10.0;
    localparam real TIME_REF_PERIOD = 97.65625;
    localparam int RESET_CYCLES = 20;
    localparam int IDLE_CYCLES = 400;

    // Clocks and resets
    // Both resets stay high for the first nanoseconds so that the bench can
    // see the outputs unknown before the first reset assertion.
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic time_ref = 1'b0;
    logic rst_core_n = 1'b1;
    logic hresetn = 1'b1;
    logic clocks_on = 1'b0;

    initial begin
        real edge_time;
        wait (clocks_on);
        edge_time = $realtime;
        forever begin
            edge_time += CORE_PERIOD / 2.0;
            #(edge_time - $realtime);
            clk_core = ~clk_core;
        end
    end

    initial begin
        real edge_time;
        wait (clocks_on);
        edge_time = $realtime + 3.3;
        forever begin
            #(edge_time - $realtime);
            hclk = ~hclk;
            edge_time += HCLK_PERIOD / 2.0;
        end
    end

    initial begin
        real edge_time;
        wait (clocks_on);
        edge_time = $realtime + 21.7;
        forever begin
            #(edge_time - $realtime);
            time_ref = ~time_ref;
            edge_time += TIME_REF_PERIOD / 2.0;
        end
    end

    // DUT
    logic [31:0] up_data;
    logic        up_valid;
    logic        up_sof;
    logic        up_eof;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [19:0] scan_out;

    rag_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .node0_data    (32'd0),
        .node0_valid   (1'b0),
        .node0_sof     (1'b0),
        .node1_data    (32'd0),
        .node1_valid   (1'b0),
        .node1_sof     (1'b0),
        .node2_data    (32'd0),
        .node2_valid   (1'b0),
        .node2_sof     (1'b0),
        .node3_data    (32'd0),
        .node3_valid   (1'b0),
        .node3_sof     (1'b0),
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
        .ahb_hwdata    (32'd0),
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

    // Probes
    localparam int UP_VALID = 0;
    localparam int UP_SOF = 1;
    localparam int UP_EOF = 2;
    localparam int HREADYOUT = 3;
    localparam int HRESP = 4;
    localparam int SCAN_OUT = 5;
    localparam int UP_DATA = 6;
    localparam int HRDATA = 7;
    localparam int PROBES = 8;

    string   probe_name [PROBES] = '{"up_valid", "up_sof", "up_eof", "ahb_hreadyout", "ahb_hresp",
                                     "scan_out", "up_data", "ahb_hrdata"};
    string   probe_group [PROBES] = '{"control", "control", "control", "control", "control",
                                      "test", "data", "data"};
    string   probe_rule [PROBES] = '{"always", "always", "always", "always", "always",
                                     "always", "while up_valid is high", "in a read data phase"};
    int      samples [PROBES];
    int      unknown [PROBES];
    realtime first_unknown [PROBES];
    logic    watching = 1'b0;

    function automatic void sample(int probe, logic known);
        samples[probe]++;
        if (!known) begin
            if (unknown[probe] == 0) begin
                first_unknown[probe] = $realtime;
            end
            unknown[probe]++;
        end
    endfunction

    function automatic string pad(string text, int width);
        string padded = text;
        while (padded.len() < width) begin
            padded = {padded, " "};
        end
        return padded;
    endfunction

    // Register port data phase, followed from the bench's own bus signals
    logic read_phase = 1'b0;
    int   reads = 0;

    always @(posedge hclk) begin
        if (read_phase && ahb_hreadyout === 1'b1) begin
            read_phase <= 1'b0;
        end
        if (ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hreadyout === 1'b1) begin
            read_phase <= 1'b1;
        end
    end

    // Outputs are sampled mid-cycle, away from the edges that change them
    always @(negedge clk_core) begin
        if (watching) begin
            sample(UP_VALID, !$isunknown(up_valid));
            sample(UP_SOF, !$isunknown(up_sof));
            sample(UP_EOF, !$isunknown(up_eof));
            sample(SCAN_OUT, !$isunknown(scan_out));
            if (up_valid === 1'b1) begin
                sample(UP_DATA, !$isunknown(up_data));
            end
        end
    end

    always @(negedge hclk) begin
        if (watching) begin
            sample(HREADYOUT, !$isunknown(ahb_hreadyout));
            sample(HRESP, !$isunknown(ahb_hresp));
            if (read_phase && ahb_hreadyout === 1'b1) begin
                sample(HRDATA, !$isunknown(ahb_hrdata));
                reads++;
            end
        end
    end

    // Sequence
    bit      started_unknown;
    bit      failed;
    realtime core_release;

    initial begin
        #2;
        started_unknown = $isunknown(up_valid) && $isunknown(ahb_hreadyout);
        $display("start state: up_valid=%b ahb_hreadyout=%b", up_valid, ahb_hreadyout);

        #3;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        #1;
        watching = 1'b1;
        clocks_on = 1'b1;

        // Releases fall at unrelated times in the two domains
        repeat (RESET_CYCLES) @(posedge clk_core);
        #1.7 rst_core_n = 1'b1;
        core_release = $realtime;
        repeat (3) @(posedge hclk);
        #4.1 hresetn = 1'b1;
        $display("resets released at %0.3f ns (core) and %0.3f ns (register port)", core_release, $realtime);

        repeat (IDLE_CYCLES) @(posedge clk_core);

        // One read of ID, to see read data in a data phase
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = 12'h000;
        @(posedge hclk);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (4) @(posedge hclk);
        #1;
        watching = 1'b0;

        // Report
        failed = !started_unknown;
        if (!started_unknown) begin
            $display("start state was not unknown, so the run proves nothing");
        end
        $display("%s%s%s%s%s%s", pad("group", 9), pad("output", 15), pad("checked", 24), pad("samples", 9),
                 pad("unknown", 9), "first unknown");
        for (int p = 0; p < PROBES; p++) begin
            $display("%s%s%s%s%s%s", pad(probe_group[p], 9), pad(probe_name[p], 15), pad(probe_rule[p], 24),
                     pad($sformatf("%0d", samples[p]), 9), pad($sformatf("%0d", unknown[p]), 9),
                     unknown[p] == 0 ? "-" : $sformatf("%0.3f ns", first_unknown[p]));
            if (unknown[p] != 0 || (probe_rule[p] == "always" && samples[p] == 0)) begin
                failed = 1'b1;
            end
        end
        $display("reads in the window: %0d, ahb_hrdata at the end %h", reads, ahb_hrdata);
        $display("up_data at the end %h", up_data);

        if (failed) begin
            $display("XCHECK rag_top FAIL");
            $error("unknown outputs after reset");
        end else begin
            $display("XCHECK rag_top PASS");
        end
        $finish;
    end

endmodule
