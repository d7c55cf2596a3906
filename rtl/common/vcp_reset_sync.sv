// ============================================================================
// vcp_reset_sync.sv  Reset synchronizer with two release stages
// ============================================================================

module vcp_reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic [1:0] meta;
    logic [1:0] stage;

    // Asynchronous assertion, synchronous release
    always_ff @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            meta <= '0;
        end else begin
            meta <= {meta[0], 1'b1};
        end
    end

    // Two plain stages, so that assertion also lands on a clock edge
    always_ff @(posedge clk) begin
        stage <= {stage[0], meta[1]};
    end

    assign rst_n = stage[1] | scan_mode;

endmodule
