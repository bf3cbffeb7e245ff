// Zero answer logic added to the routed layout

// The layout's flops give only their inverted output, so every register
// value comes in inverted (_n); next states go out true.
module ilr_zero_req (
  input  logic [14:0] s3_row_n,
  input  logic [10:0] s3_height_n,
  input  logic        s3_luma_n,
  input  logic        s3_ctx_n,
  input  logic        s1_cross_n,
  input  logic        s1_valid_n,
  input  logic [3:0]  settle_n,
  input  logic        head_zero_n,
  input  logic [4:0]  tail_count_n,
  input  logic        block_busy_n,
  input  logic [1:0]  hold_n,
  input  logic [21:0] luma_n,
  input  logic [19:0] chroma_n,
  input  logic [1:0]  closed_n,
  output logic [3:0]  settle_next,
  output logic        head_zero_next,
  output logic [1:0]  closed_or_zero
);

  logic signed [14:0] s3_row;
  logic [10:0] s3_height;
  logic        luma;
  logic        ctx;
  logic        present;
  logic        busy;
  logic [3:0]  settle;
  logic [10:0] luma_first;
  logic [9:0]  chroma_first;
  logic [11:0] own_end;
  logic [11:0] other_end;
  logic        own_reached;
  logic        other_reached;

  assign s3_row = ~s3_row_n;
  assign s3_height = ~s3_height_n;
  assign luma = !s3_luma_n;
  assign ctx = !s3_ctx_n;
  assign present = !s1_valid_n;
  assign busy = (~tail_count_n != 5'd0) || !block_busy_n;
  assign settle = ~settle_n;

  // count the quiet cycles of a presented request, up to ten
  always_comb begin
    if (present && !busy) begin
      settle_next = (settle == 4'd10) ? settle : settle + 4'd1;
    end else begin
      settle_next = '0;
    end
  end

  // first held rows of the request's context
  assign luma_first = hold_n[ctx] ? '1 : ~luma_n[11*ctx +: 11];
  assign chroma_first = hold_n[ctx] ? '1 : ~chroma_n[10*ctx +: 10];

  // first unwritable row of the request's plane, by its own buffer and by
  // the other plane's in the base order, each compared on its own
  assign own_end = luma ? {1'b0, luma_first} + 12'd21 : {2'b00, chroma_first} + 12'd9;
  assign other_end = luma ? {1'b0, chroma_first, 1'b0} + 12'd20 : 12'(({1'b0, luma_first} + 12'd21) >> 1);
  assign own_reached = (s3_row >= $signed({3'b000, own_end})) && ({1'b0, s3_height} > own_end);
  assign other_reached = (s3_row >= $signed({3'b000, other_end})) && ({1'b0, s3_height} > other_end);

  assign head_zero_next = !s1_cross_n && (settle == 4'd10) && (own_reached || other_reached);

  // a registered zero decision makes the request startable as a closed
  // picture does, on the intake's own copy of each context's closed flag
  assign closed_or_zero = ~closed_n | {2{!head_zero_n}};

endmodule

module ilr_zero_walk (
  input  logic [1:0] head_zero_n,
  input  logic [1:0] zero_q_n,
  input  logic       form_core_n,
  input  logic       walk_zero_n,
  input  logic [2:0] row_lanes_next_before,
  output logic [1:0] zero_q_next,
  output logic       walk_zero_next,
  output logic [2:0] row_lanes_next
);

  assign zero_q_next = ~head_zero_n;
  assign walk_zero_next = form_core_n ? !zero_q_n[0] : !zero_q_n[1];
  assign row_lanes_next = walk_zero_n ? row_lanes_next_before : 3'd0;

endmodule

module ilr_zero (
  input  logic [14:0] core0_s3_row_n,
  input  logic [10:0] core0_s3_height_n,
  input  logic        core0_s3_luma_n,
  input  logic        core0_s3_ctx_n,
  input  logic        core0_s1_cross_n,
  input  logic        core0_s1_valid_n,
  input  logic [3:0]  core0_settle_n,
  input  logic [4:0]  core0_tail_count_n,
  input  logic        core0_block_busy_n,
  input  logic [1:0]  core0_hold_n,
  input  logic [21:0] core0_luma_n,
  input  logic [19:0] core0_chroma_n,
  output logic [3:0]  core0_settle_next,
  output logic        core0_head_zero_next,
  output logic [1:0]  core0_closed_or_zero,
  input  logic [14:0] core1_s3_row_n,
  input  logic [10:0] core1_s3_height_n,
  input  logic        core1_s3_luma_n,
  input  logic        core1_s3_ctx_n,
  input  logic        core1_s1_cross_n,
  input  logic        core1_s1_valid_n,
  input  logic [3:0]  core1_settle_n,
  input  logic [4:0]  core1_tail_count_n,
  input  logic        core1_block_busy_n,
  input  logic [1:0]  core1_hold_n,
  input  logic [21:0] core1_luma_n,
  input  logic [19:0] core1_chroma_n,
  output logic [3:0]  core1_settle_next,
  output logic        core1_head_zero_next,
  output logic [1:0]  core1_closed_or_zero,
  input  logic [1:0]  closed_n,
  input  logic [1:0]  head_zero_n,
  input  logic [1:0]  zero_q_n,
  input  logic        form_core_n,
  input  logic        walk_zero_n,
  input  logic [2:0]  row_lanes_next_before,
  output logic [1:0]  zero_q_next,
  output logic        walk_zero_next,
  output logic [2:0]  row_lanes_next
);

  ilr_zero_req u_core0 (
    .s3_row_n              (core0_s3_row_n),
    .s3_height_n           (core0_s3_height_n),
    .s3_luma_n             (core0_s3_luma_n),
    .s3_ctx_n              (core0_s3_ctx_n),
    .s1_cross_n            (core0_s1_cross_n),
    .s1_valid_n            (core0_s1_valid_n),
    .settle_n              (core0_settle_n),
    .head_zero_n           (head_zero_n[0]),
    .tail_count_n          (core0_tail_count_n),
    .block_busy_n          (core0_block_busy_n),
    .hold_n                (core0_hold_n),
    .luma_n                (core0_luma_n),
    .chroma_n              (core0_chroma_n),
    .closed_n              (closed_n),
    .settle_next           (core0_settle_next),
    .head_zero_next        (core0_head_zero_next),
    .closed_or_zero        (core0_closed_or_zero)
  );

  ilr_zero_req u_core1 (
    .s3_row_n              (core1_s3_row_n),
    .s3_height_n           (core1_s3_height_n),
    .s3_luma_n             (core1_s3_luma_n),
    .s3_ctx_n              (core1_s3_ctx_n),
    .s1_cross_n            (core1_s1_cross_n),
    .s1_valid_n            (core1_s1_valid_n),
    .settle_n              (core1_settle_n),
    .head_zero_n           (head_zero_n[1]),
    .tail_count_n          (core1_tail_count_n),
    .block_busy_n          (core1_block_busy_n),
    .hold_n                (core1_hold_n),
    .luma_n                (core1_luma_n),
    .chroma_n              (core1_chroma_n),
    .closed_n              (closed_n),
    .settle_next           (core1_settle_next),
    .head_zero_next        (core1_head_zero_next),
    .closed_or_zero        (core1_closed_or_zero)
  );

  ilr_zero_walk u_walk (
    .head_zero_n           (head_zero_n),
    .zero_q_n              (zero_q_n),
    .form_core_n           (form_core_n),
    .walk_zero_n           (walk_zero_n),
    .row_lanes_next_before (row_lanes_next_before),
    .zero_q_next           (zero_q_next),
    .walk_zero_next        (walk_zero_next),
    .row_lanes_next        (row_lanes_next)
  );

endmodule
