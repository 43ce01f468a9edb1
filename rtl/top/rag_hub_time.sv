// Hub time counter disciplined by the timing reference.
// Every rising edge of time_ref adds 2500 (9.765625 periods) to the reference
// count, and between edges the count is extrapolated by 218 a core cycle,
// held below the next edge. The first commit of the time source stream,
// while enabled, after a core reset or a time load request sets hub time to
// that frame's timestamp plus the link delay.
module rag_hub_time (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         time_ref,
    input  logic [3:0]   enable,
    input  logic [11:0]  link_delay,
    input  logic         time_load,
    input  logic [3:0]   commit,
    input  logic [127:0] commit_time,
    output logic [31:0]  hub_time,
    output logic         hub_valid
);

    localparam logic [31:0] REF_STEP = 32'd2500;
    localparam logic [11:0] CYCLE_STEP = 12'd218;
    localparam logic [11:0] OFFSET_LIMIT = 12'd2499;

    logic        ref_sync;
    logic        ref_last;
    logic        ref_edge;
    logic [31:0] reference;
    logic [11:0] offset;
    logic [12:0] offset_next;
    logic        loaded;
    logic        load_armed;
    logic [3:0]  candidates;
    logic [31:0] selected_time;
    logic        load;
    logic        load_request;
    logic [31:0] load_time;

    // Reference edge
    rag_sync u_ref_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (time_ref),
        .q     (ref_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_last <= 1'b0;
        end else begin
            ref_last <= ref_sync;
        end
    end

    assign ref_edge = ref_sync & ~ref_last;

    // Load from the time source stream, the only bit that enable can hold
    assign candidates = commit & enable;

    always_comb begin
        selected_time = commit_time[31:0];
        for (int s = 3; s >= 0; s--) begin
            if (candidates[s]) begin
                selected_time = commit_time[32*s +: 32];
            end
        end
    end

    assign load = |candidates & (~loaded | load_armed);

    // The load is registered once before it reaches the count, to keep the
    // commit selection and the link delay sum out of the count's own cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_request <= 1'b0;
            load_time <= '0;
        end else begin
            load_request <= load;
            if (load) begin
                load_time <= selected_time + {12'd0, link_delay, 8'd0};
            end
        end
    end

    // Reference count and extrapolation
    logic [11:0] offset_step;

    assign offset_next = {1'b0, offset} + {1'b0, CYCLE_STEP};

    always_comb begin
        if (ref_edge) begin
            offset_step = '0;
        end else if (offset_next > {1'b0, OFFSET_LIMIT}) begin
            offset_step = OFFSET_LIMIT;
        end else begin
            offset_step = offset_next[11:0];
        end
    end

    // A load moves the reference count and keeps the extrapolation running,
    // so the next time_ref edge adds one step to the loaded time and no more.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference <= '0;
            offset <= '0;
        end else begin
            offset <= offset_step;
            if (load_request) begin
                reference <= load_time - {20'd0, offset_step};
            end else if (ref_edge) begin
                reference <= reference + REF_STEP;
            end
        end
    end

    // Validity and load requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            load_armed <= 1'b0;
        end else begin
            if (load) begin
                loaded <= 1'b1;
            end
            if (time_load) begin
                load_armed <= 1'b1;
            end else if (load) begin
                load_armed <= 1'b0;
            end
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hub_time <= '0;
            hub_valid <= 1'b0;
        end else begin
            hub_time <= reference + {20'd0, offset};
            hub_valid <= loaded & (hub_valid | ~load_request);
        end
    end

endmodule
