// AHB-Lite slave and configuration register file.
// Configuration reads answer with no wait state from a read register that is
// loaded in the address phase. Every write spends one wait state while its
// value is checked, and a status read waits on the crossing to the core.
// Illegal transfers end with the two-cycle ERROR response and change nothing.
module rag_ahb (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    // SEQ and NONSEQ are treated alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    output logic         busy,
    output logic [106:0] config_word,
    output logic         config_write,
    output logic         time_command,
    output logic         test_command,

    input  logic         core_alive,
    output logic         status_start,
    output logic [4:0]   status_index,
    input  logic         status_done,
    input  logic [31:0]  status_data
);

    localparam logic [31:0] ID_VALUE = 32'h5241_4701;

    typedef enum logic [2:0] {
        IDLE,
        WRITE_CHECK,
        STATUS_WAIT,
        ERROR_FIRST,
        ERROR_SECOND
    } state_t;

    // Register select, one bit a writable register
    localparam int SELECT_CTRL = 0;
    localparam int SELECT_OUT_DELAY = 1;
    localparam int SELECT_DROP_WAIT = 2;
    localparam int SELECT_LINK_DELAY = 3;
    localparam int SELECT_LOOP = 4;
    localparam int SELECT_TIME_CMD = 5;
    localparam int SELECT_GAIN = 6;
    localparam int SELECT_MBIST_CTRL = 10;

    state_t      state;
    logic        take;
    logic        size_ok;
    logic        address_ok;
    logic        is_status;
    logic        is_writable;
    logic [10:0] select;
    logic [10:0] write_select;
    logic [4:0]  index;
    logic [31:0] config_value;
    logic        value_ok;

    logic [3:0]  ctrl_enable;
    logic [1:0]  time_source;
    logic [10:0] out_delay;
    logic [7:0]  drop_wait;
    logic [11:0] link_delay;
    logic [2:0]  phase_shift;
    logic [2:0]  rate_shift;
    logic [15:0] gain [4];

    // Address phase decode
    assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign size_ok = ahb_hsize == 3'b010;

    always_comb begin
        select = '0;
        is_status = 1'b0;
        address_ok = 1'b1;
        index = '0;
        config_value = '0;
        case (ahb_haddr)
            12'h000: config_value = ID_VALUE;
            12'h004: begin
                select[SELECT_CTRL] = 1'b1;
                config_value = {26'd0, time_source, ctrl_enable};
            end
            12'h008: begin
                select[SELECT_OUT_DELAY] = 1'b1;
                config_value = {21'd0, out_delay};
            end
            12'h00C: begin
                select[SELECT_DROP_WAIT] = 1'b1;
                config_value = {24'd0, drop_wait};
            end
            12'h010: begin
                select[SELECT_LINK_DELAY] = 1'b1;
                config_value = {20'd0, link_delay};
            end
            12'h014: begin
                select[SELECT_LOOP] = 1'b1;
                config_value = {25'd0, rate_shift, 1'b0, phase_shift};
            end
            12'h018: select[SELECT_TIME_CMD] = 1'b1;
            12'h01C: select[SELECT_MBIST_CTRL] = 1'b1;
            12'h020: begin
                select[SELECT_GAIN] = 1'b1;
                config_value = {16'd0, gain[0]};
            end
            12'h024: begin
                select[SELECT_GAIN + 1] = 1'b1;
                config_value = {16'd0, gain[1]};
            end
            12'h028: begin
                select[SELECT_GAIN + 2] = 1'b1;
                config_value = {16'd0, gain[2]};
            end
            12'h02C: begin
                select[SELECT_GAIN + 3] = 1'b1;
                config_value = {16'd0, gain[3]};
            end
            12'h100: is_status = 1'b1;
            12'h104: begin
                is_status = 1'b1;
                index = 5'd1;
            end
            12'h108: begin
                is_status = 1'b1;
                index = 5'd2;
            end
            12'h10C: begin
                is_status = 1'b1;
                index = 5'd3;
            end
            12'h110: begin
                is_status = 1'b1;
                index = 5'd4;
            end
            12'h114: begin
                is_status = 1'b1;
                index = 5'd5;
            end
            12'h118: begin
                is_status = 1'b1;
                index = 5'd6;
            end
            12'h11C: begin
                is_status = 1'b1;
                index = 5'd7;
            end
            default: begin
                if (ahb_haddr[11:6] == 6'b0010_00 && ahb_haddr[1:0] == 2'b00) begin
                    is_status = 1'b1;
                    index = {1'b1, ahb_haddr[5:2]};
                end else begin
                    address_ok = 1'b0;
                end
            end
        endcase
    end

    assign is_writable = |select;

    // Write value check, bits outside the fields must be zero
    always_comb begin
        value_ok = 1'b0;
        case (1'b1)
            write_select[SELECT_CTRL]: value_ok = ahb_hwdata[31:6] == '0;
            write_select[SELECT_OUT_DELAY]: value_ok = ahb_hwdata[31:11] == '0 && ahb_hwdata[10:0] >= 11'd128 && ahb_hwdata[10:0] <= 11'd1320;
            write_select[SELECT_DROP_WAIT]: value_ok = ahb_hwdata[31:8] == '0 && ahb_hwdata[7:0] >= 8'd1 && ahb_hwdata[7:0] <= 8'd64;
            write_select[SELECT_LINK_DELAY]: value_ok = ahb_hwdata[31:12] == '0;
            write_select[SELECT_LOOP]: value_ok = ahb_hwdata[31:7] == '0 && !ahb_hwdata[3];
            write_select[SELECT_TIME_CMD]: value_ok = ahb_hwdata[31:1] == '0;
            write_select[SELECT_MBIST_CTRL]: value_ok = ahb_hwdata[31:1] == '0;
            default: value_ok = ahb_hwdata[31:16] == '0;
        endcase
    end

    // Transfer state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            write_select <= '0;
            ahb_hrdata <= '0;
            status_start <= 1'b0;
            status_index <= '0;
        end else begin
            status_start <= 1'b0;
            case (state)
                WRITE_CHECK: begin
                    state <= value_ok ? IDLE : ERROR_FIRST;
                end
                STATUS_WAIT: begin
                    if (!core_alive) begin
                        state <= ERROR_FIRST;
                    end else if (status_done) begin
                        state <= IDLE;
                        ahb_hrdata <= status_data;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_SECOND;
                end
                default: begin
                    state <= IDLE;
                    if (take) begin
                        if (!size_ok || !address_ok) begin
                            state <= ERROR_FIRST;
                        end else if (ahb_hwrite) begin
                            if (is_writable) begin
                                state <= WRITE_CHECK;
                                write_select <= select;
                            end else begin
                                state <= ERROR_FIRST;
                            end
                        end else if (is_status) begin
                            if (core_alive) begin
                                state <= STATUS_WAIT;
                                status_start <= 1'b1;
                                status_index <= index;
                            end else begin
                                state <= ERROR_FIRST;
                            end
                        end else begin
                            ahb_hrdata <= config_value;
                        end
                    end
                end
            endcase
        end
    end

    assign ahb_hreadyout = state == IDLE || state == ERROR_SECOND;
    assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;

    // Configuration registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= '0;
            time_source <= '0;
            out_delay <= 11'd400;
            drop_wait <= 8'd48;
            link_delay <= 12'd200;
            phase_shift <= 3'd2;
            rate_shift <= 3'd3;
            for (int s = 0; s < 4; s++) begin
                gain[s] <= 16'h4000;
            end
            config_write <= 1'b0;
            time_command <= 1'b0;
            test_command <= 1'b0;
        end else begin
            config_write <= 1'b0;
            time_command <= 1'b0;
            test_command <= 1'b0;
            if (state == WRITE_CHECK && value_ok) begin
                if (write_select[SELECT_CTRL]) begin
                    ctrl_enable <= ahb_hwdata[3:0];
                    time_source <= ahb_hwdata[5:4];
                end
                if (write_select[SELECT_OUT_DELAY]) begin
                    out_delay <= ahb_hwdata[10:0];
                end
                if (write_select[SELECT_DROP_WAIT]) begin
                    drop_wait <= ahb_hwdata[7:0];
                end
                if (write_select[SELECT_LINK_DELAY]) begin
                    link_delay <= ahb_hwdata[11:0];
                end
                if (write_select[SELECT_LOOP]) begin
                    phase_shift <= ahb_hwdata[2:0];
                    rate_shift <= ahb_hwdata[6:4];
                end
                for (int s = 0; s < 4; s++) begin
                    if (write_select[SELECT_GAIN + s]) begin
                        gain[s] <= ahb_hwdata[15:0];
                    end
                end
                config_write <= ~write_select[SELECT_TIME_CMD] & ~write_select[SELECT_MBIST_CTRL];
                time_command <= write_select[SELECT_TIME_CMD] & ahb_hwdata[0];
                test_command <= write_select[SELECT_MBIST_CTRL] & ahb_hwdata[0];
            end
        end
    end

    assign config_word = {time_source, gain[3], gain[2], gain[1], gain[0], rate_shift, phase_shift, link_delay, drop_wait, out_delay, ctrl_enable};

    // Keep the clock running until the pulses are taken
    assign busy = state != IDLE || config_write || time_command || test_command || status_start;

endmodule
