// Core reset reaching the register port at the end of a status read
`timescale 1ns/1ps

module core_reset_read_top;

    // Forty hclk periods are exactly 47 clk_core periods, so status reads
    // whose address phases end 40 hclk edges apart cross with the same timing.
    localparam real HCLK_PERIOD = 10.0;
    localparam real CORE_PERIOD = 400.0 / 47.0;
    localparam int  REPEAT_EDGES = 40;
    localparam real TIME_REF_PERIOD = 97.65625;
    localparam real CORE_START = 41.7;
    localparam real HCLK_START = 43.3;
    localparam real SAMPLE_BEFORE = 0.3;
    localparam real DRIVE_AFTER = 3.0;
    localparam real RESET_LENGTH = 60.0;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_TIME_CMD = 12'h018;
    localparam logic [11:0] ADDRESS_MBIST_CTRL = 12'h01C;
    localparam logic [11:0] ADDRESS_GAIN1 = 12'h024;
    localparam logic [11:0] ADDRESS_STATE = 12'h100;
    localparam logic [11:0] ADDRESS_HUB_TIME = 12'h104;

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_STATUS_WAIT = 3'd2;
    localparam logic [2:0] STATE_ERROR_FIRST = 3'd3;

    // Clocks
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic time_ref = 1'b0;

    function automatic real hclk_edge(int index);
        return HCLK_START + index * HCLK_PERIOD;
    endfunction

    // First hclk edge after a time
    function automatic int edge_after(real at);
        return int'($floor((at - HCLK_START) / HCLK_PERIOD)) + 1;
    endfunction

    initial begin
        static int index = 0;
        forever begin
            #(CORE_START + index * CORE_PERIOD - $realtime);
            clk_core = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk_core = 1'b0;
            index++;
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

    // Setup hazard on the core reset view
    // The ports cannot show this, so the harness probes core_alive, the
    // transfer state of u_ahb and the request toggles of u_cdc. When
    // core_alive changes less than setup_window before an hclk edge, the
    // flops that take it may each resolve either way, which a simulation
    // without delays never shows. The harness then forces one split outcome
    // just after that edge: state bit 0 and the rest of u_cdc follow the
    // branch of core_alive low, state bits 2:1 and the two request toggles
    // the branch of core_alive high. A change at the edge's own time step is
    // clock-to-output of a flop of that edge and is not in the window.
    real        setup_window = 0.5;
    string      harness_error = "";
    real        alive_changed_at = -1.0e9;
    real        alive_fell_at = -1.0e9;
    int         split_edges = 0;
    int         split_state_edges = 0;
    logic [2:0] forced_state;
    logic       forced_config_request;
    logic       forced_status_request;

    always @(dut.core_alive) begin
        alive_changed_at = $realtime;
        if (dut.core_alive === 1'b0) begin
            alive_fell_at = $realtime;
        end
    end

    always @(posedge hclk) begin
        real        since;
        logic [2:0] state_now;
        logic [2:0] state_if_low;
        logic [2:0] state_if_high;
        logic       config_request_if_high;
        logic       status_request_if_high;
        bit         force_state;
        bit         force_requests;

        since = $realtime - alive_changed_at;
        if (since > 0.0005 && since < setup_window) begin
            split_edges++;

            // Transfer state
            state_now = dut.u_ahb.state;
            state_if_low = state_now;
            state_if_high = state_now;
            if (state_now == STATE_STATUS_WAIT) begin
                state_if_low = STATE_ERROR_FIRST;
                state_if_high = dut.status_done === 1'b1 ? STATE_IDLE : STATE_STATUS_WAIT;
            end
            forced_state = {state_if_high[2:1], state_if_low[0]};
            force_state = forced_state != (dut.core_alive === 1'b1 ? state_if_high : state_if_low);
            if (force_state) begin
                split_state_edges++;
            end

            // Request toggles, modelled for a fall
            config_request_if_high = dut.u_cdc.config_request;
            if (dut.u_cdc.send_pending === 1'b1 && dut.u_cdc.config_busy === 1'b0) begin
                config_request_if_high = ~dut.u_cdc.config_request;
            end
            status_request_if_high = dut.u_cdc.status_request ^ (dut.status_start === 1'b1);
            forced_config_request = config_request_if_high;
            forced_status_request = status_request_if_high;
            force_requests = dut.core_alive === 1'b0;

            $display("split at %0.3f ns, core_alive %b changed %0.3f ns before the edge: state %0d %s, requests %s",
                     $realtime, dut.core_alive, since, state_now,
                     force_state ? $sformatf("forced to %0d", forced_state) : "as simulated",
                     force_requests ? $sformatf("forced to config %b status %b", forced_config_request,
                                                forced_status_request)
                                    : "as simulated");
            fork
                begin
                    #0.001;
                    if (force_state) begin
                        case (forced_state)
                            3'd0: force dut.u_ahb.state = dut.u_ahb.IDLE;
                            3'd1: force dut.u_ahb.state = dut.u_ahb.WRITE_CHECK;
                            3'd2: force dut.u_ahb.state = dut.u_ahb.STATUS_WAIT;
                            3'd3: force dut.u_ahb.state = dut.u_ahb.ERROR_FIRST;
                            default: force dut.u_ahb.state = dut.u_ahb.ERROR_SECOND;
                        endcase
                    end
                    if (force_requests) begin
                        force dut.u_cdc.config_request = forced_config_request;
                        force dut.u_cdc.status_request = forced_status_request;
                    end
                    #0.001;
                    if ((force_state && dut.u_ahb.state !== forced_state)
                        || (force_requests && dut.u_cdc.config_request !== forced_config_request)
                        || (force_requests && dut.u_cdc.status_request !== forced_status_request)) begin
                        harness_error = $sformatf("split at %0.3f ns not taken", $realtime);
                    end
                    #(HCLK_PERIOD / 2.0);
                    if (force_state) begin
                        release dut.u_ahb.state;
                    end
                    if (force_requests) begin
                        release dut.u_cdc.config_request;
                        release dut.u_cdc.status_request;
                    end
                end
            join_none
        end
    end

    // Requests sent by the register port
    // A status read sends nothing, and the set that the port sends again
    // after a core reset does not pass through these pulses.
    bit    watch_requests = 1'b0;
    string requests_seen = "";

    always @(posedge hclk) begin
        if (watch_requests) begin
            if (dut.u_ahb.config_write !== 1'b0) requests_seen = {requests_seen, " config_write"};
            if (dut.u_ahb.time_command !== 1'b0) requests_seen = {requests_seen, " time_command"};
            if (dut.u_ahb.test_command !== 1'b0) requests_seen = {requests_seen, " test_command"};
        end
    end

    always @(posedge clk_core) begin
        if (watch_requests) begin
            if (dut.time_load === 1'b1) requests_seen = {requests_seen, " time_load"};
            if (dut.test_request === 1'b1) requests_seen = {requests_seen, " test_request"};
        end
    end

    // Bus master
    // One transfer at a time. Address phases are driven DRIVE_AFTER after an
    // edge and every cycle is sampled SAMPLE_BEFORE ahead of its ending edge.
    typedef struct {
        bit          done;
        bit          error;
        bit          error_first;
        int          waits;
        int          address_edge;
        logic [31:0] data;
    } result_t;

    logic [31:0] read_hwdata = 32'h0000_1234;

    task automatic sample_edge(output logic ready, output logic response, output logic [31:0] data);
        #(hclk_edge(edge_after($realtime)) - SAMPLE_BEFORE - $realtime);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        data = ahb_hrdata;
        #(SAMPLE_BEFORE);
    endtask

    task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output result_t result);
        logic        ready;
        logic        response;
        logic        last_response;
        logic [31:0] read_data;

        result = '{default: '0};
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        sample_edge(ready, response, read_data);
        result.address_edge = edge_after($realtime - 0.5 * HCLK_PERIOD);
        if (ready !== 1'b1 && harness_error == "") begin
            harness_error = $sformatf("bus not free at edge %0d", result.address_edge);
        end

        #(DRIVE_AFTER);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = '0;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write ? data : read_hwdata;
        last_response = 1'b0;
        for (int cycle = 0; cycle < 40; cycle++) begin
            sample_edge(ready, response, read_data);
            if (ready === 1'b1) begin
                result.done = 1'b1;
                result.error = response !== 1'b0;
                result.error_first = last_response === 1'b1;
                result.data = read_data;
                break;
            end
            result.waits++;
            last_response = response;
            #(DRIVE_AFTER);
        end
        #(DRIVE_AFTER);
    endtask

    task automatic idle_until(int index);
        if (hclk_edge(index) + DRIVE_AFTER < $realtime) begin
            if (harness_error == "") begin
                harness_error = $sformatf("edge %0d passed before its transfer", index);
            end
            return;
        end
        #(hclk_edge(index) + DRIVE_AFTER - $realtime);
    endtask

    // Configuration registers after a case
    localparam int REGISTERS = 11;
    localparam logic [11:0] register_address [REGISTERS] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                                             12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C};
    localparam string register_name [REGISTERS] = '{"CTRL", "OUT_DELAY", "DROP_WAIT", "LINK_DELAY", "LOOP", "TIME_CMD",
                                                    "MBIST_CTRL", "GAIN0", "GAIN1", "GAIN2", "GAIN3"};
    localparam logic [31:0] GAIN1_WRITTEN = 32'h0000_2345;
    localparam logic [31:0] register_expected [REGISTERS] = '{32'd0, 32'd400, 32'd48, 32'd200, 32'h32, 32'd0, 32'd0,
                                                              32'h4000, GAIN1_WRITTEN, 32'h4000, 32'h4000};

    // Last write before the read, and HWDATA during the read. Each HWDATA is
    // legal for its register, so a write made with it would be taken.
    localparam int VARIANTS = 3;
    localparam string variant_name [VARIANTS] = '{"GAIN1", "TIME_CMD", "MBIST_CTRL"};
    localparam logic [11:0] variant_address [VARIANTS] = '{ADDRESS_GAIN1, ADDRESS_TIME_CMD, ADDRESS_MBIST_CTRL};
    localparam logic [31:0] variant_written [VARIANTS] = '{GAIN1_WRITTEN, 32'd0, 32'd0};
    localparam logic [31:0] variant_hwdata [VARIANTS] = '{32'h0000_1234, 32'd1, 32'd1};

    // Calibration and results
    int          first_read_edge = -1;
    int          calibration_waits = -1;
    logic [31:0] calibration_data;
    int          phases = 0;
    int          split_phases = 0;
    int          split_state_phases = 0;
    int          error_phases = 0;
    int          failures = 0;
    int          variant_phases [VARIANTS];
    int          variant_splits [VARIANTS];
    int          variant_failures [VARIANTS];
    string       first_failures [$];

    // One case
    // Without a reset the case measures the read. With one, rst_core_n falls
    // lead ns before the edge at which the calibrated read leaves STATUS_WAIT,
    // the edge that ends the cycle in which status_done is high.
    task automatic run_case(int variant, bit with_reset, real lead);
        result_t read;
        result_t other;
        int      read_edge;
        int      decision_edge;
        real     fall_at;
        bit      error_expected;
        bit      failed = 1'b0;
        string   notes = "";
        int      waited;
        int      case_splits;
        int      case_state_splits;

        // Known register values
        // GAIN1 is written until the configuration request toggle rests at 1,
        // and a status read is added if needed so that the read under test
        // turns the status toggle to 1. A split that keeps a toggle then
        // differs from the cleared value.
        for (int tries = 0; tries < 3 && (tries == 0 || dut.u_cdc.config_request !== 1'b1); tries++) begin
            transfer(1'b1, ADDRESS_GAIN1, GAIN1_WRITTEN, other);
            waited = 0;
            while (dut.u_cdc.config_busy !== 1'b0 && waited < 40) begin
                @(posedge hclk);
                waited++;
            end
            idle_until(edge_after($realtime) + 1);
        end
        if (variant_address[variant] != ADDRESS_GAIN1) begin
            transfer(1'b1, variant_address[variant], variant_written[variant], other);
        end
        read_hwdata = variant_hwdata[variant];
        if (dut.u_cdc.status_request !== 1'b0) begin
            transfer(1'b0, ADDRESS_HUB_TIME, '0, other);
        end
        if (dut.u_cdc.config_request !== 1'b1 || dut.u_cdc.status_request !== 1'b0) begin
            harness_error = $sformatf("request toggles at %b and %b before the read", dut.u_cdc.config_request,
                                      dut.u_cdc.status_request);
        end

        // A configuration read leaves HRDATA different from any STATE value
        transfer(1'b0, ADDRESS_ID, '0, other);

        // Status read on the repeating phase
        read_edge = edge_after($realtime) + 25;
        if (first_read_edge < 0) begin
            first_read_edge = read_edge;
        end
        read_edge += (REPEAT_EDGES - (read_edge - first_read_edge) % REPEAT_EDGES) % REPEAT_EDGES;
        idle_until(read_edge - 1);

        split_edges = 0;
        split_state_edges = 0;
        alive_fell_at = -1.0e9;
        requests_seen = "";
        watch_requests = 1'b1;
        decision_edge = read_edge + calibration_waits;
        fall_at = hclk_edge(decision_edge) - lead;
        if (with_reset) begin
            fork
                begin
                    #(fall_at - $realtime);
                    rst_core_n = 1'b0;
                    #(RESET_LENGTH);
                    rst_core_n = 1'b1;
                end
            join_none
        end
        transfer(1'b0, ADDRESS_STATE, '0, read);
        if (read.address_edge != read_edge) begin
            harness_error = $sformatf("status read taken at edge %0d, not %0d", read.address_edge, read_edge);
        end

        if (!with_reset) begin
            watch_requests = 1'b0;
            if (!(read.done && !read.error && read.waits >= 5 && read.waits <= 8 && !$isunknown(read.data))) begin
                harness_error = $sformatf("calibration read %s after %0d waits, 0x%08h", read.error ? "ERROR" : "OKAY",
                                          read.waits, read.data);
            end else if (calibration_waits < 0) begin
                calibration_waits = read.waits;
                calibration_data = read.data;
            end else if (read.waits != calibration_waits || read.data !== calibration_data) begin
                harness_error = $sformatf("second calibration read took %0d waits with 0x%08h, the first %0d with 0x%08h",
                                          read.waits, read.data, calibration_waits, calibration_data);
            end
            $display("calibration: status read at edge %0d, %0d waits, STATE 0x%08h", read_edge, read.waits, read.data);
            return;
        end

        // Outcome of the read
        // It must end with ERROR when core_alive fell before the decision
        // edge. A fall from that edge on comes after the answer was taken.
        error_expected = alive_fell_at > hclk_edge(read_edge) && alive_fell_at < hclk_edge(decision_edge) - 0.0005;
        if (!read.done) begin
            failed = 1'b1;
            notes = {notes, " read never ended"};
        end else if (error_expected) begin
            if (!(read.error && read.error_first)) begin
                failed = 1'b1;
                notes = {notes, read.error ? " ERROR without its first cycle" : " ended OKAY"};
            end
        end else if (read.error || read.waits != calibration_waits || read.data !== calibration_data) begin
            failed = 1'b1;
            notes = {notes, $sformatf(" %s after %0d waits with 0x%08h before the reset reached the port",
                                      read.error ? "ERROR" : "OKAY", read.waits, read.data)};
        end

        // Back out of reset
        if (fall_at + RESET_LENGTH + 0.001 > $realtime) begin
            #(fall_at + RESET_LENGTH + 0.001 - $realtime);
        end
        waited = 0;
        while (dut.core_alive !== 1'b1 && waited < 20) begin
            @(posedge hclk);
            waited++;
        end
        if (dut.core_alive !== 1'b1) begin
            failed = 1'b1;
            notes = {notes, " core_alive stayed low"};
        end
        idle_until(edge_after($realtime) + 2);
        transfer(1'b0, ADDRESS_STATE, '0, other);
        if (!(other.done && !other.error && other.waits >= 5 && other.waits <= 8)) begin
            failed = 1'b1;
            notes = {notes, $sformatf(" status read after the reset %s after %0d waits", other.error ? "ERROR" : "OKAY",
                                      other.waits)};
        end

        // Every register as written before the read
        for (int r = 0; r < REGISTERS; r++) begin
            transfer(1'b0, register_address[r], '0, other);
            if (!(other.done && !other.error && other.data === register_expected[r])) begin
                failed = 1'b1;
                notes = {notes, $sformatf(" %s 0x%08h", register_name[r], other.data)};
            end
        end
        idle_until(edge_after($realtime) + 4);
        watch_requests = 1'b0;
        if (requests_seen != "") begin
            failed = 1'b1;
            notes = {notes, " sent", requests_seen};
        end
        if (dut.u_cdc.core_config !== dut.u_ahb.config_word) begin
            failed = 1'b1;
            notes = {notes, " core configuration differs"};
        end

        // Tally
        case_splits = split_edges;
        case_state_splits = split_state_edges;
        phases++;
        variant_phases[variant]++;
        if (case_splits > 0) begin
            split_phases++;
            variant_splits[variant]++;
        end
        if (case_state_splits > 0) begin
            split_state_phases++;
        end
        if (error_expected) begin
            error_phases++;
        end
        if (failed) begin
            failures++;
            variant_failures[variant]++;
            if (first_failures.size() < 6) begin
                first_failures.push_back($sformatf("%s lead %0.2f ns:%s", variant_name[variant], lead, notes));
            end
        end
        $display("CASE %s lead %6.2f ns: core_alive fell %6.2f ns from the decision edge, %0d split edges, read %s %0d waits 0x%08h, expected %s;%s %s",
                 variant_name[variant], lead, alive_fell_at - hclk_edge(decision_edge), case_splits,
                 read.error ? "ERROR" : "OKAY", read.waits, read.data, error_expected ? "ERROR" : "OKAY",
                 notes, failed ? "FAIL" : "pass");
        read_hwdata = 32'h0000_1234;
    endtask

    // Run settings
    real lead_from = -4.95;
    real lead_to = 29.95;
    real window_from = -0.45;
    real window_to = 0.95;
    real lead_step = 0.1;

    task automatic sweep(int variant, real from, real to);
        for (int k = 0; from + k * lead_step <= to + 0.0001; k++) begin
            run_case(variant, 1'b1, from + k * lead_step);
            if (harness_error != "") begin
                return;
            end
        end
    endtask

    // Sequence
    initial begin
        result_t ignored;

        void'($value$plusargs("setup_window=%f", setup_window));
        void'($value$plusargs("lead_from=%f", lead_from));
        void'($value$plusargs("lead_to=%f", lead_to));
        void'($value$plusargs("lead_step=%f", lead_step));
        void'($value$plusargs("window_from=%f", window_from));
        void'($value$plusargs("window_to=%f", window_to));
        $display("setup window %0.2f ns; rst_core_n falls %0.2f to %0.2f ns before the decision edge in steps of %0.2f ns, and %0.2f to %0.2f ns for TIME_CMD and MBIST_CTRL",
                 setup_window, lead_from, lead_to, lead_step, window_from, window_to);
        variant_phases = '{default: 0};
        variant_splits = '{default: 0};
        variant_failures = '{default: 0};

        // Both resets
        #100;
        rst_core_n = 1'b1;
        #37;
        hresetn = 1'b1;
        idle_until(edge_after($realtime) + 40);

        // The read is measured again before the sweeps that may start a
        // self-test, which would show in STATE
        run_case(0, 1'b0, 0.0);
        if (harness_error == "") sweep(0, lead_from, lead_to);
        if (harness_error == "") run_case(0, 1'b0, 0.0);
        if (harness_error == "") sweep(1, window_from, window_to);
        if (harness_error == "") sweep(2, window_from, window_to);

        if (harness_error != "") begin
            $display("CORE RESET READ FAIL: harness: %s", harness_error);
        end else begin
            for (int v = 0; v < VARIANTS; v++) begin
                $display("SUMMARY %s %4d phases, %3d met the split condition, %3d failed", variant_name[v],
                         variant_phases[v], variant_splits[v], variant_failures[v]);
            end
            $display("phases %0d, split condition met in %0d (in %0d it changed the transfer state), ERROR expected in %0d",
                     phases, split_phases, split_state_phases, error_phases);
            if (failures == 0) begin
                $display("CORE RESET READ PASS: %0d phases, %0d met the split condition", phases, split_phases);
            end else begin
                foreach (first_failures[i]) begin
                    $display("  %s", first_failures[i]);
                end
                $display("CORE RESET READ FAIL: %0d of %0d phases, %0d met the split condition", failures, phases,
                         split_phases);
            end
        end
        $display("CORE RESET READ DONE");
        $finish;
    end

endmodule
