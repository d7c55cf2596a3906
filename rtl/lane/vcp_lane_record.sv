// ============================================================================
// vcp_lane_record.sv  Cull decision and survivor record
// ============================================================================

module vcp_lane_record (
    input  logic         active,
    input  logic         valid,
    input  logic         triangle,
    input  logic         batch_end,
    input  logic         aborted,
    input  logic [95:0]  ids,
    input  logic [27:0]  tiles,
    input  logic [7:0]   depth,
    input  logic         clip_hit,
    input  logic [1:0]   cull_mode,
    input  logic         front_cw,
    input  logic         cover_enable,
    input  logic         area_positive,
    input  logic         area_negative,
    input  logic         exact,
    input  logic         box_hit,
    input  logic [3:0]   pass_positive,
    input  logic [3:0]   pass_negative,
    input  logic         queue_full,
    output logic         advance,
    output logic         write,
    output logic [134:0] record,
    output logic         count_triangle,
    output logic         count_clip,
    output logic         count_facing,
    output logic         count_coverage,
    output logic         count_survivor
);

    logic       front;
    logic       facing_cull;
    logic       covered;
    logic       coverage_cull;
    logic       survive;
    logic       keep;
    logic       counted;
    logic [1:0] kind;

    // Clip, then facing, then coverage
    assign front         = front_cw ? area_negative : area_positive;
    assign facing_cull   = (~area_positive & ~area_negative)
                         | (cull_mode[0] & ~front)
                         | (cull_mode[1] & front);
    assign covered       = exact ? (area_positive ? |pass_positive : |pass_negative) : box_hit;
    assign coverage_cull = cover_enable & ~covered;
    assign survive       = ~clip_hit & ~facing_cull & ~coverage_cull;

    // A culled last triangle still ends its batch
    assign kind = triangle ? (survive ? {1'b0, batch_end} : 2'd2) : {1'b1, aborted};
    assign keep = survive & triangle;

    assign record = keep ? {depth, tiles, front, ids, kind} : {133'd0, kind};

    // The whole pipeline waits while a full queue blocks the last stage, and
    // stops in the cycle in which the crossings enter reset
    assign advance = active & ~(valid & queue_full);
    assign write   = advance & valid & (~triangle | survive | batch_end);

    // A triangle counts where its outcome is known, so that one flushed by a
    // reset counts nowhere
    assign counted        = advance & valid & triangle;
    assign count_triangle = counted;
    assign count_clip     = counted & clip_hit;
    assign count_facing   = counted & ~clip_hit & facing_cull;
    assign count_coverage = counted & ~clip_hit & ~facing_cull & coverage_cull;
    assign count_survivor = counted & survive;

endmodule
