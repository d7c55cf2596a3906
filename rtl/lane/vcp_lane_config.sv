// ============================================================================
// vcp_lane_config.sv  Cull configuration crossing to clk_sc
// ============================================================================

module vcp_lane_config (
    input  logic        clk_core,
    input  logic        test_enable,
    input  logic        core_reset_n,
    input  logic        core_active,
    input  logic        cfg_load,
    input  logic [40:0] cfg_data,
    output logic        cfg_ready,
    input  logic        clk_sc,
    input  logic        sc_reset_n,
    input  logic        sc_active,
    input  logic        batch_start,
    output logic [40:0] config_word,
    output logic        config_present
);

    // Register reset values: SAMPLE_PATTERN 0x00000088, CULL_CONFIG 0x059
    localparam logic [40:0] RESET_VALUE = {32'h0000_0088, 9'h059};

    // ------------------------------------------------------------------------
    // Held word and toggle (clk_core)
    // ------------------------------------------------------------------------
    logic [40:0] held;
    logic        toggle;
    logic        echo;
    logic        echo_sync;
    logic        load;
    logic        held_clock;

    assign load = cfg_load & cfg_ready;

    vcp_sync u_sync_echo (
        .clk   (clk_core),
        .rst_n (core_active),
        .d     (echo),
        .q     (echo_sync)
    );

    // The toggle restarts at 1 against an echo of 0, so every reset of the
    // crossing sends the held word across again.
    always_ff @(posedge clk_core) begin
        if (!core_active) begin
            toggle    <= 1'b1;
            cfg_ready <= 1'b0;
        end else begin
            toggle    <= toggle ^ load;
            cfg_ready <= ~load & (echo_sync == toggle);
        end
    end

    vcp_icg u_icg_held (
        .clk         (clk_core),
        .enable      (load | ~core_reset_n),
        .test_enable (test_enable),
        .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (!core_reset_n) begin
            held <= RESET_VALUE;
        end else begin
            held <= cfg_data;
        end
    end

    // ------------------------------------------------------------------------
    // Arrived and applied words (clk_sc)
    // ------------------------------------------------------------------------
    logic        toggle_sync;
    logic        capture;
    logic        apply;
    logic        arrived_new;
    logic [40:0] arrived;
    logic        arrived_clock;
    logic        applied_clock;

    vcp_sync u_sync_toggle (
        .clk   (clk_sc),
        .rst_n (sc_active),
        .d     (toggle),
        .q     (toggle_sync)
    );

    assign capture = toggle_sync ^ echo;
    assign apply   = batch_start & arrived_new;

    always_ff @(posedge clk_sc) begin
        if (!sc_active) begin
            echo           <= 1'b0;
            config_present <= 1'b0;
        end else if (capture) begin
            echo           <= toggle_sync;
            config_present <= 1'b1;
        end
    end

    always_ff @(posedge clk_sc) begin
        if (!sc_reset_n) begin
            arrived_new <= 1'b0;
        end else if (capture) begin
            arrived_new <= 1'b1;
        end else if (apply) begin
            arrived_new <= 1'b0;
        end
    end

    vcp_icg u_icg_arrived (
        .clk         (clk_sc),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (arrived_clock)
    );

    always_ff @(posedge arrived_clock) begin
        arrived <= held;
    end

    vcp_icg u_icg_applied (
        .clk         (clk_sc),
        .enable      (apply | ~sc_reset_n),
        .test_enable (test_enable),
        .gated_clk   (applied_clock)
    );

    always_ff @(posedge applied_clock) begin
        if (!sc_reset_n) begin
            config_word <= RESET_VALUE;
        end else begin
            config_word <= arrived;
        end
    end

endmodule
