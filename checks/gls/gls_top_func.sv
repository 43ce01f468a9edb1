// Functional run of rag_top with its four partitions: workload links, register port and one resynchronization
`timescale 1ns/1ps

module gls_top_func;

    localparam real CORE_PERIOD = 8.5106;
    localparam real HCLK_PERIOD = 10.041;
    localparam real TIME_REF_PERIOD = 97.65625;
    localparam real CLOCK_START = 80.0;
    localparam real HCLK_OFFSET = 3.3;
    localparam real INPUT_NS = 2.0;
    localparam real CORE_OUTPUT_NS = 6.0;
    localparam real BUS_OUTPUT_NS = 7.0;
    localparam int LINK_DEPTH = 65536;

    // Schedule in core cycles
    localparam longint READY_LOW_CYCLE = 5200;
    localparam longint READY_LOW_CYCLES = 160;
    localparam longint DISABLE_CYCLE = 7300;
    localparam longint FINAL_READ_CYCLE = 7700;

    // Register port slots in hclk cycles
    localparam int WRITE_SLOT = 4;
    localparam int READ_SLOT = 3;
    localparam int STATUS_SLOT = 12;
    localparam int POLL_SLOT = 50;
    localparam int STATUS_WINDOW = 10;
    localparam int DISABLE_TOGGLE = 4;
    localparam int PHASE_BINS = 85;

    localparam logic [3:0] LINK_IDLE = 4'h0;
    localparam logic [3:0] LINK_WORD = 4'h1;
    localparam logic [3:0] LINK_SOF = 4'h3;
    localparam logic [3:0] LINK_WAIT = 4'h8;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_OUT_DELAY = 12'h008;
    localparam logic [11:0] ADDR_DROP_WAIT = 12'h00C;
    localparam logic [11:0] ADDR_LINK_DELAY = 12'h010;
    localparam logic [11:0] ADDR_LOOP = 12'h014;
    localparam logic [11:0] ADDR_GAIN0 = 12'h020;
    localparam logic [11:0] ADDR_STATE = 12'h100;
    localparam logic [11:0] ADDR_OUT_FRAMES = 12'h108;
    localparam logic [11:0] ADDR_RESYNCS = 12'h10C;
    localparam logic [11:0] ADDR_STREAM = 12'h200;

    // Configuration of the workload run
    localparam int CONFIG_COUNT = 9;
    localparam logic [11:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{ADDR_OUT_DELAY, ADDR_LINK_DELAY, ADDR_DROP_WAIT,
        ADDR_LOOP, ADDR_GAIN0, ADDR_GAIN0 + 12'h4, ADDR_GAIN0 + 12'h8, ADDR_GAIN0 + 12'hC, ADDR_CTRL};
    localparam logic [31:0] CONFIG_VALUE [CONFIG_COUNT] = '{32'd1000, 32'd160, 32'd48, 32'h32, 32'h4000, 32'h3000,
        32'hE000, 32'h1800, 32'h0F};

    // Ports
    logic        clk_core = 1'b0;
    logic        hclk = 1'b0;
    logic        time_ref = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        hresetn = 1'b1;
    logic [31:0] node_data [4];
    logic        node_valid [4];
    logic        node_sof [4];
    logic        up_ready = 1'b1;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = 32'd0;
    wire  [31:0] up_data;
    wire         up_valid;
    wire         up_sof;
    wire         up_eof;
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
        .up_ready      (up_ready),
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

    int trace;
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR at %.3f ns: %s", $realtime, message);
    endtask

    // Edge times
    // Edges sit at absolute times so that rounding never accumulates. The hclk period is not a simple
    // ratio of the core period, so its edges slide through the core cycle by 1.5304 ns an hclk cycle,
    // and a transfer 50 hclk cycles after another starts 0.075 ns earlier in the core cycle.
    function automatic real core_rise(longint index);
        return CLOCK_START + (real'(index) + 0.5) * CORE_PERIOD;
    endfunction

    function automatic real hclk_rise(longint index);
        return CLOCK_START + HCLK_OFFSET + real'(index) * HCLK_PERIOD;
    endfunction

    // Distance from an edge to the next rising edge of the other clock
    function automatic real core_after(real moment);
        real position;
        position = (moment - core_rise(0)) / CORE_PERIOD;
        return core_rise(longint'($floor(position)) + 1) - moment;
    endfunction

    function automatic real hclk_after(real moment);
        real position;
        position = (moment - hclk_rise(0)) / HCLK_PERIOD;
        return hclk_rise(longint'($floor(position)) + 1) - moment;
    endfunction

    initial begin
        longint index;
        index = 0;
        #(CLOCK_START);
        forever begin
            #(core_rise(index) - $realtime);
            clk_core = 1'b1;
            #(core_rise(index) + CORE_PERIOD / 2.0 - $realtime);
            clk_core = 1'b0;
            index++;
        end
    end

    initial begin
        longint index;
        index = 0;
        #(CLOCK_START);
        forever begin
            #(hclk_rise(index) - $realtime);
            hclk = 1'b1;
            #(hclk_rise(index) + HCLK_PERIOD / 2.0 - $realtime);
            hclk = 1'b0;
            index++;
        end
    end

    // Reference
    // Each time_ref edge is moved to the falling edge of clk_core in the core cycle of its nominal time,
    // half a period from the edges that sample it, so that its synchronizer takes it at the same edge in every
    // run. Its mean frequency stays 10.24 MHz.
    initial begin
        longint toggle;
        toggle = 1;
        forever begin
            real nominal;
            real placed;
            nominal = CLOCK_START + real'(toggle) * TIME_REF_PERIOD / 2.0;
            placed = core_rise(longint'($floor((nominal - core_rise(0)) / CORE_PERIOD))) + CORE_PERIOD / 2.0;
            if (placed > $realtime) #(placed - $realtime);
            time_ref = ~time_ref;
            toggle++;
        end
    end

    // Mean clock arrival at the port registers of each clock, read from +port_latency (NAME NS lines written
    // with the SDF: node0_valid for clk_core, ahb_hsel for hclk). The runs without delays use zero.
    real core_arrival = 0.0;
    real bus_arrival = 0.0;

    task automatic read_latencies();
        string name;
        string port;
        real latency;
        int file;
        int found = 0;
        if (!$value$plusargs("port_latency=%s", name)) return;
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("GLS rag_top FUNC FAIL: cannot read %s", name);
            $finish;
        end
        while ($fscanf(file, "%s %f\n", port, latency) == 2) begin
            if (port == "node0_valid") begin
                core_arrival = latency;
                found++;
            end else if (port == "ahb_hsel") begin
                bus_arrival = latency;
                found++;
            end
        end
        $fclose(file);
        if (found != 2) begin
            $display("GLS rag_top FUNC FAIL: no node0_valid and ahb_hsel latencies in %s", name);
            $finish;
        end
        $display("mean clock arrival at the port registers %.3f ns (clk_core), %.3f ns (hclk)", core_arrival, bus_arrival);
    endtask

    // Links of the generator's workload run
    logic [35:0] records [4][LINK_DEPTH];
    int pointer [4];
    longint first_word_cycle;

    initial begin
        for (int stream = 0; stream < 4; stream++) begin
            for (int i = 0; i < LINK_DEPTH; i++) records[stream][i] = {4'hF, 32'd0};
            $readmemh($sformatf("tests/cases/workload.link%0d.hex", stream), records[stream]);
            pointer[stream] = 0;
            node_data[stream] = 32'd0;
            node_valid[stream] = 1'b0;
            node_sof[stream] = 1'b0;
        end
        first_word_cycle = -1;
        for (int stream = 0; stream < 4; stream++) begin
            for (int i = 1; i < LINK_DEPTH && records[stream][i][35:32] != 4'hF; i++) begin
                if (records[stream][i][35:32] == LINK_SOF) begin
                    if (records[stream][i - 1][35:32] == LINK_WAIT
                        && (first_word_cycle < 0 || longint'(records[stream][i - 1][31:0]) < first_word_cycle)) begin
                        first_word_cycle = longint'(records[stream][i - 1][31:0]);
                    end
                    break;
                end
            end
        end
        if (first_word_cycle < 0) begin
            $display("GLS rag_top FUNC FAIL: no link frame in tests/cases/workload.link*.hex");
            $finish;
        end
    end

    task automatic link_step(int stream, longint now);
        logic [35:0] record;
        record = records[stream][pointer[stream]];
        while (record[35:32] == LINK_WAIT && now >= longint'(record[31:0])) begin
            pointer[stream]++;
            record = records[stream][pointer[stream]];
        end
        if (record[35:32] == LINK_WORD || record[35:32] == LINK_SOF) begin
            node_data[stream] = record[31:0];
            node_valid[stream] = 1'b1;
            node_sof[stream] = record[33];
            pointer[stream]++;
        end else begin
            node_data[stream] = 32'd0;
            node_valid[stream] = 1'b0;
            node_sof[stream] = 1'b0;
            if (record[35:32] == LINK_IDLE) pointer[stream]++;
        end
    endtask

    // Core side
    // Inputs change INPUT_NS after the mean clock arrival and outputs are taken CORE_OUTPUT_NS after it,
    // inside the port budgets. Every cycle is written to the trace.
    longint cycle = 0;
    bit running = 1'b0;
    longint words = 0;
    longint frames = 0;
    logic [33:0] shown;
    bit stalled = 1'b0;

    task automatic core_inputs(longint now);
        for (int stream = 0; stream < 4; stream++) link_step(stream, now);
        up_ready = !(now >= READY_LOW_CYCLE && now < READY_LOW_CYCLE + READY_LOW_CYCLES);
    endtask

    task automatic core_outputs(longint now);
        $fdisplay(trace, "F %0d %b %b %b %h %b", now, up_valid, up_sof, up_eof, up_data, up_ready);
        if (up_valid !== 1'b1 && (up_sof !== 1'b0 || up_eof !== 1'b0)) begin
            fail($sformatf("cycle %0d: up_sof %b up_eof %b with up_valid %b", now, up_sof, up_eof, up_valid));
        end
        if (stalled && {up_valid, up_sof, up_eof, up_data} !== {1'b1, shown}) begin
            fail($sformatf("cycle %0d: word %h changed while up_ready was low", now, shown[31:0]));
        end
        stalled = up_valid === 1'b1 && up_ready === 1'b0;
        shown = {up_sof, up_eof, up_data};
        if (up_valid === 1'b1 && up_ready === 1'b1) begin
            words++;
            if (up_eof === 1'b1) frames++;
        end
    endtask

    always @(posedge clk_core) begin
        automatic longint now = cycle;
        cycle++;
        if (running) begin
            fork
                begin
                    #(core_arrival + INPUT_NS);
                    core_inputs(now);
                end
                begin
                    #(core_arrival + CORE_OUTPUT_NS);
                    core_outputs(now);
                end
            join_none
        end
    end

    // Register port
    // The master changes its inputs INPUT_NS after the mean hclk arrival and takes the outputs
    // BUS_OUTPUT_NS after it. Every transfer starts at a fixed hclk edge of its slot, so the bus keeps
    // the same schedule although a status read takes 5 to 8 cycles. The outputs are written every hclk
    // cycle, except in the ten cycles from the start of a status read, where the wait states may differ
    // from the reference and only the transfer's outcome is compared.
    longint hcycle = 0;
    bit bus_ready_seen = 1'b1;
    bit bus_error_seen = 1'b0;
    logic [31:0] bus_data_seen;
    bit bus_busy = 1'b0;
    longint window_end = -1;
    int transfers = 0;
    int status_reads = 0;
    int phase_hits [PHASE_BINS];

    task automatic at(real moment);
        if (moment > $realtime) #(moment - $realtime);
    endtask

    always @(posedge hclk) begin
        automatic longint now = hcycle;
        hcycle++;
        if (running) begin
            fork
                begin
                    #(bus_arrival + BUS_OUTPUT_NS);
                    bus_ready_seen = ahb_hreadyout;
                    bus_error_seen = ahb_hresp;
                    bus_data_seen = ahb_hrdata;
                    if (now > window_end) begin
                        $fdisplay(trace, "H %0d %b %b %h", now, ahb_hreadyout, ahb_hresp, ahb_hrdata);
                    end
                    if (!bus_busy && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                        fail($sformatf("hclk cycle %0d: hreadyout %b hresp %b with no transfer", now, ahb_hreadyout, ahb_hresp));
                    end
                end
            join_none
        end
    end

    // Last hclk edge at or before a moment. Event times are rounded to 1 ps, so an event at an edge may
    // fall a fraction of a picosecond before the edge's exact time.
    function automatic longint hclk_edge_before(real moment);
        return longint'($floor((moment + 0.01 - hclk_rise(0)) / HCLK_PERIOD));
    endfunction

    // Edges at which the configuration request toggles, seen at the flop's output
`ifdef GLS_RTL
    wire config_request = dut.u_cdc.config_request;
