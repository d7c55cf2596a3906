// ============================================================================
// vcp_lane_queue.sv  Output queue from clk_sc to clk_core
// ============================================================================

module vcp_lane_queue #(
    parameter int DEPTH = 8
) (
    input  logic         clk_sc,
    input  logic         test_enable,
    input  logic         sc_active,
    input  logic         sc_clear_n,
    input  logic         write,
    input  logic [134:0] write_data,
    output logic         full,
    input  logic         clk_core,
    input  logic         core_active,
    input  logic         core_clear_n,
    output logic         tri_valid,
    output logic [134:0] tri_data,
    input  logic         tri_ready,
    output logic         tri_reset
);

    // Pointers count modulo twice a power of two of at least DEPTH, and row
    // indices modulo DEPTH, so any depth from 2 up works.
    localparam int ROW_BITS     = $clog2(DEPTH);
    localparam int POINTER_BITS = ROW_BITS + 1;

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
        for (int i = 0; i < POINTER_BITS; i++) begin
            to_binary[i] = ^(gray >> i);
        end
    endfunction

    function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
        next_row = (row == ROW_BITS'(DEPTH - 1)) ? '0 : row + 1'b1;
    endfunction

    logic [134:0] rows [DEPTH];

    // ------------------------------------------------------------------------
    // Write side (clk_sc)
    // ------------------------------------------------------------------------
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray;
    logic [ROW_BITS-1:0]     write_row;
    logic [POINTER_BITS-1:0] read_gray_sync;
    logic [POINTER_BITS-1:0] occupancy;

    vcp_sync #(
        .WIDTH (POINTER_BITS)
    ) u_sync_read (
        .clk   (clk_sc),
        .rst_n (sc_active),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    assign occupancy = write_binary - to_binary(read_gray_sync);
    assign full      = occupancy >= POINTER_BITS'(DEPTH);

    always_ff @(posedge clk_sc) begin
        if (!sc_clear_n) begin
            write_binary <= '0;
            write_gray   <= '0;
            write_row    <= '0;
        end else if (write) begin
            write_binary <= write_binary + 1'b1;
            write_gray   <= to_gray(write_binary + 1'b1);
            write_row    <= next_row(write_row);
        end
    end

    // Storage rows, each on its own gated clock
    for (genvar row = 0; row < DEPTH; row++) begin : g_row
        logic         row_clock;
        logic [134:0] data;

        vcp_icg u_icg (
            .clk         (clk_sc),
            .enable      (write & (write_row == ROW_BITS'(row))),
            .test_enable (test_enable),
            .gated_clk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            data <= write_data;
        end

        assign rows[row] = data;
    end

    // ------------------------------------------------------------------------
    // Read side (clk_core)
    // ------------------------------------------------------------------------
    logic [POINTER_BITS-1:0] read_binary;
    logic [ROW_BITS-1:0]     read_row;
    logic [POINTER_BITS-1:0] write_gray_sync;
    logic                    empty;
    logic                    load;
    logic                    data_clock;

    vcp_sync #(
        .WIDTH (POINTER_BITS)
    ) u_sync_write (
        .clk   (clk_core),
        .rst_n (core_active),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign empty = read_gray == write_gray_sync;
    assign load  = core_active & ~empty & (~tri_valid | tri_ready);

    always_ff @(posedge clk_core) begin
        if (!core_clear_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_row    <= '0;
        end else if (load) begin
            read_binary <= read_binary + 1'b1;
            read_gray   <= to_gray(read_binary + 1'b1);
            read_row    <= next_row(read_row);
        end
    end

    // Output register
    always_ff @(posedge clk_core) begin
        tri_reset <= ~core_active;
        if (!core_active) begin
            tri_valid <= 1'b0;
        end else if (load) begin
            tri_valid <= 1'b1;
        end else if (tri_ready) begin
            tri_valid <= 1'b0;
        end
    end

    vcp_icg u_icg_data (
        .clk         (clk_core),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
        tri_data <= rows[read_row];
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // No write into a full queue, each pointer step changes one bit, and the
    // read side never sees more than DEPTH records. Each side is checked from
    // its first clear on, since before it the pointers hold the power-up
    // state of their flip-flops.
    logic sc_checked = 1'b0;
    logic core_checked = 1'b0;

    always_ff @(posedge clk_sc) begin
        if (!sc_clear_n) begin
            sc_checked <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!core_clear_n) begin
            core_checked <= 1'b1;
        end
    end

    always_ff @(posedge clk_sc) begin
        if (sc_checked && sc_clear_n && write) begin
            assert (sc_active && !full);
            assert ($countones(to_gray(write_binary + 1'b1) ^ write_gray) == 1);
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_checked && core_clear_n && load) begin
            assert ($countones(to_gray(read_binary + 1'b1) ^ read_gray) == 1);
        end
        if (core_checked && sc_checked && core_active) begin
            assert (POINTER_BITS'(to_binary(write_gray_sync) - read_binary) <= POINTER_BITS'(DEPTH));
        end
    end

endmodule
