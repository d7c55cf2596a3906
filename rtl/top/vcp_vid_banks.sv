// ============================================================================
// vcp_vid_banks.sv  Vertex-ID banks with paired writes
// ============================================================================

module vcp_vid_banks (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         vid_valid,
    output logic         vid_ready,
    input  logic [1:0]   vid_kind,
    input  logic [8:0]   vid_index,
    input  logic [31:0]  vid_id,
    input  logic [3:0]   vid_window,
    input  logic         vid_bank,
    input  logic [1:0]   vid_beats_m1,
    input  logic [9:0]   vid_count,
    output logic [1:0]   bank_free,

    input  logic         window_done,
    input  logic         done_bank,
    input  logic         read_valid,
    input  logic         read_bank,
    input  logic [7:0]   read_address,
    output logic [63:0]  read_data,
    output logic [1:0]   bank_write,

    output logic [1:0]   bank_open,
    output logic [1:0]   bank_closed,
    output logic [7:0]   bank_window,
    output logic [3:0]   bank_beats_m1,
    output logic [19:0]  bank_count,
    output logic [31:0]  pair_id
);

    localparam logic [1:0] KIND_ALLOCATE = 2'd0;
    localparam logic [1:0] KIND_OPEN     = 2'd1;
    localparam logic [1:0] KIND_CLOSE    = 2'd2;

    logic       allocate;
    logic       open;
    logic       close;
    logic       write;
    logic [7:0] write_address;
    logic [63:0] write_data;
    logic [1:0] busy;
    logic       read_bank_q;
    logic [63:0] bank_rdata [2];

    // Every item is taken in its cycle. A bank port write takes at most
    // every other item of one bank, which leaves the fetch the cycles between.
    assign vid_ready = 1'b1;

    assign allocate = vid_valid & (vid_kind == KIND_ALLOCATE);
    assign open = vid_valid & (vid_kind == KIND_OPEN);
    assign close = vid_valid & (vid_kind == KIND_CLOSE);

    // Odd index completes a pair, odd count flushes the lone last ID
    assign write = (allocate & vid_index[0]) | (close & vid_count[0]);
    assign write_address = allocate ? vid_index[8:1] : vid_count[8:1];
    assign write_data = {allocate ? vid_id : 32'd0, pair_id};
    assign bank_write = {write & vid_bank, write & ~vid_bank};

    always_ff @(posedge clk) begin
        if (allocate && !vid_index[0]) begin
            pair_id <= vid_id;
        end
    end

    // ------------------------------------------------------------------------
    // Bank state
    // ------------------------------------------------------------------------
    // A window's bank is bit 0 of its number. busy rises after the open item
    // of a window is taken (the window open pulse), and falls once the fetch
    // has read the bank's last ID.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 2'b00;
            bank_open <= 2'b00;
            bank_closed <= 2'b00;
            bank_window <= 8'd0;
            bank_beats_m1 <= 4'd0;
            bank_count <= 20'd0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (open && (vid_bank == bank[0])) begin
                    busy[bank] <= 1'b1;
                end else if (window_done && (done_bank == bank[0])) begin
                    busy[bank] <= 1'b0;
                end

                if (vid_bank == bank[0]) begin
                    if (open) begin
                        bank_open[bank] <= 1'b1;
                        bank_closed[bank] <= 1'b0;
                        bank_window[4 * bank +: 4] <= vid_window;
                        bank_beats_m1[2 * bank +: 2] <= vid_beats_m1;
                        bank_count[10 * bank +: 10] <= 10'd0;
                    end
                    if (allocate) begin
                        bank_count[10 * bank +: 10] <= bank_count[10 * bank +: 10] + 10'd1;
                    end
                    if (close) begin
                        bank_closed[bank] <= 1'b1;
                    end
                end
                if (window_done && (done_bank == bank[0])) begin
                    bank_open[bank] <= 1'b0;
                end
            end
        end
    end

    assign bank_free = ~busy;

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic bank_select_write;
        logic bank_select_read;

        assign bank_select_write = bank_write[bank];
        assign bank_select_read = read_valid & (read_bank == bank[0]);

        vcp_sram_256x64 u_bank (
            .clk   (clk),
            .ce    (bank_select_write | bank_select_read),
            .we    (bank_select_write),
            .addr  (bank_select_write ? write_address : read_address),
            .wdata (write_data),
            .rdata (bank_rdata[bank])
        );
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_bank_q <= read_bank;
        end
    end

    assign read_data = bank_rdata[read_bank_q];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst_n === 1'b1) begin
            read_write_exclusive: assert (!(read_valid && bank_write[read_bank]));
            open_on_free_bank: assert (!(open && busy[vid_bank]));
            bank_of_window: assert (!(vid_valid && (vid_bank != vid_window[0])));
            allocation_in_order: assert (!(allocate && ({1'b0, vid_index} != bank_count[10 * vid_bank +: 10])));
            close_count_matches: assert (!(close && (vid_count != bank_count[10 * vid_bank +: 10])));
        end
    end

endmodule
