// Core reset pulses of 2 to 6 ns against the configuration and status crossings
`timescale 1ns/1ps

module short_core_reset_top;

    // 47 clk_core periods take exactly 400 ns. The pattern is the shortest
    // run of those that also holds a whole number of hclk periods, so the
    // offset of a pulse from its start sets the phase against both clocks.
    // Every time below is kept in whole picoseconds.
    localparam real    CORE_PERIOD = 400.0 / 47.0;
    localparam real    CORE_START = 2.0;
    localparam real    HCLK_START = 5.3;
    localparam longint CORE_PATTERN_PS = 400000;
    localparam longint CORE_HALF_PS = 4255;
    localparam real    TIME_REF_PERIOD = 97.65625;
    localparam longint DRIVE_PS = 2000;
    localparam longint SAMPLE_PS = 500;
    localparam longint BOUNDARY_PS = 1000;

    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_MBIST_CTRL = 12'h01C;
    localparam logic [11:0] ADDRESS_GAIN0 = 12'h020;
    localparam logic [11:0] ADDRESS_STATE = 12'h100;
    localparam logic [11:0] ADDRESS_HUB_TIME = 12'h104;
    localparam logic [11:0] ADDRESS_OUT_FRAMES = 12'h108;
    localparam logic [11:0] ADDRESS_MBIST_STATUS = 12'h110;
    localparam logic [11:0] ADDRESS_FRAMES_OK0 = 12'h200;
    localparam logic [11:0] ADDRESS_FRAMES_BAD0 = 12'h204;
    localparam logic [11:0] ADDRESS_DISCARDS0 = 12'h208;
    localparam logic [11:0] ADDRESS_FRAMES_OK1 = 12'h210;

    localparam int FRAME_WORDS = 51;
    localparam longint FRAME_SPACING_PS = 640000;

    // hclk settings, from +hclk_period (ns)
    real    hclk_period = 10.0;
    longint hclk_half_ps = 5000;
    longint pattern_ps = 400000;
    int     pattern_hclk_edges = 40;
    int     okay_waits_min = 5;
    int     okay_waits_max = 6;
    longint write_settle_ps = 400000;
    longint long_reset_ps = 60000;
    bit     clocks_set = 1'b0;

    // Edge times
    function automatic longint core_ps(longint k);
        return longint'((CORE_START + real'(k) * CORE_PERIOD) * 1000.0);
    endfunction

    function automatic longint hclk_ps(longint j);
        return longint'((HCLK_START + real'(j) * hclk_period) * 1000.0);
    endfunction

    // First edge strictly after a time
    function automatic longint core_after(longint at);
        longint k;
        k = longint'($floor((real'(at) / 1000.0 - CORE_START) / CORE_PERIOD)) - 1;
        while (core_ps(k) <= at) k++;
        return k;
    endfunction

    function automatic longint hclk_after(longint at);
        longint j;
        j = longint'($floor((real'(at) / 1000.0 - HCLK_START) / hclk_period)) - 1;
        while (hclk_ps(j) <= at) j++;
        return j;
    endfunction

    // Distance to the nearest edge
    function automatic longint core_distance(longint at);
        longint k;
        longint earlier;
        longint after;
        k = core_after(at);
        after = core_ps(k) - at;
        earlier = at - core_ps(k - 1);
        return earlier < after ? earlier : after;
    endfunction

    function automatic longint hclk_distance(longint at);
        longint j;
        longint earlier;
        longint after;
        j = hclk_after(at);
        after = hclk_ps(j) - at;
        earlier = at - hclk_ps(j - 1);
        return earlier < after ? earlier : after;
    endfunction

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    task automatic wait_until(longint at);
        if (at > now_ps()) #(real'(at - now_ps()) / 1000.0);
    endtask

    // Clocks
    logic   clk_core = 1'b0;
    logic   hclk = 1'b0;
    logic   time_ref = 1'b0;
    longint core_index = -1;
    longint hclk_index = -1;
    string  harness_error = "";

    initial begin
        for (longint k = 0; ; k++) begin
            wait_until(core_ps(k));
            clk_core = 1'b1;
            wait_until(core_ps(k) + CORE_HALF_PS);
            clk_core = 1'b0;
        end
    end

    initial begin
        wait (clocks_set);
        for (longint j = 0; ; j++) begin
            wait_until(hclk_ps(j));
            hclk = 1'b1;
            wait_until(hclk_ps(j) + hclk_half_ps);
            hclk = 1'b0;
        end
    end

    initial begin
        #61.7;
        forever begin
            time_ref = ~time_ref;
            #(TIME_REF_PERIOD / 2.0);
        end
    end

    // The edge counts and the edge times must agree
    always @(posedge clk_core) begin
        core_index++;
        if (now_ps() != core_ps(core_index) && harness_error == "") begin
            harness_error = $sformatf("clk_core edge %0d at %0d ps, expected %0d ps", core_index, now_ps(),
                                      core_ps(core_index));
        end
    end

    always @(posedge hclk) begin
        hclk_index++;
        if (now_ps() != hclk_ps(hclk_index) && harness_error == "") begin
            harness_error = $sformatf("hclk edge %0d at %0d ps, expected %0d ps", hclk_index, now_ps(),
                                      hclk_ps(hclk_index));
        end
    end

    // DUT
    logic        rst_core_n = 1'b0;
    logic        hresetn = 1'b0;
    logic [31:0] node_data [4];
    logic        node_valid [4];
    logic        node_sof [4];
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

    // Self-test activity, for diagnosis only
    bit watch_test = 1'b0;
    bit test_seen = 1'b0;

    always @(posedge clk_core) begin
        if (watch_test && dut.test_active !== 1'b0) test_seen = 1'b1;
    end

    // Node links
    // Each word is kept under the number of the clk_core edge that samples
    // it, and is driven DRIVE_PS after the edge before.
    logic [33:0] link_word [4][longint];

    function automatic logic [31:0] crc_word(logic [31:0] crc, logic [31:0] word);
        logic [31:0] value;
        value = crc ^ word;
        for (int b = 0; b < 32; b++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        end
        return value;
    endfunction

    function automatic logic [31:0] mix(logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // First edges of the frames sent, oldest first
    longint frame_first [4][$];

    // One frame with its first word sampled at edge first. The payload is
    // any word as sent, since only the CRC over the sent words decides.
    task automatic put_frame(int stream, longint first, logic [31:0] timestamp, logic [14:0] seed);
        logic [31:0] words [FRAME_WORDS];
        logic [31:0] crc;
        logic [31:0] noise;

        frame_first[stream].push_back(first);
        if (frame_first[stream].size() > 16) void'(frame_first[stream].pop_front());
        words[0] = {16'hA55A, 1'b0, seed == 0 ? 15'd1 : seed};
        words[1] = timestamp;
        noise = timestamp ^ {seed, 17'h1D2B3} ^ 32'(stream);
        for (int w = 2; w < 50; w++) begin
            noise = mix(noise == 0 ? 32'h1 : noise);
            words[w] = noise;
        end
        crc = 32'hFFFF_FFFF;
        for (int w = 0; w < 50; w++) crc = crc_word(crc, words[w]);
        words[50] = ~crc;
        for (int w = 0; w < FRAME_WORDS; w++) begin
            link_word[stream][first + w] = {w == 0, 1'b1, words[w]};
        end
    endtask

    for (genvar s = 0; s < 4; s++) begin : g_link
        initial begin
            node_data[s] = '0;
            node_valid[s] = 1'b0;
            node_sof[s] = 1'b0;
        end

        always @(posedge clk_core) begin
            longint next;
            #(real'(DRIVE_PS) / 1000.0);
            next = core_after(now_ps());
            if (link_word[s].exists(next)) begin
                {node_sof[s], node_valid[s], node_data[s]} = link_word[s][next];
                link_word[s].delete(next);
            end else begin
                {node_sof[s], node_valid[s], node_data[s]} = '0;
            end
        end
    end

    // Continuous traffic on streams 0 and 1: one frame every 640 ns, whose
    // timestamp follows the same time, so every frame passes the header check
    bit     traffic = 1'b0;
    longint traffic_origin;

    for (genvar s = 0; s < 2; s++) begin : g_traffic
        initial begin
            longint n;
            longint start;
            forever begin
                wait (traffic);
                n = (now_ps() - traffic_origin) / FRAME_SPACING_PS + 1;
                while (traffic) begin
                    start = traffic_origin + n * FRAME_SPACING_PS + s * 97000;
                    wait_until(start - 100000);
                    if (!traffic) break;
                    put_frame(s, core_after(start), 32'h0010_0000 + 32'(n) * 32'd16384 + 32'(s * 2483),
                              15'(n * 7919 + s * 131 + 1));
                    n++;
                end
            end
        end
    end

    // Bus master
    // AHB-Lite with the address phase of the next transfer driven in the last
    // cycle of the data phase before it. Address and data are driven DRIVE_PS
    // after an edge and the bus is sampled SAMPLE_PS before the next.
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
    } request_t;

    typedef struct {
        bit          done;
        bit          error;
        bit          error_first;
        int          waits;
        longint      address_edge;
        logic [31:0] data;
    } result_t;

    int okay_status_reads = 0;

    function automatic bit is_status(logic [11:0] address);
        return address >= 12'h100;
    endfunction

    task automatic transfers(request_t requests [$], longint first_edge, output result_t results [$]);
        int     next;
        int     active;
        bit     ready;
        bit     response;
        bit     last_response;
        logic [31:0] read_data;
        result_t blank;

        blank = '{default: '0};
        results = {};
        foreach (requests[i]) results.push_back(blank);
        if (requests.size() == 0) return;
        if (hclk_ps(first_edge - 1) + DRIVE_PS < now_ps()) begin
            if (harness_error == "") harness_error = $sformatf("address phase at edge %0d already passed", first_edge);
            return;
        end
        wait_until(hclk_ps(first_edge - 1) + DRIVE_PS);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = requests[0].address;
        ahb_hwrite = requests[0].write;
        next = 0;
        active = -1;
        last_response = 1'b0;
        for (longint j = first_edge; j < first_edge + 400 * requests.size(); j++) begin
            wait_until(hclk_ps(j) - SAMPLE_PS);
            ready = ahb_hreadyout === 1'b1;
            response = ahb_hresp !== 1'b0;
            read_data = ahb_hrdata;
            wait_until(hclk_ps(j) + DRIVE_PS);

            // Data phase
            if (active >= 0) begin
                if (ready) begin
                    results[active].done = 1'b1;
                    results[active].error = response;
                    results[active].error_first = last_response;
                    results[active].data = read_data;
                    if (!response && !requests[active].write && is_status(requests[active].address)) begin
                        okay_status_reads++;
                    end
                end else begin
                    results[active].waits++;
                end
                last_response = response;
            end

            // Address phase taken at this edge
            if (ready) begin
                if (next < requests.size()) begin
                    results[next].address_edge = j;
                    active = next;
                    next++;
                    last_response = 1'b0;
                end else begin
                    active = -1;
                end
                ahb_hwdata = active >= 0 && requests[active].write ? requests[active].data : 32'd0;
                if (next < requests.size()) begin
                    ahb_haddr = requests[next].address;
                    ahb_hwrite = requests[next].write;
                end else begin
                    ahb_hsel = 1'b0;
                    ahb_htrans = 2'b00;
                    ahb_haddr = '0;
                    ahb_hwrite = 1'b0;
                end
            end
            if (active < 0 && next >= requests.size()) return;
        end
        if (harness_error == "") harness_error = $sformatf("transfer to 0x%03h never ended", requests[active].address);
    endtask

    // Edge relative to another, with its sign
    function automatic string relative(longint value);
        return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
    endfunction

    function automatic request_t read_of(logic [11:0] address);
        return '{write: 1'b0, address: address, data: 32'd0};
    endfunction

    // One transfer in the next free cycle
    task automatic access(bit write, logic [11:0] address, logic [31:0] data, output result_t result);
        request_t requests [$];
        result_t  results [$];
        requests.push_back('{write: write, address: address, data: data});
        transfers(requests, hclk_after(now_ps()) + 1, results);
        result = results[0];
    endtask

    // Writes end with their settling time, so the set has reached the core
    // before anything else happens
    task automatic write_register(logic [11:0] address, logic [31:0] data);
        result_t result;
        access(1'b1, address, data, result);
        if (!result.done || result.error) begin
            if (harness_error == "") harness_error = $sformatf("write of 0x%08h to 0x%03h failed", data, address);
        end
        wait_until(now_ps() + write_settle_ps);
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] data, output bit okay);
        result_t result;
        access(1'b0, address, 32'd0, result);
        data = result.data;
        okay = result.done && !result.error;
    endtask

    // Pulse timing
    // The edges of the table after a core reset, counted from the pulse as
    // the harness drives it. Where a change comes within 1 ns of an edge,
    // the edge on the other side of it may take the change instead, and the
    // counts after it move with it, so every such choice is followed.
    typedef struct {
        longint fall;
        longint rise;
        longint length;
        longint offset;
        longint core_c;
        longint hclk_4;
        longint link_open;
        longint hclk_4_first;
        longint hclk_4_last;
        longint link_open_first;
        longint link_open_last;
        bit     rise_near;
        bit     c_near;
        bit     h4_near;
    } pulse_t;

    // Edges that may take a change at a time, the nominal one first
    function automatic void takers(longint at, bit on_core, output longint edges [$]);
        longint nominal;
        longint after;
        longint earlier;
        nominal = on_core ? core_after(at) : hclk_after(at);
        after = (on_core ? core_ps(nominal) : hclk_ps(nominal)) - at;
        earlier = at - (on_core ? core_ps(nominal - 1) : hclk_ps(nominal - 1));
        edges = {nominal};
        if (after < BOUNDARY_PS) edges.push_back(nominal + 1);
        if (earlier < BOUNDARY_PS) edges.push_back(nominal - 1);
    endfunction

    function automatic pulse_t plan_pulse(longint earliest, longint offset, longint length);
        pulse_t p;
        longint pattern;
        longint rise_takers [$];
        longint c_takers [$];
        longint h4_takers [$];
        bit     first;

        pattern = (earliest - core_ps(0)) / pattern_ps + 1;
        p.offset = offset;
        p.length = length;
        p.fall = core_ps(0) + pattern * pattern_ps + offset;
        // Neither end may meet an edge exactly, where the order of events in
        // the simulation would decide
        while (core_distance(p.fall) < 3 || hclk_distance(p.fall) < 3 || core_distance(p.fall + length) < 3
               || hclk_distance(p.fall + length) < 3) begin
            p.fall += 7;
        end
        p.rise = p.fall + length;

        // C is the edge after the one that takes the rise, H1 the hclk edge
        // that takes C, and the links open four edges after the clk_core edge
        // that takes H4
        first = 1'b1;
        takers(p.rise, 1'b1, rise_takers);
        p.rise_near = rise_takers.size() > 1;
        foreach (rise_takers[a]) begin
            longint c;
            c = rise_takers[a] + 1;
            takers(core_ps(c), 1'b0, c_takers);
            if (a == 0) p.c_near = c_takers.size() > 1;
            foreach (c_takers[b]) begin
                longint h4;
                h4 = c_takers[b] + 3;
                takers(hclk_ps(h4), 1'b1, h4_takers);
                if (a == 0 && b == 0) p.h4_near = h4_takers.size() > 1;
                foreach (h4_takers[d]) begin
                    longint open;
                    open = h4_takers[d] + 4;
                    if (first) begin
                        p.core_c = c;
                        p.hclk_4 = h4;
                        p.link_open = open;
                        p.hclk_4_first = h4;
                        p.hclk_4_last = h4;
                        p.link_open_first = open;
                        p.link_open_last = open;
                        first = 1'b0;
                    end
                    if (h4 < p.hclk_4_first) p.hclk_4_first = h4;
                    if (h4 > p.hclk_4_last) p.hclk_4_last = h4;
                    if (open < p.link_open_first) p.link_open_first = open;
                    if (open > p.link_open_last) p.link_open_last = open;
                end
            end
        end
        return p;
    endfunction

    task automatic drive_pulse(pulse_t p);
        wait_until(p.fall);
        rst_core_n = 1'b0;
        wait_until(p.rise);
        rst_core_n = 1'b1;
    endtask

    function automatic string pulse_text(pulse_t p);
        return $sformatf("offset %7.3f ns length %6.3f ns, C %6.3f ns after the rise, H4 %6.3f ns after C%s%s%s",
                         real'(p.offset) / 1000.0, real'(p.length) / 1000.0,
                         real'(core_ps(p.core_c) - p.rise) / 1000.0,
                         real'(hclk_ps(p.hclk_4) - core_ps(p.core_c)) / 1000.0,
                         p.rise_near ? ", rise near clk_core" : "", p.c_near ? ", C near hclk" : "",
                         p.h4_near ? ", H4 near clk_core" : "");
    endfunction

    // Phases
    // A two-dimensional low-discrepancy sequence spreads offset and length
    // evenly for any number of phases.
    localparam real SEQUENCE_1 = 0.7548776662466927;
    localparam real SEQUENCE_2 = 0.5698402909980532;
    real long_length = 60.0;
    real short_from = 2.0;
    real short_to = 6.0;

    function automatic real fraction(real value);
        return value - $floor(value);
    endfunction

    function automatic longint phase_offset(int sequence_start, int i);
        return longint'(fraction(0.5 + real'(sequence_start + i) * SEQUENCE_1) * real'(pattern_ps));
    endfunction

    function automatic longint phase_length(int sequence_start, int i, bit long_pulse);
        real length;
        if (long_pulse) return longint'(long_length * 1000.0);
        length = short_from + (short_to - short_from) * fraction(0.5 + real'(sequence_start + i) * SEQUENCE_2);
        return longint'(length * 100.0) * 10;
    endfunction

    // Tallies, index 0 for the short pulses and 1 for the long ones
    int    case_phases [3][2];
    int    case_boundary [3][2];
    int    case_failures [3][2];
    int    case_prepared [3][2];
    string first_failures [$];
    localparam string case_name [3] = '{"A", "B", "C"};

    task automatic tally(int which, bit long_pulse, bit boundary, bit prepared, bit failed, string text);
        case_phases[which][long_pulse]++;
        if (boundary) case_boundary[which][long_pulse]++;
        if (prepared) case_prepared[which][long_pulse]++;
        if (failed) begin
            case_failures[which][long_pulse]++;
            if (case_failures[which][long_pulse] <= 4) first_failures.push_back(text);
        end
        $display("%s", text);
    endtask

    // Long reset between cases, from which every case starts clean
    task automatic clean_reset();
        wait_until(now_ps() + 20000);
        rst_core_n = 1'b0;
        wait_until(now_ps() + long_reset_ps);
        rst_core_n = 1'b1;
        okay_status_reads = 0;
        wait_until(now_ps() + 1000000);
    endtask

    // Case A
    // A finished self-test, no write after it, then the pulse. The GAIN0
    // write before MBIST_CTRL in every other phase changes the number of sets
    // sent, so both values of the configuration request toggle meet a pulse.
    // No count of the table decides this case, so boundary phases are
    // checked as any other.
    int test_wait_edges = 10300;

    task automatic case_a(int i, bit long_pulse);
        pulse_t      p;
        logic [31:0] status;
        bit          okay;
        bit          failed;
        longint      start;
        int          polls;

        if (i % 2 == 1) write_register(ADDRESS_GAIN0, 32'h0000_4000);
        write_register(ADDRESS_MBIST_CTRL, 32'd1);
        start = core_index;
        wait_until(core_ps(start + test_wait_edges));
        read_register(ADDRESS_MBIST_STATUS, status, okay);
        for (polls = 0; polls < 20 && !(okay && status === 32'h1F); polls++) begin
            wait_until(now_ps() + 1000000);
            read_register(ADDRESS_MBIST_STATUS, status, okay);
        end
        if (!(okay && status === 32'h1F)) begin
            if (harness_error == "") harness_error = $sformatf("self-test before phase A %0d read 0x%08h", i, status);
            return;
        end

        p = plan_pulse(now_ps() + 20000, phase_offset(long_pulse ? 1000 : 0, i), phase_length(0, i, long_pulse));
        test_seen = 1'b0;
        watch_test = 1'b1;
        drive_pulse(p);
        okay_status_reads = 0;
        wait_until(core_ps(core_after(p.rise) + 300));
        read_register(ADDRESS_MBIST_STATUS, status, okay);
        watch_test = 1'b0;

        failed = !okay || status !== 32'd0 || test_seen;
        tally(0, long_pulse, p.rise_near || p.c_near || p.h4_near, i % 2 == 1, failed,
              $sformatf("CASE A %s %3d %s%s: MBIST_STATUS %s 0x%08h%s; %s", long_pulse ? "long " : "short", i,
                        pulse_text(p), i % 2 == 1 ? ", GAIN0 first" : "", okay ? "OKAY" : "ERROR", status,
                        test_seen ? ", a self-test ran" : "", failed ? "FAIL" : "pass"));

        // A replayed test is cut short by a long reset
        if (test_seen || (okay && status[8])) clean_reset();
    endtask

    // Case B
    // Streams running and an odd number of status reads since the last core
    // reset, then the pulse and reads of FRAMES_OK of stream 1 back to back
    // from the first hclk cycle after it. In every other phase the last read
    // before the pulse is of HUB_TIME, which reads nonzero after the reset,
    // so a stale answer also shows in its value.
    int reads_after_h4 = 4;
    int reads_at_h3 [2];
    int reads_at_h4 [2];
    int reads_after_commit = 0;

    task automatic case_b(int i, bit long_pulse);
        pulse_t      p;
        request_t    preceding [$];
        request_t    reads [$];
        result_t     results [$];
        result_t     result;
        logic [31:0] out_frames;
        bit          failed = 1'b0;
        bit          odd;
        string       notes = "";
        longint      first_edge;
        int          okay_after;
        int          count;

        wait_until(now_ps() + 3000000);
        preceding.push_back(read_of(ADDRESS_OUT_FRAMES));
        if (i % 2 == 1) preceding.push_back(read_of(ADDRESS_HUB_TIME));
        if ((okay_status_reads + preceding.size()) % 2 == 0) preceding.push_front(read_of(ADDRESS_STATE));
        out_frames = 'x;
        foreach (preceding[k]) begin
            access(1'b0, preceding[k].address, 32'd0, result);
            if (!result.done || result.error) begin
                if (harness_error == "") harness_error = $sformatf("read of 0x%03h before phase B %0d failed",
                                                                   preceding[k].address, i);
                return;
            end
            if (preceding[k].address == ADDRESS_OUT_FRAMES) out_frames = result.data;
        end
        odd = okay_status_reads % 2 == 1;

        // Reads from the first hclk cycle after the pulse until past H4
        // Below 100 MHz the ERROR read of the first cycle still holds the bus
        // at H3, so every fourth pair of phases starts its reads at H3 instead.
        p = plan_pulse(now_ps() + 20000, phase_offset(long_pulse ? 3000 : 2000, i), phase_length(2000, i, long_pulse));
        first_edge = hclk_after(p.rise) + 1;
        if (hclk_period > 10.0 + 1.0e-6 && (i / 2) % 4 == 3) first_edge = p.hclk_4 - 1;
        count = int'((p.hclk_4_last - first_edge) / 2) + 2 + reads_after_h4;
        for (int k = 0; k < count; k++) reads.push_back(read_of(ADDRESS_FRAMES_OK1));
        fork
            drive_pulse(p);
        join_none
        wait_until(p.rise);
        okay_status_reads = 0;
        transfers(reads, first_edge, results);

        // Up to H3 a read must end with ERROR, and from H4 with OKAY after its
        // usual waits and FRAMES_OK of stream 1, zero until a frame of the
        // restarted stream commits. Between the earliest and the latest H4
        // of a boundary phase either is taken.
        okay_after = 0;
        while (frame_first[1].size() > 0 && frame_first[1][0] < p.link_open_first) void'(frame_first[1].pop_front());
        foreach (results[k]) begin
            longint at;
            longint value_edge;
            int     committed;
            string  outcome;
            bit     wrong;
            at = results[k].address_edge;
            wrong = 1'b0;

            // At a slow hclk a frame of stream 1 sent after the links opened
            // can commit before the last reads. The read returns the value
            // after the second clk_core edge following the hclk edge after its
            // address phase, and a frame may count in it if its CRC word is
            // sampled by the edge after that, which covers a request that
            // meets a clk_core edge.
            value_edge = core_after(hclk_ps(at + 1)) + 2;
            committed = 0;
            foreach (frame_first[1][f]) committed += frame_first[1][f] + FRAME_WORDS - 1 <= value_edge;

            if (!results[k].done) begin
                outcome = "never ended";
                wrong = 1'b1;
            end else if (results[k].error) begin
                outcome = $sformatf("ERROR %0d", results[k].waits);
                wrong = at >= p.hclk_4_last || !results[k].error_first;
            end else begin
                outcome = $sformatf("OKAY %0d 0x%0h%s", results[k].waits, results[k].data,
                                    committed > 0 ? $sformatf(" (up to %0d)", committed) : "");
                wrong = at < p.hclk_4_first || results[k].waits < okay_waits_min || results[k].waits > okay_waits_max
                        || $isunknown(results[k].data) || results[k].data > 32'(committed);
                okay_after++;
                if (committed > 0) reads_after_commit++;
            end
            if (at == p.hclk_4 - 1 && p.hclk_4_first == p.hclk_4_last) reads_at_h3[long_pulse] += results[k].done;
            if (at == p.hclk_4 && p.hclk_4_first == p.hclk_4_last) reads_at_h4[long_pulse] += results[k].done;
            failed |= wrong;
            notes = {notes, $sformatf("%s H4%s %s%s", k == 0 ? "" : ",", relative(at - p.hclk_4), outcome,
                                      wrong ? " (wrong)" : "")};
        end
        // The streams restart by themselves after every reset, so output
        // frames must have left since the last one
        if (out_frames[15:0] == 16'd0) begin
            failed = 1'b1;
            notes = {notes, ", no output frame before the pulse"};
        end
        if (okay_after < reads_after_h4) begin
            failed = 1'b1;
            notes = {notes, $sformatf(", only %0d reads ended OKAY", okay_after)};
        end
        tally(1, long_pulse, p.hclk_4_first != p.hclk_4_last, odd, failed,
              $sformatf("CASE B %s %3d %s, OUT_FRAMES %0d, last read 0x%03h, %s status reads; reads at%s; %s",
                        long_pulse ? "long " : "short", i, pulse_text(p), out_frames[15:0],
                        preceding[preceding.size() - 1].address, odd ? "odd" : "even", notes,
                        failed ? "FAIL" : "pass"));
    endtask

    // Case C
    // Streams 0 and 1 enabled by one CTRL write, then the pulse. Stream 0
    // sends a frame sampled two edges before the fifth clk_core edge after
    // H4, which must be ignored, and stream 1 one at that edge, which must be
    // taken. At a boundary phase a frame before the latest opening edge and
    // at or after the earliest may go either way. Every other phase writes
    // GAIN0 first, as in case A.
    task automatic case_c(int i, bit long_pulse);
        pulse_t      p;
        longint      early_edge;
        logic [31:0] ok0;
        logic [31:0] bad0;
        logic [31:0] discards0;
        logic [31:0] ok1;
        bit          okay [4];
        bit          all_okay;
        bit          failed;

        if (i % 2 == 1) write_register(ADDRESS_GAIN0, 32'h0000_4000);
        write_register(ADDRESS_CTRL, 32'h0000_0003);

        p = plan_pulse(now_ps() + 20000, phase_offset(long_pulse ? 5000 : 4000, i), phase_length(4000, i, long_pulse));
        drive_pulse(p);
        okay_status_reads = 0;
        early_edge = p.link_open - 2;
        put_frame(0, early_edge, 32'h0100_0000 + 32'(i), 15'(i * 37 + 5));
        put_frame(1, p.link_open, 32'h0200_0000 + 32'(i), 15'(i * 53 + 9));
        wait_until(core_ps(p.link_open + FRAME_WORDS + 30));
        read_register(ADDRESS_FRAMES_OK0, ok0, okay[0]);
        read_register(ADDRESS_FRAMES_BAD0, bad0, okay[1]);
        read_register(ADDRESS_DISCARDS0, discards0, okay[2]);
        read_register(ADDRESS_FRAMES_OK1, ok1, okay[3]);

        all_okay = okay[0] && okay[1] && okay[2] && okay[3];
        failed = !all_okay || bad0 !== 32'd0 || discards0 !== 32'd0;
        failed |= !(ok0 === 32'd0 || (early_edge >= p.link_open_first && ok0 === 32'd1));
        failed |= !(ok1 === 32'd1 || (p.link_open < p.link_open_last && ok1 === 32'd0));
        tally(2, long_pulse, p.link_open_first != p.link_open_last, i % 2 == 1, failed,
              $sformatf("CASE C %s %3d %s, links open at C+%0d (C%s to C%s)%s: stream 0 at E5-2 FRAMES_OK %0d FRAMES_BAD %0d DISCARDS %0d, stream 1 at E5 FRAMES_OK %0d%s; %s",
                        long_pulse ? "long " : "short", i, pulse_text(p), p.link_open - p.core_c,
                        relative(p.link_open_first - p.core_c), relative(p.link_open_last - p.core_c),
                        i % 2 == 1 ? ", GAIN0 first" : "", ok0, bad0, discards0, ok1,
                        all_okay ? "" : ", a read ended ERROR", failed ? "FAIL" : "pass"));
    endtask

    // Run settings
    int phases_a = 120;
    int phases_b = 600;
    int phases_c = 600;
    int long_phases = 12;

    task automatic run_case(int which, int i, bit long_pulse);
        case (which)
            0: case_a(i, long_pulse);
            1: case_b(i, long_pulse);
            default: case_c(i, long_pulse);
        endcase
    endtask

    // Long pulses are spread among the short ones
    task automatic run_phases(int which, int count);
        int long_done = 0;
        for (int i = 0; i < count && harness_error == ""; i++) begin
            run_case(which, i, 1'b0);
            if (long_done < long_phases && (i + 1) * long_phases >= (long_done + 1) * count) begin
                run_case(which, long_done, 1'b1);
                long_done++;
            end
        end
        for (; long_done < long_phases && harness_error == ""; long_done++) run_case(which, long_done, 1'b1);
    endtask

    // hclk period and pattern
    // The period is made exact from the pattern found, so that no drift
    // builds up over the run. The read wait states are those that the
    // specification gives for 100 MHz and for periods above three clk_core
    // periods. In between it gives only the upper bound, and a read takes at
    // least one hclk cycle to send, one to take the answer and two to
    // synchronize the acknowledge.
    task automatic set_clocks();
        real requested;
        int  patterns;
        real edges;

        requested = hclk_period;
        if (hclk_period < 10.0 - 1.0e-9) begin
            harness_error = $sformatf("hclk period %0.3f ns is below 10 ns", hclk_period);
            return;
        end
        for (patterns = 1; patterns <= 47; patterns++) begin
            edges = real'(patterns) * real'(CORE_PATTERN_PS) / (hclk_period * 1000.0);
            if (edges - $floor(edges + 0.5) < 1.0e-3 && $floor(edges + 0.5) - edges < 1.0e-3) break;
        end
        if (patterns > 47) begin
            harness_error = $sformatf("hclk period %0.4f ns repeats in no run of up to 47 x 400 ns", requested);
            return;
        end
        pattern_hclk_edges = int'($floor(edges + 0.5));
        pattern_ps = longint'(patterns) * CORE_PATTERN_PS;
        hclk_period = real'(pattern_ps) / real'(pattern_hclk_edges) / 1000.0;
        hclk_half_ps = longint'(hclk_period * 500.0);
        if (hclk_period < 10.0 + 1.0e-6) begin
            okay_waits_min = 5;
            okay_waits_max = 6;
        end else if (hclk_period > 3.0 * CORE_PERIOD) begin
            okay_waits_min = 4;
            okay_waits_max = 4;
        end else begin
            okay_waits_min = 4;
            okay_waits_max = 6;
        end

        // A set reaches the core within 6 hclk cycles more than the core's 12
        write_settle_ps = 400000 + 6 * (longint'(hclk_period * 1000.0) - 10000);

        // A long reset must be long against hclk as well. The register port
        // clears its toggles up to three hclk edges after the fall, so at a
        // slow hclk the core can leave a 60 ns reset before that.
        long_reset_ps = longint'(hclk_period * 6000.0);
        if (long_reset_ps < 60000) long_reset_ps = 60000;
    endtask

    // Sequence
    initial begin
        int failures;
        int total;
        string clock_text;

        void'($value$plusargs("hclk_period=%f", hclk_period));
        set_clocks();
        clocks_set = 1'b1;
        long_length = real'(long_reset_ps) / 1000.0;
        clock_text = $sformatf("hclk %0.3f ns", hclk_period);
        $display("hclk period %0.4f ns, %0d periods in a pattern of %0d ns (%0d clk_core periods), status reads take %0d to %0d wait states",
                 hclk_period, pattern_hclk_edges, pattern_ps / 1000, pattern_ps / CORE_PATTERN_PS * 47, okay_waits_min,
                 okay_waits_max);

        void'($value$plusargs("phases_a=%d", phases_a));
        void'($value$plusargs("phases_b=%d", phases_b));
        void'($value$plusargs("phases_c=%d", phases_c));
        void'($value$plusargs("long_phases=%d", long_phases));
        void'($value$plusargs("long_length=%f", long_length));
        void'($value$plusargs("short_from=%f", short_from));
        void'($value$plusargs("short_to=%f", short_to));
        void'($value$plusargs("reads_after_h4=%d", reads_after_h4));
        $display("short pulses %0.2f to %0.2f ns, long pulses %0.1f ns; phases A %0d, B %0d, C %0d, and %0d long in each",
                 short_from, short_to, long_length, phases_a, phases_b, phases_c, long_phases);

        // Both resets
        #100;
        rst_core_n = 1'b1;
        #37;
        hresetn = 1'b1;
        wait_until(now_ps() + 1000000);

        if (harness_error == "") run_phases(0, phases_a);

        if (harness_error == "") begin
            clean_reset();
            run_phases(2, phases_c);
        end

        if (harness_error == "") begin
            write_register(ADDRESS_CTRL, 32'h0000_0003);
            traffic_origin = now_ps();
            traffic = 1'b1;
            clean_reset();
            run_phases(1, phases_b);
            traffic = 1'b0;
        end

        if (harness_error != "") begin
            $display("SHORT CORE RESET FAIL: %s, harness: %s", clock_text, harness_error);
        end else begin
            failures = 0;
            total = 0;
            for (int c = 0; c < 3; c++) begin
                for (int l = 0; l < 2; l++) begin
                    $display("SUMMARY %s %s pulses: %4d phases, %3d boundary, %3d %s, %3d failed", case_name[c],
                             l ? "long " : "short", case_phases[c][l], case_boundary[c][l], case_prepared[c][l],
                             c == 1 ? "odd" : "GAIN0 first", case_failures[c][l]);
                    failures += case_failures[c][l];
                    total += case_phases[c][l];
                end
            end
            $display("SUMMARY B reads at H3 in %0d and at H4 in %0d short phases away from a boundary, %0d reads after a possible commit",
                     reads_at_h3[0], reads_at_h4[0], reads_after_commit);
            // Both ends of the table must have been met
            if (phases_b > 0 && (reads_at_h3[0] == 0 || reads_at_h4[0] == 0)) begin
                failures++;
                first_failures.push_back("no short phase of case B put a read at H3 and another at H4");
            end
            foreach (first_failures[k]) $display("  %s", first_failures[k]);
            if (failures == 0) begin
                $display("SHORT CORE RESET PASS: %s, %0d phases, A %0d+%0d, B %0d+%0d, C %0d+%0d (short+long), boundary %0d/%0d/%0d",
                         clock_text, total, case_phases[0][0], case_phases[0][1], case_phases[1][0], case_phases[1][1],
                         case_phases[2][0], case_phases[2][1], case_boundary[0][0] + case_boundary[0][1],
                         case_boundary[1][0] + case_boundary[1][1], case_boundary[2][0] + case_boundary[2][1]);
            end else begin
                $display("SHORT CORE RESET FAIL: %s, %0d of %0d phases, A %0d/%0d short %0d/%0d long, B %0d/%0d short %0d/%0d long, C %0d/%0d short %0d/%0d long",
                         clock_text, failures, total, case_failures[0][0], case_phases[0][0], case_failures[0][1],
                         case_phases[0][1], case_failures[1][0], case_phases[1][0], case_failures[1][1],
                         case_phases[1][1], case_failures[2][0], case_phases[2][0], case_failures[2][1],
                         case_phases[2][1]);
            end
        end
        $display("SHORT CORE RESET DONE");
        $finish;
    end

endmodule