`else
    wire config_request = dut.\u_cdc.config_request ;
`endif
    longint request_edge = -1;

    always @(config_request) if (running) request_edge = hclk_edge_before($realtime);

    // One transfer starting at hclk edge start
    task automatic transfer(input longint start, input bit write, input logic [11:0] address,
                            input logic [31:0] value, input bit status, output logic [31:0] read_data);
        int waits = 0;
        real request_phase;
        bit error;
        at(hclk_rise(start) + bus_arrival + INPUT_NS);
        if (status) begin
            window_end = start + STATUS_WINDOW - 1;
            request_phase = CORE_PERIOD - core_after(hclk_rise(start + 1));
            phase_hits[int'($floor(request_phase / CORE_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
            status_reads++;
        end
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        at(hclk_rise(start + 1) + bus_arrival + INPUT_NS);
        bus_busy = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'd0;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write ? value : 32'd0;
        at(hclk_rise(start + 1) + bus_arrival + BUS_OUTPUT_NS + 0.1);
        while (bus_ready_seen !== 1'b1 && waits < STATUS_WINDOW) begin
            waits++;
            at(hclk_rise(start + 1 + waits) + bus_arrival + BUS_OUTPUT_NS + 0.1);
        end
        error = bus_error_seen;
        read_data = bus_data_seen;
        bus_busy = 1'b0;
        ahb_hwdata = 32'd0;
        transfers++;
        $fdisplay(trace, "R %0d %0d %s %03h %b %h", transfers, start, write ? "W" : "R", address, error,
                  write ? 32'd0 : read_data);
        if (status) begin
            $fdisplay(trace, "Q %0d %03h %0d", transfers, address, waits);
            if (waits < 5 || waits > 8) fail($sformatf("status read of %03h took %0d wait states", address, waits));
        end else if (waits != (write ? 1 : 0)) begin
            fail($sformatf("%s of %03h took %0d wait states", write ? "write" : "read", address, waits));
        end
        if (error !== 1'b0) fail($sformatf("transfer to %03h ended with response %b", address, error));
    endtask

    longint slot;

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        transfer(slot, 1'b1, address, value, 1'b0, unused);
        slot += WRITE_SLOT;
    endtask

    task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        transfer(slot, 1'b0, address, 32'd0, 1'b0, value);
        slot += READ_SLOT;
        if (value !== expected) fail($sformatf("read of %03h gave %h, expected %h", address, value, expected));
    endtask

    task automatic read_status(input logic [11:0] address, input int length, output logic [31:0] value);
        transfer(slot, 1'b0, address, 32'd0, 1'b1, value);
        slot += length;
    endtask

    // Resets
    // Each reset rises midway between two edges of its own clock, at a time chosen so that the other
    // domain's reset view is released 3.5 to 5.5 ns before its next clock edge, away from both edges.
    // That keeps the recovery checks of every stage after the first one meaningful.
    task automatic apply_resets();
        longint register_edge = 8;
        longint core_edge = 14;
        while (core_after(hclk_rise(register_edge)) < 3.5 || core_after(hclk_rise(register_edge)) > 5.5) register_edge++;
        while (core_rise(core_edge) < hclk_rise(register_edge) + 20.0
               || hclk_after(core_rise(core_edge)) < 3.5 || hclk_after(core_rise(core_edge)) > 5.5) core_edge++;
        #0.1;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                #(hclk_rise(register_edge) - 1.5 * HCLK_PERIOD - $realtime);
                hresetn = 1'b1;
            end
            begin
                #(core_rise(core_edge) - 1.5 * CORE_PERIOD - $realtime);
                rst_core_n = 1'b1;
            end
        join
        $display("hresetn rises %.3f ns, the register port leaves reset at %.3f ns with the next clk_core edge %.3f ns later",
                 hclk_rise(register_edge) - 1.5 * HCLK_PERIOD, hclk_rise(register_edge), core_after(hclk_rise(register_edge)));
        $display("rst_core_n rises %.3f ns, the core leaves reset at %.3f ns with the next hclk edge %.3f ns later",
                 core_rise(core_edge) - 1.5 * CORE_PERIOD, core_rise(core_edge), hclk_after(core_rise(core_edge)));
    endtask

    // Run
    initial begin
        string trace_name;
        logic [31:0] value;
        logic [31:0] resyncs;
        longint polls;
        longint configured_cycle;
        longint disable_start;
        int phases_hit;
        real config_done;

        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("GLS rag_top FUNC FAIL: no +trace file given");
            $finish;
        end
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            $display("GLS rag_top FUNC FAIL: cannot write %s", trace_name);
            $finish;
        end
        read_latencies();
        foreach (phase_hits[bin]) phase_hits[bin] = 0;

        apply_resets();
        running = 1'b1;

        // Configuration, complete before the first link word
        slot = hclk_edge_before($realtime) + 6;
        for (int i = 0; i < CONFIG_COUNT; i++) write_register(CONFIG_ADDRESS[i], CONFIG_VALUE[i]);
        config_done = $realtime + 12.0 * CORE_PERIOD + 6.0 * HCLK_PERIOD;
        configured_cycle = longint'($ceil((config_done - core_rise(0)) / CORE_PERIOD));
        $display("configuration reaches the core by cycle %0d, first link word at cycle %0d",
                 configured_cycle, first_word_cycle);
        if (configured_cycle >= first_word_cycle) fail("the configuration may reach the core after the first link word");
        read_register(ADDR_ID, 32'h5241_4701);
        for (int i = 0; i < CONFIG_COUNT; i++) read_register(CONFIG_ADDRESS[i], CONFIG_VALUE[i]);

        // Polls of RESYNCS, which holds still outside the output stall and the resynchronization after it
        polls = 0;
        while (hclk_rise(slot + POLL_SLOT) < core_rise(DISABLE_CYCLE)) begin
            if (hclk_rise(slot) < core_rise(READY_LOW_CYCLE - 60)
                || hclk_rise(slot) > core_rise(READY_LOW_CYCLE + READY_LOW_CYCLES + 300)) begin
                read_status(ADDR_RESYNCS, POLL_SLOT, value);
                polls++;
            end else begin
                slot += POLL_SLOT;
            end
        end

        // Disable every stream. The write starts where its request toggles 4 to 6 ns before a clk_core
        // edge at the pins, so that the core takes it at the same edge with and without delays and the
        // outputs stay comparable by cycle.
        while (core_after(hclk_rise(slot + DISABLE_TOGGLE)) < 4.0 || core_after(hclk_rise(slot + DISABLE_TOGGLE)) > 6.0) slot++;
        disable_start = slot;
        write_register(ADDR_CTRL, 32'h0);
        at(hclk_rise(disable_start + DISABLE_TOGGLE + 2));
        if (request_edge != disable_start + DISABLE_TOGGLE) begin
            fail($sformatf("the disable request left at hclk edge %0d, expected %0d", request_edge,
                           disable_start + DISABLE_TOGGLE));
        end
        $display("disable written at hclk edge %0d, request %.3f ns before a clk_core edge", disable_start,
                 core_after(hclk_rise(disable_start + DISABLE_TOGGLE)));

        // Final status, with the output stopped and every counter still
        at(core_rise(FINAL_READ_CYCLE));
        slot = hclk_edge_before($realtime) + 1;
        read_status(ADDR_STATE, STATUS_SLOT, value);
        read_status(ADDR_RESYNCS, STATUS_SLOT, resyncs);
        read_status(ADDR_OUT_FRAMES, STATUS_SLOT, value);
        if (value[15:0] !== 16'(frames)) fail($sformatf("OUT_FRAMES reads %0d, %0d frames transferred", value[15:0], frames));
        for (int stream = 0; stream < 4; stream++) begin
            for (int counter = 0; counter < 4; counter++) begin
                read_status(ADDR_STREAM + 12'(16 * stream + 4 * counter), STATUS_SLOT, value);
            end
        end
        read_register(ADDR_ID, 32'h5241_4701);
        read_register(ADDR_CTRL, 32'h0);
        if (resyncs !== 32'd1) fail($sformatf("RESYNCS reads %0d after the stall, expected 1", resyncs));
        at(hclk_rise(slot));
        running = 1'b0;
        #(2.0 * CORE_PERIOD);

        phases_hit = 0;
        foreach (phase_hits[bin]) if (phase_hits[bin] > 0) phases_hit++;
        $fclose(trace);
        $display("functional run: %0d core cycles, %0d words and %0d frames transferred, %0d transfers, %0d status reads",
                 cycle, words, frames, transfers, status_reads);
        $display("status reads started at %0d of %0d positions of %.3f ns in the clk_core period, %0d polls",
                 phases_hit, PHASE_BINS, CORE_PERIOD / PHASE_BINS, polls);
        if (errors == 0) begin
            $display("GLS rag_top FUNC CHECKS PASS");
        end else begin
            $display("GLS rag_top FUNC CHECKS FAIL: %0d errors", errors);
        end
        $display("GLS rag_top DONE");
        $finish;
    end

endmodule
