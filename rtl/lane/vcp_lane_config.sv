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
    input  logic        start_accepted,
    input  logic        batch_start,
    input  logic        batch_claimed,
    output logic        fresh,
    output logic        link_hold,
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
    // Arrived, claimed and applied words (clk_sc)
    // ------------------------------------------------------------------------
    logic        toggle_sync;
    logic        capture;
    logic        claim;
    logic        apply;
    logic        claimed;
    logic        fresh_next;
    logic        claimed_next;
    logic [40:0] arrived;
    logic [40:0] chosen;
    logic        arrived_clock;
    logic        chosen_clock;
    logic        applied_clock;

    vcp_sync u_sync_toggle (
        .clk   (clk_sc),
        .rst_n (sc_active),
        .d     (toggle),
        .q     (toggle_sync)
    );

    // A word is claimed by the first batch-start beat that the link accepts
    // after its arrival, and applied when that beat reaches assembly. A batch
    // start that waits in a stalled link therefore keeps the word that was in
    // force when it was accepted.
    assign capture = toggle_sync ^ echo;
    assign claim   = start_accepted & fresh;
    assign apply   = batch_start & batch_claimed;

    always_ff @(posedge clk_sc) begin
        if (!sc_active) begin
            echo           <= 1'b0;
            config_present <= 1'b0;
        end else if (capture) begin
            echo           <= toggle_sync;
            config_present <= 1'b1;
        end
    end

    assign fresh_next   = capture | (fresh & ~claim);
    assign claimed_next = claim | (claimed & ~apply);

    always_ff @(posedge clk_sc) begin
        if (!sc_reset_n) begin
            fresh <= 1'b0;
        end else begin
            fresh <= fresh_next;
        end
    end

    always_ff @(posedge clk_sc) begin
        if (!sc_active) begin
            claimed <= 1'b0;
        end else begin
            claimed <= claimed_next;
        end
    end

    // Only one claimed word can wait, so the link takes no beat while one
    // waits and a newer word has arrived
    assign link_hold = fresh_next & claimed_next;

    vcp_icg u_icg_arrived (
        .clk         (clk_sc),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (arrived_clock)
    );

    always_ff @(posedge arrived_clock) begin
        arrived <= held;
    end

    vcp_icg u_icg_chosen (
        .clk         (clk_sc),
        .enable      (claim),
        .test_enable (test_enable),
        .gated_clk   (chosen_clock)
    );

    always_ff @(posedge chosen_clock) begin
        chosen <= arrived;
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
            config_word <= chosen;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // A claim never meets a waiting one, and every apply has its claim. The
    // check starts at the first reset, since before it the flip-flops hold
    // their power-up state.
    logic checked = 1'b0;

    always_ff @(posedge clk_sc) begin
        if (!sc_active) begin
            checked <= 1'b1;
        end
    end

    always_ff @(posedge clk_sc) begin
        if (checked && sc_active) begin
            assert (!(claim && claimed));
            assert (!apply || claimed);
        end
    end

endmodule
