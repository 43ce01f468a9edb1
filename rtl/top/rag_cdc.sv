// Configuration and status crossings between hclk and clk_core.
// The configuration is held as one set on the hclk side while a request
// toggle crosses, and the core takes the whole set when it sees the
// synchronized toggle change. A status read crosses the same way with its
// index, and the core answers with a value held stable beside an acknowledge
// toggle. While the core is in reset the hclk side clears its toggles and
// sends the configuration again afterwards, and while the register port is in
// reset the core holds the default set. After a core reset the core side takes
// no request until the hclk side has cleared its toggles, since a short reset
// can end before the hclk side sees it.
module rag_cdc #(
    parameter int CONFIG_WIDTH = 107,
    parameter logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = '0
) (
    input  logic                    scan_en,

    // hclk side, free-running tree
    input  logic                    hclk,
    input  logic                    hreset_n,
    input  logic                    core_alive,
    input  logic [CONFIG_WIDTH-1:0] config_word,
    input  logic                    config_write,
    input  logic                    time_command,
    input  logic                    test_command,
    input  logic                    status_start,
    input  logic [4:0]              status_index,
    output logic                    status_done,
    output logic [31:0]             status_data,

    // clk_core side, free-running tree
    input  logic                    clk_core,
    input  logic                    core_reset_n,
    input  logic                    registers_alive,
    output logic [CONFIG_WIDTH-1:0] core_config,
    output logic                    time_load,
    output logic                    test_request,
    output logic [4:0]              core_status_index,
    input  logic [31:0]             core_status_value
);

    logic [CONFIG_WIDTH-1:0] config_held;
    logic                    time_load_held;
    logic                    test_request_held;
    logic                    test_pending;
    logic                    config_request;
    logic                    config_ack_seen;
    logic                    config_busy;
    logic                    send_pending;
    logic                    time_pending;
    logic                    config_event;
    logic                    config_request_seen;
    logic                    config_ack;
    logic                    config_arrived;

    logic [4:0]              status_index_held;
    logic                    status_request;
    logic                    status_waiting;
    logic                    status_ack_seen;
    logic                    status_request_seen;
    logic                    status_ack;
    logic                    status_arrived;

    logic                    port_cleared;
    logic                    port_cleared_seen;
    logic                    port_ready;

    // Held register clocks
    // Each side has its own gate, and its enable is made only of that side's
    // signals, so the gates add no crossing. Each is open while its side is
    // held in reset, so that its registers take their reset at a clock edge in
    // a simulation whose reset starts low.
    logic                    register_side_enable;
    logic                    register_side_clock;
    logic                    core_side_enable;
    logic                    core_side_clock;

    assign register_side_enable = (core_alive & ((send_pending & ~config_busy) | status_start)) | ~hreset_n;
    assign core_side_enable = ~registers_alive | config_arrived | status_arrived | ~core_reset_n;

    rag_clock_gate_scan u_gate_register_side (
        .clk         (hclk),
        .enable      (register_side_enable),
        .test_enable (scan_en),
        .gclk        (register_side_clock)
    );

    rag_clock_gate_scan u_gate_core_side (
        .clk         (clk_core),
        .enable      (core_side_enable),
        .test_enable (scan_en),
        .gclk        (core_side_clock)
    );

    // Configuration, hclk side
    assign config_busy = config_request != config_ack_seen;
    assign config_event = config_write | time_command | test_command;

    always_ff @(posedge register_side_clock or negedge hreset_n) begin
        if (!hreset_n) begin
            config_held <= CONFIG_DEFAULT;
        end else if (core_alive) begin
            if (send_pending && !config_busy) begin
                config_held <= config_word;
            end
        end
    end

    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            time_load_held <= 1'b0;
            test_request_held <= 1'b0;
            config_request <= 1'b0;
            send_pending <= 1'b1;
            time_pending <= 1'b0;
            test_pending <= 1'b0;
        end else if (!core_alive) begin
            config_request <= 1'b0;
            send_pending <= 1'b1;
            if (time_command) begin
                time_pending <= 1'b1;
            end
            if (test_command) begin
                test_pending <= 1'b1;
            end
        end else if (send_pending && !config_busy) begin
            time_load_held <= time_pending;
            test_request_held <= test_pending;
            config_request <= ~config_request;
            send_pending <= config_event;
            time_pending <= time_command;
            test_pending <= test_command;
        end else begin
            if (config_event) begin
                send_pending <= 1'b1;
            end
            if (time_command) begin
                time_pending <= 1'b1;
            end
            if (test_command) begin
                test_pending <= 1'b1;
            end
        end
    end

    // Toggles cleared since the core reset began
    // The core reset clears this flop at once, and it rises at the hclk edge
    // at which the toggles return to 0. Only the core side's synchronizer
    // reads it.
    always_ff @(posedge hclk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            port_cleared <= 1'b0;
        end else if (!core_alive) begin
            port_cleared <= 1'b1;
        end
    end

    rag_sync u_config_ack_sync (
        .clk   (hclk),
        .rst_n (hreset_n),
        .d     (config_ack),
        .q     (config_ack_seen)
    );

    // Wait for the cleared toggles
    // The view takes one flop more than the toggles' synchronizers, so when it
    // rises both synchronizers have passed the cleared toggles. Until then each
    // acknowledge is held at 0 and no request is taken.
    rag_sync u_port_cleared_sync (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (port_cleared),
        .q     (port_cleared_seen)
    );

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= port_cleared_seen;
        end
    end

    // Configuration, core side
    rag_sync u_config_request_sync (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (config_request),
        .q     (config_request_seen)
    );

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            config_ack <= 1'b0;
        end else begin
            config_ack <= port_ready & config_request_seen;
        end
    end

    assign config_arrived = port_ready & (config_request_seen != config_ack);

    always_ff @(posedge core_side_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_config <= CONFIG_DEFAULT;
        end else if (!registers_alive) begin
            core_config <= CONFIG_DEFAULT;
        end else begin
            if (config_arrived) begin
                core_config <= config_held;
            end
        end
    end

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            time_load <= 1'b0;
            test_request <= 1'b0;
        end else if (!registers_alive) begin
            time_load <= 1'b0;
            test_request <= 1'b0;
        end else begin
            time_load <= config_arrived & time_load_held;
            test_request <= config_arrived & test_request_held;
        end
    end

    // Status request, hclk side
    always_ff @(posedge register_side_clock or negedge hreset_n) begin
        if (!hreset_n) begin
            status_index_held <= '0;
        end else if (core_alive) begin
            if (status_start) begin
                status_index_held <= status_index;
            end
        end
    end

    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            status_request <= 1'b0;
            status_waiting <= 1'b0;
        end else if (!core_alive) begin
            status_request <= 1'b0;
            status_waiting <= 1'b0;
        end else if (status_start) begin
            status_request <= ~status_request;
            status_waiting <= 1'b1;
        end else if (status_done) begin
            status_waiting <= 1'b0;
        end
    end

    rag_sync u_status_ack_sync (
        .clk   (hclk),
        .rst_n (hreset_n),
        .d     (status_ack),
        .q     (status_ack_seen)
    );

    assign status_done = status_waiting & (status_ack_seen == status_request);

    // Status answer, core side
    rag_sync u_status_request_sync (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (status_request),
        .q     (status_request_seen)
    );

    assign status_arrived = port_ready & (status_request_seen != status_ack);
    assign core_status_index = status_index_held;

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= port_ready & status_request_seen;
        end
    end

    // The answer has no reset. A core reset can come after the register port
    // has seen the acknowledge and before it takes the answer, and the read
    // then ends with the value read before the reset.
    always_ff @(posedge core_side_clock) begin
        if (status_arrived) begin
            status_data <= core_status_value;
        end
    end

    // Checks
    /* verilator lint_off SYNCASYNCNET */
    register_side_loads_gated: assert property (@(posedge hclk) disable iff (!hreset_n)
        (core_alive && ((send_pending && !config_busy) || status_start)) |-> register_side_enable);
    core_side_loads_gated: assert property (@(posedge clk_core) disable iff (!core_reset_n)
        (!registers_alive || config_arrived || status_arrived) |-> core_side_enable);
    /* verilator lint_on SYNCASYNCNET */

endmodule
