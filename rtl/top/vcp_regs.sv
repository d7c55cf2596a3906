// ============================================================================
// vcp_regs.sv  AXI4-Lite registers and their clk_core copies
// ============================================================================

module vcp_regs (
    input  logic         clk_cfg,
    input  logic         cfg_rst_n,
    input  logic         clk_core,
    input  logic         core_rst_n,

    input  logic         lite_awvalid,
    output logic         lite_awready,
    input  logic [11:0]  lite_awaddr,
    input  logic         lite_wvalid,
    output logic         lite_wready,
    input  logic [31:0]  lite_wdata,
    input  logic [3:0]   lite_wstrb,
    output logic         lite_bvalid,
    input  logic         lite_bready,
    output logic [1:0]   lite_bresp,
    input  logic         lite_arvalid,
    output logic         lite_arready,
    input  logic [11:0]  lite_araddr,
    output logic         lite_rvalid,
    input  logic         lite_rready,
    output logic [31:0]  lite_rdata,
    output logic [1:0]   lite_rresp,

    output logic [7:0]   lane_cfg_load,
    output logic [40:0]  lane_cfg_data,
    input  logic [7:0]   lane_cfg_ready,
    output logic [2:0]   lane_cnt_sel,
    input  logic [255:0] lane_cnt_value,
    input  logic [7:0]   lane_reset,

    output logic         ctl_enable,
    output logic         ctl_restart,
    output logic [7:0]   ctl_lane_mask,
    output logic [15:0]  ctl_idle_limit,
    output logic [1:0]   ctl_beats_m1,

    input  logic         front_halted,
    input  logic         front_window_open,
    input  logic [3:0]   front_window,
    input  logic         status_idle,
    input  logic         ring_full,
    input  logic [15:0]  ring_head,
    input  logic         front_aborted,
    input  logic         axi_error,

    output logic [28:0]  ring_base,
    output logic [15:0]  ring_size,
    output logic [15:0]  ring_tail_copy
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // Register offsets, as word addresses
    localparam logic [9:0] ADDR_CONTROL        = 10'h000;
    localparam logic [9:0] ADDR_STATUS         = 10'h001;
    localparam logic [9:0] ADDR_LANE_MASK      = 10'h002;
    localparam logic [9:0] ADDR_CULL_CONFIG    = 10'h003;
    localparam logic [9:0] ADDR_SAMPLE_PATTERN = 10'h004;
    localparam logic [9:0] ADDR_ATTR_CONFIG    = 10'h005;
    localparam logic [9:0] ADDR_IDLE_LIMIT     = 10'h006;
    localparam logic [9:0] ADDR_RING_BASE_LO   = 10'h008;
    localparam logic [9:0] ADDR_RING_BASE_HI   = 10'h009;
    localparam logic [9:0] ADDR_RING_SIZE      = 10'h00A;
    localparam logic [9:0] ADDR_RING_TAIL      = 10'h00B;
    localparam logic [9:0] ADDR_RING_HEAD      = 10'h00C;
    localparam logic [9:0] ADDR_ERROR_COUNT    = 10'h00D;

    localparam logic [8:0]  CULL_CONFIG_RESET    = 9'h059;
    localparam logic [31:0] SAMPLE_PATTERN_RESET = 32'h0000_0088;
    localparam logic [15:0] IDLE_LIMIT_RESET     = 16'h0100;

    logic        control_enable;
    logic        restart_pulse;
    logic [7:0]  lane_mask;
    logic [8:0]  cull_config;
    logic [31:0] sample_pattern;
    logic [1:0]  beats_m1;
    logic [15:0] idle_limit;
    logic [20:0] ring_base_lo;
    logic [7:0]  ring_base_hi;
    logic [15:0] ring_size_value;
    logic [15:0] ring_tail;

    logic [7:0]  error_aborted;
    logic [7:0]  error_axi;
    logic [7:0]  error_lane_resets;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    // LANE_COUNT: lane in word[5:3], counter in word[2:0], six counters
    function automatic logic is_count_address(input logic [3:0] page, input logic [1:0] counter_high);
        is_count_address = (page == 4'h1) && (counter_high != 2'b11);
    endfunction

    function automatic logic is_listed_address(input logic [9:0] word);
        case (word)
            ADDR_CONTROL,
            ADDR_STATUS,
            ADDR_LANE_MASK,
            ADDR_CULL_CONFIG,
            ADDR_SAMPLE_PATTERN,
            ADDR_ATTR_CONFIG,
            ADDR_IDLE_LIMIT,
            ADDR_RING_BASE_LO,
            ADDR_RING_BASE_HI,
            ADDR_RING_SIZE,
            ADDR_RING_TAIL,
            ADDR_RING_HEAD,
            ADDR_ERROR_COUNT: is_listed_address = 1'b1;
            default:          is_listed_address = is_count_address(word[9:6], word[2:1]);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------
    logic        write_address_held;
    logic [9:0]  write_word;
    logic        write_data_held;
    logic [31:0] write_data;
    logic [31:0] write_mask;
    logic        write_commit;
    logic        port_open;

    // The readies stay low from the edge that takes the reset until the
    // first edge out of it, so no transfer is taken and lost in reset.
    always_ff @(posedge clk_cfg) begin
        if (!cfg_rst_n) begin
            port_open <= 1'b0;
        end else begin
            port_open <= 1'b1;
        end
    end

    assign lite_awready = port_open & ~write_address_held;
    assign lite_wready = port_open & ~write_data_held;
    assign write_commit = write_address_held & write_data_held & ~lite_bvalid;

    always_ff @(posedge clk_cfg) begin
        if (!cfg_rst_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            lite_bvalid <= 1'b0;
            lite_bresp <= RESP_OKAY;
        end else begin
            if (lite_awvalid && lite_awready) begin
                write_address_held <= 1'b1;
            end else if (write_commit) begin
                write_address_held <= 1'b0;
            end

            if (lite_wvalid && lite_wready) begin
                write_data_held <= 1'b1;
            end else if (write_commit) begin
                write_data_held <= 1'b0;
            end

            if (write_commit) begin
                lite_bvalid <= 1'b1;
                lite_bresp <= is_listed_address(write_word) ? RESP_OKAY : RESP_SLVERR;
            end else if (lite_bready) begin
                lite_bvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (lite_awvalid && lite_awready) begin
            write_word <= lite_awaddr[11:2];
        end
        if (lite_wvalid && lite_wready) begin
            write_data <= lite_wdata;
            write_mask <= {{8{lite_wstrb[3]}}, {8{lite_wstrb[2]}}, {8{lite_wstrb[1]}}, {8{lite_wstrb[0]}}};
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    logic control_restart_bit;

    assign control_restart_bit = write_mask[1] & write_data[1];

    always_ff @(posedge clk_cfg) begin
        if (!cfg_rst_n) begin
            control_enable <= 1'b0;
            restart_pulse <= 1'b0;
            lane_mask <= 8'hFF;
            cull_config <= CULL_CONFIG_RESET;
            sample_pattern <= SAMPLE_PATTERN_RESET;
            beats_m1 <= 2'd0;
            idle_limit <= IDLE_LIMIT_RESET;
            ring_base_lo <= 21'd0;
            ring_base_hi <= 8'd0;
            ring_size_value <= 16'd0;
            ring_tail <= 16'd0;
        end else begin
            restart_pulse <= write_commit && (write_word == ADDR_CONTROL) && control_restart_bit;
            if (write_commit) begin
                case (write_word)
                    ADDR_CONTROL:        control_enable <= write_mask[0] ? write_data[0] : control_enable;
                    ADDR_LANE_MASK:      lane_mask <= (lane_mask & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
                    ADDR_CULL_CONFIG:    cull_config <= (cull_config & ~write_mask[8:0]) | (write_data[8:0] & write_mask[8:0]);
                    ADDR_SAMPLE_PATTERN: sample_pattern <= (sample_pattern & ~write_mask) | (write_data & write_mask);
                    ADDR_ATTR_CONFIG:    beats_m1 <= (beats_m1 & ~write_mask[1:0]) | (write_data[1:0] & write_mask[1:0]);
                    ADDR_IDLE_LIMIT:     idle_limit <= (idle_limit & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
                    ADDR_RING_BASE_LO:   ring_base_lo <= (ring_base_lo & ~write_mask[31:11]) | (write_data[31:11] & write_mask[31:11]);
                    ADDR_RING_BASE_HI:   ring_base_hi <= (ring_base_hi & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
                    ADDR_RING_SIZE:      ring_size_value <= (ring_size_value & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
                    ADDR_RING_TAIL:      ring_tail <= (ring_tail & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
                    default:             ;
                endcase
            end
        end
    end

    // Copies kept by the clk_core datapath
    // ------------------------------------------------------------------------
    // After rst_cfg_n the datapath keeps its copies of these registers until
    // software writes them again, so a configuration reset alone does not
    // send the reset values to the lanes or to the open window.
    logic kept_lane_mask;
    logic kept_cull;
    logic kept_attr;
    logic kept_idle_limit;
    logic kept_base_lo;
    logic kept_base_hi;
    logic kept_size;
    logic kept_tail;

    always_ff @(posedge clk_cfg) begin
        if (!cfg_rst_n) begin
            kept_lane_mask <= 1'b1;
            kept_cull <= 1'b1;
            kept_attr <= 1'b1;
            kept_idle_limit <= 1'b1;
            kept_base_lo <= 1'b1;
            kept_base_hi <= 1'b1;
            kept_size <= 1'b1;
            kept_tail <= 1'b1;
        end else if (write_commit) begin
            if (write_word == ADDR_LANE_MASK) kept_lane_mask <= 1'b0;
            if ((write_word == ADDR_CULL_CONFIG) || (write_word == ADDR_SAMPLE_PATTERN)) kept_cull <= 1'b0;
            if (write_word == ADDR_ATTR_CONFIG) kept_attr <= 1'b0;
            if (write_word == ADDR_IDLE_LIMIT) kept_idle_limit <= 1'b0;
            if (write_word == ADDR_RING_BASE_LO) kept_base_lo <= 1'b0;
            if (write_word == ADDR_RING_BASE_HI) kept_base_hi <= 1'b0;
            if (write_word == ADDR_RING_SIZE) kept_size <= 1'b0;
            if (write_word == ADDR_RING_TAIL) kept_tail <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Read channels
    // ------------------------------------------------------------------------
    logic        count_pending;
    logic [2:0]  count_lane;
    logic [9:0]  read_word;
    logic [31:0] read_value;

    assign read_word = lite_araddr[11:2];
    assign lite_arready = port_open & ~lite_rvalid & ~count_pending;

    // clk_core state is sampled straight across the 2:1 boundary
    always_comb begin
        case (read_word)
            ADDR_CONTROL:        read_value = {31'd0, control_enable};
            ADDR_STATUS:         read_value = {16'd0, front_window, lane_reset, status_idle, ring_full, front_window_open, front_halted};
            ADDR_LANE_MASK:      read_value = {24'd0, lane_mask};
            ADDR_CULL_CONFIG:    read_value = {23'd0, cull_config};
            ADDR_SAMPLE_PATTERN: read_value = sample_pattern;
            ADDR_ATTR_CONFIG:    read_value = {30'd0, beats_m1};
            ADDR_IDLE_LIMIT:     read_value = {16'd0, idle_limit};
            ADDR_RING_BASE_LO:   read_value = {ring_base_lo, 11'd0};
            ADDR_RING_BASE_HI:   read_value = {24'd0, ring_base_hi};
            ADDR_RING_SIZE:      read_value = {16'd0, ring_size_value};
            ADDR_RING_TAIL:      read_value = {16'd0, ring_tail};
            ADDR_RING_HEAD:      read_value = {16'd0, ring_head};
            ADDR_ERROR_COUNT:    read_value = {8'd0, error_lane_resets, error_axi, error_aborted};
            default:             read_value = 32'd0;
        endcase
    end

    // Lane counters take one more clk_cfg cycle through the lanes' select
    always_ff @(posedge clk_cfg) begin
        if (!cfg_rst_n) begin
            lite_rvalid <= 1'b0;
            lite_rresp <= RESP_OKAY;
            count_pending <= 1'b0;
        end else begin
            if (lite_arvalid && lite_arready) begin
                lite_rvalid <= ~is_count_address(read_word[9:6], read_word[2:1]);
                lite_rresp <= is_listed_address(read_word) ? RESP_OKAY : RESP_SLVERR;
                count_pending <= is_count_address(read_word[9:6], read_word[2:1]);
            end else if (count_pending) begin
                lite_rvalid <= 1'b1;
                count_pending <= 1'b0;
            end else if (lite_rready) begin
                lite_rvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (!cfg_rst_n) begin
            lane_cnt_sel <= 3'd0;
            count_lane <= 3'd0;
        end else if (lite_arvalid && lite_arready && is_count_address(read_word[9:6], read_word[2:1])) begin
            lane_cnt_sel <= read_word[2:0];
            count_lane <= read_word[5:3];
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (lite_arvalid && lite_arready) begin
            lite_rdata <= read_value;
        end else if (count_pending) begin
            lite_rdata <= lane_cnt_value[32 * count_lane +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // clk_core copies
    // ------------------------------------------------------------------------
    logic restart_seen;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            ctl_enable <= 1'b0;
            ctl_lane_mask <= 8'hFF;
            ctl_idle_limit <= IDLE_LIMIT_RESET;
            ctl_beats_m1 <= 2'd0;
            restart_seen <= 1'b0;
            ctl_restart <= 1'b0;
        end else begin
            ctl_enable <= control_enable;
            if (!kept_lane_mask) ctl_lane_mask <= lane_mask;
            if (!kept_idle_limit) ctl_idle_limit <= idle_limit;
            if (!kept_attr) ctl_beats_m1 <= beats_m1;
            restart_seen <= restart_pulse;
            ctl_restart <= restart_pulse & ~restart_seen;
        end
    end

    // Ring base and size are loaded into the writer's shadows at window
    // open, from these copies. A window can open in the cycles in which the
    // clearing of ENABLE by rst_cfg_n crosses to clk_core, and it then
    // takes the base and size of before the reset.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            ring_base <= 29'd0;
            ring_size <= 16'd0;
        end else begin
            if (!kept_base_lo) ring_base[20:0] <= ring_base_lo;
            if (!kept_base_hi) ring_base[28:21] <= ring_base_hi;
            if (!kept_size) ring_size <= ring_size_value;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            ring_tail_copy <= 16'd0;
        end else if (control_enable && !kept_tail) begin
            ring_tail_copy <= ring_tail;
        end
    end

    // ------------------------------------------------------------------------
    // Cull configuration to the lanes
    // ------------------------------------------------------------------------
    logic [7:0] lane_dirty;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            lane_cfg_data <= {SAMPLE_PATTERN_RESET, CULL_CONFIG_RESET};
            lane_dirty <= 8'd0;
        end else begin
            if (!kept_cull) lane_cfg_data <= {sample_pattern, cull_config};
            if (!kept_cull && (lane_cfg_data != {sample_pattern, cull_config})) begin
                lane_dirty <= 8'hFF;
            end else begin
                lane_dirty <= lane_dirty & ~lane_cfg_load;
            end
        end
    end

    // A lane's cfg_ready can fall in any cycle after a reset of its own
    // crossings, so the load is qualified by it without a register.
    assign lane_cfg_load = lane_dirty & lane_cfg_ready;

    // ------------------------------------------------------------------------
    // Error counts
    // ------------------------------------------------------------------------
    // Every lane whose crossings go into reset counts once. A lane still in
    // reset when rst_core_n ends does not count, because rst_core_n clears
    // the count.
    logic [7:0] lane_reset_seen;
    logic [7:0] lane_reset_rose;
    logic [3:0] lane_reset_new;
    logic [8:0] lane_reset_sum;

    assign lane_reset_rose = lane_reset & ~lane_reset_seen;

    always_comb begin
        lane_reset_new = 4'd0;
        for (int lane = 0; lane < 8; lane++) begin
            lane_reset_new = lane_reset_new + {3'd0, lane_reset_rose[lane]};
        end
    end

    assign lane_reset_sum = {1'b0, error_lane_resets} + {5'd0, lane_reset_new};

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            error_aborted <= 8'd0;
            error_axi <= 8'd0;
            error_lane_resets <= 8'd0;
            lane_reset_seen <= 8'hFF;
        end else begin
            if (front_aborted && (error_aborted != 8'hFF)) begin
                error_aborted <= error_aborted + 8'd1;
            end
            if (axi_error && (error_axi != 8'hFF)) begin
                error_axi <= error_axi + 8'd1;
            end
            error_lane_resets <= lane_reset_sum[8] ? 8'hFF : lane_reset_sum[7:0];
            lane_reset_seen <= lane_reset;
        end
    end

endmodule
