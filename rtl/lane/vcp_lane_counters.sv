// ============================================================================
// vcp_lane_counters.sv  Cull counters and their clk_core copies
// ============================================================================

module vcp_lane_counters (
    input  logic        clk_sc,
    input  logic        test_enable,
    input  logic        sc_reset_n,
    input  logic        sc_active,
    input  logic [5:0]  count,
    input  logic        clk_core,
    input  logic        core_reset_n,
    input  logic        core_active,
    input  logic [2:0]  cnt_sel,
    output logic [31:0] cnt_value
);

    // ------------------------------------------------------------------------
    // Counters and snapshot (clk_sc)
    // ------------------------------------------------------------------------
    logic [5:0][31:0] counter;
    logic [5:0][31:0] snapshot;
    logic             request;
    logic             request_sync;
    logic             acknowledge;
    logic             capture;
    logic             snapshot_clock;

    always_ff @(posedge clk_sc) begin
        for (int i = 0; i < 6; i++) begin
            if (!sc_reset_n) begin
                counter[i] <= '0;
            end else if (count[i]) begin
                counter[i] <= counter[i] + 1'b1;
            end
        end
    end

    vcp_sync u_sync_request (
        .clk   (clk_sc),
        .rst_n (sc_active),
        .d     (request),
        .q     (request_sync)
    );

    assign capture = request_sync ^ acknowledge;

    always_ff @(posedge clk_sc) begin
        if (!sc_active) begin
            acknowledge <= 1'b0;
        end else if (capture) begin
            acknowledge <= request_sync;
        end
    end

    vcp_icg u_icg_snapshot (
        .clk         (clk_sc),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        snapshot <= counter;
    end

    // ------------------------------------------------------------------------
    // Copies (clk_core)
    // ------------------------------------------------------------------------
    logic             waiting;
    logic             acknowledge_sync;
    logic             copy;
    logic             copy_clock;
    logic [5:0][31:0] copies;

    vcp_sync u_sync_acknowledge (
        .clk   (clk_core),
        .rst_n (core_active),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // A new request goes out in the cycle after each copy
    assign copy = waiting & (acknowledge_sync == request);

    always_ff @(posedge clk_core) begin
        if (!core_active) begin
            request <= 1'b0;
            waiting <= 1'b0;
        end else begin
            request <= request ^ ~waiting;
            waiting <= ~copy;
        end
    end

    vcp_icg u_icg_copies (
        .clk         (clk_core),
        .enable      (copy | ~core_reset_n),
        .test_enable (test_enable),
        .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        if (!core_reset_n) begin
            copies <= '0;
        end else begin
            copies <= snapshot;
        end
    end

    // Select 6 and 7 read 0
    always_comb begin
        case (cnt_sel)
            3'd0:    cnt_value = copies[0];
            3'd1:    cnt_value = copies[1];
            3'd2:    cnt_value = copies[2];
            3'd3:    cnt_value = copies[3];
            3'd4:    cnt_value = copies[4];
            3'd5:    cnt_value = copies[5];
            default: cnt_value = 32'd0;
        endcase
    end

endmodule
