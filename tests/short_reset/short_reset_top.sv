// Register port resets of a given length with a configuration write and a status read crossing
`timescale 1ns/1ps

module short_reset_top;

    localparam real CORE_PERIOD = 8.5106;
    localparam real HCLK_PERIOD = 10.0;
    localparam real TIME_REF_PERIOD = 97.65625;
    localparam real SAMPLE_BEFORE = 0.3;
    localparam real DRIVE_AFTER = 3.0;

    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_LINK_DELAY = 12'h010;
    localparam logic [11:0] ADDRESS_GAIN3 = 12'h02C;
    localparam logic [11:0] ADDRESS_STATE = 12'h100;
    localparam logic [11:0] ADDRESS_HUB_TIME = 12'h104;
    localparam logic [11:0] ADDRESS_FRAMES_OK0 = 12'h200;
    localparam int STATE_ACTIVE = 17;

    // Clocks
    // They start once both resets have acted, so that no flop of the netlist
    // sees an edge with an unknown input.
    localparam real CORE_START = 41.7;
    localparam real HCLK_START = 43.3;
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic time_ref = 1'b0;

    function automatic real hclk_edge(int index);
        return HCLK_START + index * HCLK_PERIOD;
    endfunction

    // Phase of an hclk edge after the last clk_core rising edge
    function automatic real core_phase(real at);
        real since = at - CORE_START;
        return since - $floor(since / CORE_PERIOD) * CORE_PERIOD;
    endfunction

    // First hclk edge after a time
    function automatic int edge_after(real at);
        return int'($floor((at - HCLK_START) / HCLK_PERIOD)) + 1;
    endfunction

    initial begin
        static real edge_time = CORE_START;
        forever begin
            #(edge_time - $realtime);
            clk_core = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk_core = 1'b0;
            edge_time += CORE_PERIOD;
        end
    end

    initial begin
        static int index = 0;
        forever begin
            #(hclk_edge(index) - $realtime);
            hclk = 1'b1;
            #(HCLK_PERIOD / 2.0);
            hclk = 1'b0;
            index++;
        end
    end

    initial begin
        #61.7;
        forever begin
            time_ref = ~time_ref;
            #(TIME_REF_PERIOD / 2.0);
        end
    end

    // DUT
    logic        rst_core_n = 1'b0;
    logic        hresetn = 1'b0;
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

    // Crossing state
    // The netlist keeps the flops under their RTL names with a cell suffix.
`ifdef NETLIST
    wire registers_alive = dut.\u_hreset_view.stage2$_DFF_P_ .Q;
    wire config_request = dut.\u_cdc.config_request$_DFFE_PN0P_ .Q;
    wire config_ack = dut.\u_cdc.config_ack$_DFF_PN0_ .Q;
    wire config_ack_seen = dut.\u_cdc.u_config_ack_sync.stage2$_DFF_PN0_ .Q;
    wire status_request = dut.\u_cdc.status_request$_DFFE_PN0P_ .Q;
    wire status_ack = dut.\u_cdc.status_ack$_DFF_PN0_ .Q;
    wire status_ack_seen = dut.\u_cdc.u_status_ack_sync.stage2$_DFF_PN0_ .Q;
    wire config_request_seen = dut.\u_cdc.u_config_request_sync.stage2$_DFF_PN0_ .Q;
