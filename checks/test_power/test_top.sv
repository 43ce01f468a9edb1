// Memory self-test activity of the rag_top netlist with its four partitions
`timescale 1ns/1ps

module test_top;

    localparam real CORE_PERIOD = 8.5106;
    localparam real HCLK_PERIOD = 10.0;
    localparam real TIME_REF_PERIOD = 97.65625;
    localparam int SRAM_MACROS = 9;
    localparam int TEST_ACCESSES = 10240;
    localparam int LONGEST = 10400;

    localparam logic [11:0] ADDR_MBIST_CTRL = 12'h01C;
    localparam logic [11:0] ADDR_MBIST_STATUS = 12'h110;

    // Clocks and resets
    // Both resets fall just after time zero, so that the asynchronous clears
    // act before the first edges. The clocks keep the bench's phases.
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic time_ref = 1'b0;
    logic rst_core_n = 1'b1;
    logic hresetn = 1'b1;

    initial begin
        real edge_time;
        edge_time = 0.0;
        forever begin
            edge_time += CORE_PERIOD / 2.0;
            #(edge_time - $realtime);
            clk_core = ~clk_core;
        end
    end

    initial begin
        real edge_time;
        edge_time = 3.3;
        forever begin
            #(edge_time - $realtime);
            hclk = ~hclk;
            edge_time += HCLK_PERIOD / 2.0;
        end
    end

    initial begin
        real edge_time;
        edge_time = 21.7;
        forever begin
            #(edge_time - $realtime);
            time_ref = ~time_ref;
            edge_time += TIME_REF_PERIOD / 2.0;
        end
    end

    longint cycle = 0;
    always @(posedge clk_core) cycle <= cycle + 1;

    // DUT with every stream disabled and the links idle
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = '0;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] up_data;
    wire         up_valid;
    wire         up_sof;
    wire         up_eof;
    wire  [19:0] scan_out;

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

    // AHB-Lite master, one transfer at a time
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

    // SRAM monitor
    // Every macro must make the whole test's accesses inside the window and
    // break no pin rule, so the dump is that of a complete test.
    initial rag_sram_monitor_pkg::scan_mode = 1'b0;

    task automatic report_macros();
        int macros = 0;
        foreach (rag_sram_monitor_pkg::test_accesses[name]) begin
            macros++;
            $display("SRAM %s: %0d test accesses, %0d rule violations", name,
                     rag_sram_monitor_pkg::test_accesses[name], rag_sram_monitor_pkg::violations[name]);
            if (rag_sram_monitor_pkg::violations[name] != 0) $display("ERROR: SRAM %s broke a pin rule", name);
            if (rag_sram_monitor_pkg::test_accesses[name] != TEST_ACCESSES) begin
                $display("ERROR: SRAM %s made %0d test accesses, %0d expected", name,
                         rag_sram_monitor_pkg::test_accesses[name], TEST_ACCESSES);
            end
        end
        if (macros != SRAM_MACROS) $display("ERROR: %0d SRAM monitors found, %0d expected", macros, SRAM_MACROS);
    endtask

    // Window
    // It opens at the falling clk_core edge after the top sends its start
    // pulse to the partitions and closes at the end of the status read that
    // shows RUNNING low.
    string   vcd_file;
    bit      window_open = 1'b0;
    longint  first_cycle;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "test.vcd";
        @(negedge clk_core iff rag_sram_monitor_pkg::test_window && dut.u_node0.mbist_start === 1'b1);
        first_cycle = cycle;
        $display("POWER WINDOW from %0.1f ns", $realtime);
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
        window_open = 1'b1;
    end

    // Sequence
    logic [31:0] status;
    bit          error;
    int          reads;

    initial begin
        #0.1;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        #87.5;
        hresetn = 1'b1;
        #25.3;
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core);
        rag_sram_monitor_pkg::power_up = 1'b0;
        repeat (64) @(posedge clk_core);

        // Start
        rag_sram_monitor_pkg::test_window = 1'b1;
        ahb_transfer(1'b1, ADDR_MBIST_CTRL, 32'd1, status, error);
        if (error) $display("ERROR: write of MBIST_CTRL gave ERROR");
        ahb_transfer(1'b0, ADDR_MBIST_STATUS, 32'd0, status, error);
        if (error || status[8] !== 1'b1 || status[9] !== 1'b0) begin
            $display("ERROR: MBIST_STATUS %h after the start, RUNNING set and REFUSED clear expected", status);
        end

        // Status reads once every partition is done
        fork
            begin
                wait ({dut.u_node3.mbist_done, dut.u_node2.mbist_done, dut.u_node1.mbist_done,
                       dut.u_node0.mbist_done} === 4'hF);
                reads = 0;
                do begin
                    ahb_transfer(1'b0, ADDR_MBIST_STATUS, 32'd0, status, error);
                    reads++;
                end while (!error && status[8] === 1'b1);
            end
            begin
                wait (window_open && cycle >= first_cycle + LONGEST);
                $display("ERROR: RUNNING still set %0d cycles after the start", LONGEST);
            end
        join_any
        disable fork;
        if (!window_open) $display("ERROR: no start pulse reached the partitions");
        $dumpflush;
        $dumpoff;
        rag_sram_monitor_pkg::test_window = 1'b0;

        if (error || status[4:0] !== 5'h1F || status[24:16] !== 9'd0 || status[9] !== 1'b0) begin
            $display("ERROR: MBIST_STATUS %h at the end, DONE 1F without FAIL or REFUSED expected", status);
        end
        report_macros();
        $display("POWER WINDOW to %0.1f ns, %0d cycles, MBIST_STATUS %h after %0d reads", $realtime,
                 cycle - first_cycle, status, reads);
        $finish;
    end

endmodule
