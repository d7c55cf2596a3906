// ============================================================================
// vcp_lane_link.sv  Shader link register with skid entry
// ============================================================================

module vcp_lane_link (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         rst_n,
    input  logic         open,
    input  logic         fresh,
    input  logic         hold,
    input  logic         vtx_valid,
    input  logic [111:0] vtx_data,
    output logic         vtx_ready,
    output logic         beat_valid,
    output logic [95:0]  beat_data,
    output logic         beat_claimed,
    output logic         start_accepted,
    input  logic         take
);

    logic         skid_valid;
    logic [95:0]  skid_data;
    logic         skid_claimed;
    logic [95:0]  incoming;
    logic         incoming_start;
    logic         incoming_claimed;
    logic         accept;
    logic         head_free;
    logic         head_load;
    logic         skid_load;
    logic         beat_valid_next;
    logic         skid_valid_next;
    logic         head_clock;
    logic         skid_clock;

    // The lane never uses z[15:0]
    assign incoming = {vtx_data[111:64], vtx_data[47:0]};

    // A batch start accepted while a new configuration waits claims it
    assign incoming_start   = vtx_data[111] & vtx_data[110];
    assign incoming_claimed = incoming_start & fresh;

    // Transfers
    assign accept    = vtx_valid & vtx_ready;
    assign head_free = ~beat_valid | take;
    assign head_load = head_free & (skid_valid | accept);
    assign skid_load = accept & ~head_free;

    assign start_accepted = accept & incoming_start;

    assign beat_valid_next = head_free ? (skid_valid | accept) : 1'b1;
    assign skid_valid_next = ~head_free & (skid_valid | accept);

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            beat_claimed <= 1'b0;
            skid_claimed <= 1'b0;
            vtx_ready    <= 1'b0;
        end else begin
            beat_valid <= beat_valid_next;
            skid_valid <= skid_valid_next;
            if (head_load) begin
                beat_claimed <= skid_valid ? skid_claimed : incoming_claimed;
            end
            if (skid_load) begin
                skid_claimed <= incoming_claimed;
            end
            vtx_ready <= open & ~hold & ~skid_valid_next;
        end
    end

    // Head and skid data
    vcp_icg u_icg_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    vcp_icg u_icg_skid (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_enable),
        .gated_clk   (skid_clock)
    );

    always_ff @(posedge head_clock) begin
        beat_data <= skid_valid ? skid_data : incoming;
    end

    always_ff @(posedge skid_clock) begin
        skid_data <= incoming;
    end

    // The skid entry is free whenever vtx_ready is high. The check starts at
    // the first reset, since before it the flip-flops hold their power-up
    // state.
    logic checked = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checked <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (checked && rst_n) begin
            assert (!(accept && skid_valid));
        end
    end

endmodule