`else
    wire registers_alive = dut.registers_alive;
    wire config_request = dut.u_cdc.config_request;
    wire config_ack = dut.u_cdc.config_ack;
    wire config_ack_seen = dut.u_cdc.config_ack_seen;
    wire status_request = dut.u_cdc.status_request;
    wire status_ack = dut.u_cdc.status_ack;
    wire status_ack_seen = dut.u_cdc.status_ack_seen;
    wire config_request_seen = dut.u_cdc.config_request_seen;
`endif

    // A set that reaches the core while registers_alive is low is replaced
    // by the default set. The first set that the port sends after a reset
    // turns the request to 1, and it must not arrive so. After a short pulse
    // the request's return to 0 from before the pulse may still arrive after
    // the port's first transfer, which is harmless.
    bit watch_arrivals = 1'b0;
    int arrivals_in_reset = 0;

    always @(posedge clk_core) begin
        if (watch_arrivals && config_request_seen === 1'b1 && config_ack === 1'b0 && registers_alive !== 1'b1) begin
            arrivals_in_reset++;
        end
    end

    // Bus master
    // Transfers are pipelined as in AHB-Lite. A transfer with a given edge
    // has its address phase driven in the cycle before that edge, and the
    // run stops if the bus is not free for it then. Fillers write GAIN3 in
    // every free cycle while fill_from <= edge <= fill_until.
    class Transfer;
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        int          at_edge;
        bit          filler;
        bit          done;
        bit          error;
        int          waits;
        int          address_edge;
        int          end_edge;

        function new(bit write, logic [11:0] address, logic [31:0] data, int at_edge);
            this.write = write;
            this.address = address;
            this.data = data;
            this.at_edge = at_edge;
        endfunction
    endclass

    Transfer pending [$];
    Transfer fillers [$];
    Transfer address_phase;
    Transfer data_phase;
    int      edge_count = 0;
    int      fill_from = 0;
    int      fill_until = -1;
    string   harness_error = "";

    initial begin
        logic        ready;
        logic        response;
        logic [31:0] read_data;
        Transfer     next;

        forever begin
            #(hclk_edge(edge_count + 1) - SAMPLE_BEFORE - $realtime);
            ready = ahb_hreadyout;
            response = ahb_hresp;
            read_data = ahb_hrdata;
            #(SAMPLE_BEFORE);
            edge_count++;

            // Phases ending at this edge
            if (data_phase != null) begin
                if (ready === 1'b1) begin
                    data_phase.done = 1'b1;
                    data_phase.end_edge = edge_count;
                    data_phase.error = response !== 1'b0;
                    if (!data_phase.write) begin
                        data_phase.data = read_data;
                    end
                    data_phase = null;
                end else begin
                    data_phase.waits++;
                end
            end
            if (ready === 1'b1 && address_phase != null) begin
                address_phase.address_edge = edge_count;
                data_phase = address_phase;
                address_phase = null;
            end

            // Next address phase, driven after the edge
            #(DRIVE_AFTER);
            if (address_phase == null) begin
                if (pending.size() > 0 && pending[0].at_edge != 0 && pending[0].at_edge < edge_count + 1) begin
                    harness_error = $sformatf("transfer for edge %0d not placed in time", pending[0].at_edge);
                end
                if (pending.size() > 0 && pending[0].at_edge <= edge_count + 1) begin
                    address_phase = pending.pop_front();
                end else if (edge_count + 1 >= fill_from && edge_count + 1 <= fill_until) begin
                    next = new(1'b1, ADDRESS_GAIN3, 32'h0000_1234, 0);
                    next.filler = 1'b1;
                    fillers.push_back(next);
                    address_phase = next;
                end
            end
            if (address_phase != null) begin
                ahb_hsel = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr = address_phase.address;
                ahb_hwrite = address_phase.write;
            end else begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                ahb_haddr = '0;
                ahb_hwrite = 1'b0;
            end
            ahb_hwdata = (data_phase != null && data_phase.write) ? data_phase.data : '0;
        end
    end

    function automatic Transfer issue(bit write, logic [11:0] address, logic [31:0] data, int at_edge = 0);
        Transfer transfer = new(write, address, data, at_edge);
        pending.push_back(transfer);
        return transfer;
    endfunction

    task automatic finish(Transfer transfer, int limit = 200);
        int start = edge_count;
        while (!transfer.done && edge_count < start + limit) begin
            @(posedge hclk);
        end
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    // Run settings
    real lengths [$];
    real phases [$];
    real core_phases [$];
    int  positions [$];
    real core_window = 1.5;
    real clean_from_ns = 26.0;

    function automatic void parse_reals(string text, ref real values [$]);
        string token = "";
        real   value;
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == ",") begin
                if (token.len() > 0 && $sscanf(token, "%f", value) == 1) begin
                    values.push_back(value);
                end
                token = "";
            end else begin
                token = {token, string'(text[i])};
            end
        end
    endfunction

    function automatic void parse_ints(string text, ref int values [$]);
        real found [$];
        parse_reals(text, found);
        foreach (found[i]) begin
            values.push_back(int'(found[i]));
        end
    endfunction

    // Results
    typedef enum {CLEAN, STALE_READ, LATE_WRITE, NO_RECOVERY, TAKEN_IN_RESET, HANG} outcome_t;
    localparam int OUTCOMES = 6;
    string outcome_name [OUTCOMES] = '{"clean", "stale-read", "late-write", "no-recovery", "taken-in-reset", "hang"};

    int    length_cases [$];
    int    length_outcomes [$][OUTCOMES];
    int    failures = 0;
    int    cases = 0;
    int    behind_in_reset = 0;
    string first_failures [$];

    // One case
    // With raise set, the write and the read in flight turn their requests
    // to 1, so that the pulse takes them back to 0 and the core side has to
    // follow both edges. Otherwise they turn them to 0, as the reset does.
    task automatic run_case(int length_index, real length, real phase, int position, bit raise, bit read_first, real core_at);
        Transfer  transfer;
        Transfer  write_in_flight;
        Transfer  read_in_flight;
        Transfer  first_read;
        Transfer  first_write;
        Transfer  check;
        int       start;
        int       write_edge;
        real      offset;
        real      pulse_start;
        real      pulse_end;
        int       release_first;
        int       arrival_edge;
        bit       alive_at_first;
        bit       status_at_rest;
        outcome_t outcome;
        string    notes = "";
        bit       recovered = 1'b1;

        // Setup, both crossings at rest
        transfer = issue(1'b0, ADDRESS_HUB_TIME, '0);
        finish(transfer);
        if (status_request !== !raise) begin
            transfer = issue(1'b0, ADDRESS_HUB_TIME, '0);
            finish(transfer);
        end
        if (config_request !== !raise) begin
            transfer = issue(1'b1, ADDRESS_LINK_DELAY, 32'd300);
            finish(transfer);
        end
        idle(12);

        // Pulse, ending at the given phase after an hclk edge and starting in
        // the given window after a clk_core edge
        offset = phase - length;
        offset -= $floor(offset / HCLK_PERIOD) * HCLK_PERIOD;
        write_edge = edge_count + 2;
        while (!(core_phase(hclk_edge(write_edge + 2 + position) + offset) >= core_at
                 && core_phase(hclk_edge(write_edge + 2 + position) + offset) < core_at + core_window)) begin
            write_edge++;
            if (write_edge > edge_count + 1000) begin
                harness_error = $sformatf("no pulse start %0.2f ns after a clk_core edge", core_at);
                return;
            end
        end
        pulse_start = hclk_edge(write_edge + 2 + position) + offset;
        pulse_end = pulse_start + length;
        write_in_flight = issue(1'b1, ADDRESS_LINK_DELAY, 32'd500, write_edge);
        read_in_flight = issue(1'b0, ADDRESS_HUB_TIME, '0, write_edge + 2);
        release_first = edge_after(pulse_end);
        fork
            begin
                #(pulse_start - $realtime);
                hresetn = 1'b0;
                #(length);
                hresetn = 1'b1;
            end
        join_none
        fill_from = edge_after(pulse_start);
        fill_until = release_first + 1;

        // First read and write in the first cycle after the reset ends (R3)
        if (read_first) begin
            first_read = issue(1'b0, ADDRESS_HUB_TIME, '0, release_first + 2);
            first_write = issue(1'b1, ADDRESS_CTRL, 32'd1, 0);
        end else begin
            first_write = issue(1'b1, ADDRESS_CTRL, 32'd1, release_first + 2);
            first_read = issue(1'b0, ADDRESS_HUB_TIME, '0, 0);
        end
        #(hclk_edge(release_first + 2) - SAMPLE_BEFORE - $realtime);
        arrivals_in_reset = 0;
        watch_arrivals = 1'b1;
        alive_at_first = registers_alive === 1'b1;
        status_at_rest = status_ack === 1'b0 && status_ack_seen === 1'b0;
        finish(first_read);
        finish(first_write);
        fill_until = -1;

        // The write reaches the core, seen as ACTIVE in STATE
        arrival_edge = -1;
        start = edge_count;
        while (arrival_edge < 0 && edge_count < start + 300) begin
            check = issue(1'b0, ADDRESS_STATE, '0);
            finish(check);
            if (!check.done) break;
            if (check.data[STATE_ACTIVE] === 1'b1) begin
                arrival_edge = check.end_edge;
            end
        end

        // Later transfers
        check = issue(1'b0, ADDRESS_FRAMES_OK0, '0);
        finish(check);
        if (!(check.done && !check.error && check.data === 32'd0 && check.waits >= 5 && check.waits <= 8)) begin
            recovered = 1'b0;
            notes = {notes, $sformatf(" second read %s %0d waits 0x%08h", check.error ? "ERROR" : "OKAY", check.waits, check.data)};
        end
        check = issue(1'b0, ADDRESS_CTRL, '0);
        finish(check);
        if (!(check.done && !check.error && check.data === 32'd1 && check.waits == 0)) begin
            recovered = 1'b0;
            notes = {notes, $sformatf(" CTRL 0x%08h", check.data)};
        end
        check = issue(1'b0, ADDRESS_LINK_DELAY, '0);
        finish(check);
        if (!(check.done && !check.error && check.data === 32'd200)) begin
            recovered = 1'b0;
            notes = {notes, $sformatf(" LINK_DELAY 0x%08h", check.data)};
        end
        check = issue(1'b0, ADDRESS_GAIN3, '0);
        finish(check);
        if (!(check.done && check.data === 32'h4000)) begin
            notes = {notes, $sformatf(" GAIN3 0x%08h", check.data)};
        end
        transfer = issue(1'b1, ADDRESS_CTRL, 32'd0);
        finish(transfer);
        idle(40);
        check = issue(1'b0, ADDRESS_STATE, '0);
        finish(check);
        if (!(check.done && !check.error && check.data[STATE_ACTIVE] === 1'b0 && check.waits >= 5 && check.waits <= 8)) begin
            recovered = 1'b0;
            notes = {notes, $sformatf(" STATE after CTRL 0: %s %0d waits 0x%08h", check.error ? "ERROR" : "OKAY", check.waits, check.data)};
        end
        check = issue(1'b0, ADDRESS_HUB_TIME, '0);
        finish(check);
        if (!(check.done && !check.error && !$isunknown(check.data) && check.data !== 32'd0
              && check.waits >= 5 && check.waits <= 8)) begin
            recovered = 1'b0;
            notes = {notes, $sformatf(" HUB_TIME %s %0d waits 0x%08h", check.error ? "ERROR" : "OKAY", check.waits, check.data)};
        end
        idle(20);
        watch_arrivals = 1'b0;
        if (arrivals_in_reset != 0) begin
            recovered = 1'b0;
            notes = {notes, $sformatf(" %0d sets reached the core side in reset", arrivals_in_reset)};
        end
        if (!(config_ack_seen === config_request && config_ack === config_request
              && status_ack_seen === status_request && status_ack === status_request)) begin
            recovered = 1'b0;
            notes = {notes, $sformatf(" crossings config %b%b%b status %b%b%b", config_request, config_ack, config_ack_seen,
                                      status_request, status_ack, status_ack_seen)};
        end
`ifndef NETLIST
        if (dut.u_cdc.core_config !== dut.u_ahb.config_word) begin
            recovered = 1'b0;
            notes = {notes, " core configuration differs"};
        end
`endif

        // Outcome
        outcome = CLEAN;
        foreach (fillers[i]) begin
            if (!fillers[i].done || fillers[i].error || fillers[i].waits != 0) begin
                outcome = TAKEN_IN_RESET;
            end
        end
        if (!(write_in_flight.done && read_in_flight.done && first_read.done && first_write.done)) begin
            outcome = HANG;
        end else if (outcome == CLEAN) begin
            if (!recovered) begin
                outcome = NO_RECOVERY;
            end else if (first_read.error || $isunknown(first_read.data) || first_read.data === 32'd0
                         || first_read.waits < 5 || first_read.waits > 8) begin
                outcome = STALE_READ;
            end else if (first_write.error || first_write.waits != 1 || arrival_edge < 0
                         || arrival_edge > first_write.end_edge + 40) begin
                outcome = LATE_WRITE;
            end
        end

        cases++;
        length_cases[length_index]++;
        length_outcomes[length_index][outcome]++;
        if (!alive_at_first) begin
            behind_in_reset++;
        end
        $display("CASE length %5.2f phase %3.1f position %0d raise %0d %s start %4.2f after clk_core at %0.3f ns: in flight write %s read %s 0x%08h;%0d fillers; first read %s %0d waits 0x%08h; first write %s %0d waits, STATE active %0d edges after; core side %s, status %s;%s %s",
                 length, phase, position, raise, read_first ? "read-first " : "write-first",
                 core_phase(pulse_start), pulse_start,
                 write_in_flight.error ? "ERROR" : "OKAY", read_in_flight.error ? "ERROR" : "OKAY", read_in_flight.data,
                 fillers.size(), first_read.error ? "ERROR" : "OKAY", first_read.waits, first_read.data,
                 first_write.error ? "ERROR" : "OKAY", first_write.waits,
                 arrival_edge < 0 ? -1 : arrival_edge - first_write.end_edge,
                 alive_at_first ? "out of reset" : "in reset", status_at_rest ? "at rest" : "not at rest",
                 notes, outcome_name[outcome]);
        if ((length >= clean_from_ns && outcome != CLEAN)
            || !(outcome inside {CLEAN, STALE_READ})) begin
            failures++;
            if (first_failures.size() < 5) begin
                first_failures.push_back($sformatf("length %0.1f phase %0.1f position %0d raise %0d: %s",
                                                   length, phase, position, raise, outcome_name[outcome]));
            end
        end
        fillers.delete();

        idle(10);
    endtask

    // Sequence
    initial begin
        string text;

        if (!$value$plusargs("lengths=%s", text)) text = "4,4.5,5,5.5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,30,40";
        parse_reals(text, lengths);
        $display("lengths (ns) %s", text);
        if (!$value$plusargs("phases=%s", text)) text = "1,3,5,7,9";
        parse_reals(text, phases);
        $display("hresetn rise after an hclk edge (ns) %s", text);
        if (!$value$plusargs("positions=%s", text)) text = "1,2,3,4";
        parse_ints(text, positions);
        $display("pulse start in hclk cycles after the status read's address phase %s", text);
        if (!$value$plusargs("core_phases=%s", text)) text = "0,1.5,3,4.5,6,7.5";
        parse_reals(text, core_phases);
        void'($value$plusargs("core_window=%f", core_window));
        $display("hresetn fall after a clk_core edge (ns, window of %0.2f) %s", core_window, text);
        void'($value$plusargs("clean_from_ns=%f", clean_from_ns));
        $display("every case from %0.1f ns must be clean", clean_from_ns);
        foreach (lengths[l]) begin
            length_cases.push_back(0);
            length_outcomes.push_back('{default: 0});
        end

        // Both resets, then hub time running
        #100;
        rst_core_n = 1'b1;
        #37;
        hresetn = 1'b1;
        idle(60);

        foreach (lengths[l]) begin
            foreach (phases[p]) begin
                foreach (positions[k]) begin
                    foreach (core_phases[c]) begin
                        for (int raise = 0; raise < 2; raise++) begin
                            for (int order = 0; order < 2; order++) begin
                                run_case(l, lengths[l], phases[p], positions[k], raise[0], order[0], core_phases[c]);
                                if (harness_error != "") begin
                                    $display("SHORT RESET FAIL: harness: %s", harness_error);
                                    $finish;
                                end
                            end
                        end
                    end
                end
            end
        end

        // Summary by length
        $display("SUMMARY length cases clean stale-read late-write no-recovery taken-in-reset hang");
        foreach (lengths[l]) begin
            $display("SUMMARY %5.2f %4d %4d %4d %4d %4d %4d %4d", lengths[l], length_cases[l],
                     length_outcomes[l][CLEAN], length_outcomes[l][STALE_READ],
                     length_outcomes[l][LATE_WRITE], length_outcomes[l][NO_RECOVERY],
                     length_outcomes[l][TAKEN_IN_RESET], length_outcomes[l][HANG]);
        end
        $display("first transfer taken with the core side still holding the default set: %0d of %0d cases",
                 behind_in_reset, cases);
        if (failures == 0) begin
            $display("SHORT RESET PASS: %0d cases", cases);
        end else begin
            foreach (first_failures[i]) begin
                $display("  %s", first_failures[i]);
            end
            $display("SHORT RESET FAIL: %0d of %0d cases", failures, cases);
        end
        $display("SHORT RESET DONE");
        $finish;
    end

endmodule
