// Core reset at the end of a status read of a finished self-test
`timescale 1ns/1ps

module core_reset_answer_top;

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

    // A test takes 10,250 clk_core edges from the start request
    localparam real TEST_LENGTH = 10250 * CORE_PERIOD;
    localparam real POLL_INTERVAL = 200.0;
    localparam int  POLLS = 100;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_MBIST_CTRL = 12'h01C;
    localparam logic [11:0] ADDRESS_HUB_TIME = 12'h104;
    localparam logic [11:0] ADDRESS_MBIST_STATUS = 12'h110;

    localparam logic [31:0] ID_VALUE = 32'h5241_4701;
    localparam logic [31:0] TEST_PASSED = 32'h0000_001F;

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

    // Reset view of the register port
    // Only the probe check reads these. The port rule uses rst_core_n and
    // the calibrated decision edge alone.
    real alive_fell_at = -1.0e9;

    always @(dut.core_alive) begin
        if (dut.core_alive === 1'b0) begin
            alive_fell_at = $realtime;
        end
    end

    // Bus master
    // One transfer at a time. Address phases are driven DRIVE_AFTER after an
    // edge and every cycle is sampled SAMPLE_BEFORE ahead of its ending edge.
    typedef struct {
        bit          done;
        bit          error;
        int          waits;
        int          error_waits;
        bit          error_before_end;
        int          address_edge;
        logic [31:0] data;
    } result_t;

    string harness_error = "";

    task automatic note_harness_error(string text);
        if (harness_error == "") begin
            harness_error = text;
        end
    endtask

    task automatic sample_edge(output int index, output logic ready, output logic response, output logic [31:0] data);
        index = edge_after($realtime);
        #(hclk_edge(index) - SAMPLE_BEFORE - $realtime);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        data = ahb_hrdata;
        #(SAMPLE_BEFORE);
    endtask

    task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output result_t result);
        int          index;
        logic        ready;
        logic        response;
        logic [31:0] read_data;

        result = '{default: '0};
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        sample_edge(index, ready, response, read_data);
        result.address_edge = index;
        if (ready !== 1'b1) begin
            note_harness_error($sformatf("bus not free at edge %0d", index));
        end

        #(DRIVE_AFTER);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = '0;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write ? data : '0;
        for (int cycle = 0; cycle < 40; cycle++) begin
            sample_edge(index, ready, response, read_data);
            if (ready === 1'b1) begin
                result.done = 1'b1;
                result.error = response !== 1'b0;
                result.data = read_data;
                break;
            end
            result.waits++;
            if (response !== 1'b0) begin
                result.error_waits++;
            end
            result.error_before_end = response === 1'b1;
            #(DRIVE_AFTER);
        end
        #(DRIVE_AFTER);
    endtask

    // The two-cycle ERROR response
    function automatic bit two_cycle_error(result_t result);
        return result.done && result.error && result.error_waits == 1 && result.error_before_end;
    endfunction

    function automatic bit clean_okay(result_t result);
        return result.done && !result.error && result.error_waits == 0;
    endfunction

    function automatic string describe(result_t result);
        if (!result.done) begin
            return "never ended";
        end
        return $sformatf("%s %0d waits 0x%08h", result.error ? "ERROR" : "OKAY", result.waits, result.data);
    endfunction

    task automatic idle_until(int index);
        if (hclk_edge(index) + DRIVE_AFTER < $realtime) begin
            note_harness_error($sformatf("edge %0d passed before its transfer", index));
            return;
        end
        #(hclk_edge(index) + DRIVE_AFTER - $realtime);
    endtask

    // Self-test to its end
    // Every stream is disabled, so the start is accepted. Polling begins a
    // little before the test ends, to keep the reads few.
    task automatic self_test(output bit passed);
        result_t result;

        passed = 1'b0;
        transfer(1'b1, ADDRESS_MBIST_CTRL, 32'd1, result);
        if (!clean_okay(result)) begin
            note_harness_error($sformatf("MBIST_CTRL write %s", describe(result)));
            return;
        end
        #(TEST_LENGTH - 1000.0);
        for (int poll = 0; poll < POLLS; poll++) begin
            transfer(1'b0, ADDRESS_MBIST_STATUS, '0, result);
            if (clean_okay(result) && result.data === TEST_PASSED) begin
                passed = 1'b1;
                return;
            end
            if (!clean_okay(result) || result.data[8] !== 1'b1) begin
                note_harness_error($sformatf("MBIST_STATUS during the self-test %s", describe(result)));
                return;
            end
            #(POLL_INTERVAL);
        end
        note_harness_error("self-test did not finish");
    endtask

    // Sets
    // The read under test takes the status request toggle to 1 in one set
    // and to 0 in the other. In the second a core reset returns the
    // acknowledge to 0 as well, which matches the request as an answer
    // would, so the port must not take it for one.
    localparam int SETS = 2;
    localparam string set_name [SETS] = '{"TOGGLE1", "TOGGLE0"};
    localparam bit set_toggle [SETS] = '{1'b1, 1'b0};

    // Calibration and results
    int          first_read_edge = -1;
    int          calibration_waits [SETS] = '{-1, -1};
    int          phases = 0;
    int          failures = 0;
    int          error_reads = 0;
    int          okay_reads = 0;
    int          either_phases = 0;
    int          set_phases [SETS] = '{0, 0};
    int          set_errors [SETS] = '{0, 0};
    int          set_either [SETS] = '{0, 0};
    int          set_failures [SETS] = '{0, 0};
    string       first_failures [$];

    // One case
    // Without a reset the case measures the read. With one, rst_core_n falls
    // lead ns before the decision edge, the edge at which the calibrated read
    // leaves its wait states and the port takes the answer.
    task automatic run_case(int set, bit with_reset, real lead);
        result_t read;
        result_t other;
        bit      passed;
        int      read_edge;
        int      decision_edge;
        real     fall_at;
        real     rise_at;
        int      first_seen_offset;
        int      first_seen_edge;
        int      fell_edge;
        bit      error_required;
        bit      okay_required;
        bit      error_from_view;
        bit      failed = 1'b0;
        string   notes = "";
        string   rule;

        // Port rule
        // The port sees the reset one or two hclk edges after rst_core_n
        // falls. The read must end with ERROR when both come before the
        // decision edge, and OKAY with the value before the reset when
        // neither does. Between the two either outcome is legal.
        first_seen_offset = int'($floor(-lead / HCLK_PERIOD)) + 1;
        error_required = with_reset && first_seen_offset + 1 < 0;
        okay_required = !with_reset || first_seen_offset >= 0;
        rule = error_required ? "ERROR" : okay_required ? "OKAY" : "either";

        // Finished self-test
        // A phase that must end with ERROR reads no value, so it runs no test
        // and MBIST_STATUS holds the 0 left by the last reset.
        if (!error_required) begin
            self_test(passed);
            if (!passed) begin
                return;
            end
        end

        // Toggle before the read, then HRDATA loaded with ID
        if (dut.u_cdc.status_request !== ~set_toggle[set]) begin
            transfer(1'b0, ADDRESS_HUB_TIME, '0, other);
        end
        if (dut.u_cdc.status_request !== ~set_toggle[set]) begin
            note_harness_error($sformatf("status request toggle at %b before the read", dut.u_cdc.status_request));
            return;
        end
        transfer(1'b0, ADDRESS_ID, '0, other);
        if (!(clean_okay(other) && other.data === ID_VALUE)) begin
            note_harness_error($sformatf("ID read %s", describe(other)));
            return;
        end

        // Status read on the repeating phase
        read_edge = edge_after($realtime) + 2;
        if (first_read_edge < 0) begin
            first_read_edge = read_edge;
        end
        read_edge += (REPEAT_EDGES - (read_edge - first_read_edge) % REPEAT_EDGES) % REPEAT_EDGES;
        idle_until(read_edge - 1);

        decision_edge = read_edge + calibration_waits[set];
        fall_at = hclk_edge(decision_edge) - lead;
        rise_at = fall_at + RESET_LENGTH;
        alive_fell_at = -1.0e9;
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
        transfer(1'b0, ADDRESS_MBIST_STATUS, '0, read);
        if (read.address_edge != read_edge) begin
            note_harness_error($sformatf("status read taken at edge %0d, not %0d", read.address_edge, read_edge));
        end

        if (!with_reset) begin
            if (!(clean_okay(read) && read.waits >= 5 && read.waits <= 6 && read.data === TEST_PASSED)) begin
                note_harness_error($sformatf("calibration read %s", describe(read)));
            end else if (calibration_waits[set] < 0) begin
                calibration_waits[set] = read.waits;
            end else if (read.waits != calibration_waits[set]) begin
                note_harness_error($sformatf("%s calibration read took %0d waits, before %0d", set_name[set], read.waits,
                                             calibration_waits[set]));
            end
            $display("calibration %s: status read at edge %0d, %s", set_name[set], read_edge, describe(read));
            return;
        end
        if (rise_at + 0.001 > $realtime) begin
            #(rise_at + 0.001 - $realtime);
        end

        // Outcome by the port rule
        first_seen_edge = edge_after(fall_at);
        if (first_seen_edge != decision_edge + first_seen_offset) begin
            note_harness_error($sformatf("fall at %0.3f ns not on the planned phase", fall_at));
        end
        if (error_required) begin
            if (!two_cycle_error(read)) begin
                failed = 1'b1;
                notes = {notes, " ERROR required"};
            end
        end else if (okay_required) begin
            if (!(clean_okay(read) && read.waits == calibration_waits[set] && read.data === TEST_PASSED)) begin
                failed = 1'b1;
                notes = {notes, " OKAY with 0x0000001F required"};
            end
        end else if (!two_cycle_error(read)
                     && !(clean_okay(read) && read.waits == calibration_waits[set] && read.data === TEST_PASSED)) begin
            failed = 1'b1;
            notes = {notes, " neither ERROR nor OKAY with 0x0000001F"};
        end

        // Probe check
        // core_alive must fall at one of those two edges, and the read must
        // end with ERROR exactly when it fell before the decision edge.
        fell_edge = alive_fell_at > 0.0 ? edge_after(alive_fell_at - 0.0005) : -1;
        if (fell_edge < 0 || alive_fell_at - hclk_edge(fell_edge) > 0.0005 || hclk_edge(fell_edge) - alive_fell_at > 0.0005
            || (fell_edge != first_seen_edge && fell_edge != first_seen_edge + 1)) begin
            failed = 1'b1;
            notes = {notes, $sformatf(" core_alive fell at %0.3f ns", alive_fell_at)};
        end
        error_from_view = fell_edge < decision_edge;
        if (error_from_view && !two_cycle_error(read)) begin
            failed = 1'b1;
            notes = {notes, " port saw the reset first"};
        end else if (!error_from_view && read.error) begin
            failed = 1'b1;
            notes = {notes, " port had the answer first"};
        end

        // Later status read
        // Its address phase ends at the eighth hclk edge after the reset
        // ends, where the release timing gives OKAY. The reset cleared the
        // self-test fields.
        idle_until(edge_after(rise_at) + 6);
        transfer(1'b0, ADDRESS_MBIST_STATUS, '0, other);
        if (!(clean_okay(other) && other.waits >= 5 && other.waits <= 6 && other.data === 32'd0)) begin
            failed = 1'b1;
            notes = {notes, $sformatf(" read after the reset %s", describe(other))};
        end

        // Tally
        phases++;
        set_phases[set]++;
        if (read.error) begin
            error_reads++;
            set_errors[set]++;
        end else begin
            okay_reads++;
        end
        if (!error_required && !okay_required) begin
            either_phases++;
            set_either[set]++;
        end
        if (failed) begin
            failures++;
            set_failures[set]++;
            if (first_failures.size() < 8) begin
                first_failures.push_back($sformatf("%s lead %0.2f ns: read %s;%s", set_name[set], lead, describe(read),
                                                   notes));
            end
        end
        $display("CASE %s lead %6.2f ns: core_alive fell %6.2f ns from the decision edge, %s required, read %s, after the reset %s;%s %s",
                 set_name[set], lead, alive_fell_at - hclk_edge(decision_edge), rule, describe(read), describe(other),
                 notes, failed ? "FAIL" : "pass");
    endtask

    // Run settings
    real lead_from = -12.95;
    real lead_to = 44.95;
    real lead_step = 0.1;
    real toggle0_from = 20.05;
    real toggle0_to = 44.95;

    task automatic sweep(int set, real from, real to);
        for (int k = 0; from + k * lead_step <= to + 0.0001; k++) begin
            run_case(set, 1'b1, from + k * lead_step);
            if (harness_error != "") begin
                return;
            end
        end
    endtask

    // Sequence
    initial begin
        void'($value$plusargs("lead_from=%f", lead_from));
        void'($value$plusargs("lead_to=%f", lead_to));
        void'($value$plusargs("lead_step=%f", lead_step));
        void'($value$plusargs("toggle0_from=%f", toggle0_from));
        void'($value$plusargs("toggle0_to=%f", toggle0_to));
        $display("rst_core_n falls %0.2f to %0.2f ns (TOGGLE1) and %0.2f to %0.2f ns (TOGGLE0) before the decision edge in steps of %0.2f ns",
                 lead_from, lead_to, toggle0_from, toggle0_to, lead_step);

        // Both resets
        #100;
        rst_core_n = 1'b1;
        #37;
        hresetn = 1'b1;
        idle_until(edge_after($realtime) + 40);

        run_case(0, 1'b0, 0.0);
        if (harness_error == "") run_case(1, 1'b0, 0.0);
        if (harness_error == "") sweep(0, lead_from, lead_to);
        if (harness_error == "") sweep(1, toggle0_from, toggle0_to);
        if (harness_error == "") run_case(0, 1'b0, 0.0);
        if (harness_error == "") run_case(1, 1'b0, 0.0);

        if (harness_error != "") begin
            $display("CORE RESET ANSWER FAIL: harness: %s", harness_error);
        end else begin
            for (int s = 0; s < SETS; s++) begin
                $display("SUMMARY %s %4d phases, %4d ended with ERROR, %4d in the either window, %4d failed", set_name[s],
                         set_phases[s], set_errors[s], set_either[s], set_failures[s]);
            end
            $display("phases %0d, ERROR %0d, OKAY %0d, either window %0d", phases, error_reads, okay_reads,
                     either_phases);
            if (phases == 0) begin
                $display("CORE RESET ANSWER FAIL: no phase ran");
            end else if (failures == 0) begin
                $display("CORE RESET ANSWER PASS: %0d phases, %0d ERROR, %0d OKAY with 0x0000001F", phases, error_reads,
                         okay_reads);
            end else begin
                foreach (first_failures[i]) begin
                    $display("  %s", first_failures[i]);
                end
                $display("CORE RESET ANSWER FAIL: %0d of %0d phases", failures, phases);
            end
        end
        $display("CORE RESET ANSWER DONE");
        $finish;
    end

endmodule
