// Position generator and walk sequencer

module ilr_posgen
  import ilr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   walk_start,
  input  walk_t                                  walk,
  input  logic                                   walk_zero,
  output logic [BANKS-1:0]                       rd_first_sel,
  output logic [RAM_ADDR_BITS-1:0]               rd_first_addr,
  output logic [BANKS-1:0]                       rd_second_sel,
  output logic [RAM_ADDR_BITS-1:0]               rd_second_addr,
  output logic                                   align_read,
  output logic [4:0]                             align_shift,
  output logic [LANES-1:0][7:0][3:0]             align_index,
  output logic                                   lane_hload,
  output logic [LANES-1:0][3:0]                  lane_hphase,
  output logic                                   lane_hchroma,
  output logic                                   lane_hvalid,
  output logic                                   lane_hcopy,
  output logic                                   lane_rvalid,
  output logic [3:0]                             lane_rphase,
  output logic                                   lane_rchroma,
  output logic [2:0]                             lane_rlanes,
  input  logic [LANES-1:0][SAMPLE_BITS-1:0]      lane_sample,
  output logic                                   beat_valid,
  output beat_t                                  beat
);

  // Positions carry 16 fraction bits, so bits 29:16 hold a reference
  // column or row and bits 15:12 its phase
  localparam int POS_BITS = 30;
  localparam int REF_BITS = POS_BITS - 16;

  // Walk sequence: slot s of the walk is decided while seq_slot holds s,
  // from edge 2 + s, and its bank address is registered at edge 4 + s
  logic       seq_busy;
  logic [4:0] seq_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_busy <= 1'b0;
      seq_slot <= '0;
    end else if (walk_start) begin
      seq_busy <= 1'b1;
      seq_slot <= '0;
    end else if (seq_busy) begin
      seq_busy <= seq_slot != 5'(WALK_CYCLES - 1);
      seq_slot <= seq_slot + 5'd1;
    end
  end

  // Plane of the walk; an invalid plane code is served as luma
  logic walk_chroma;

  assign walk_chroma = walk.plane == PLANE_CB || walk.plane == PLANE_CR;

  // Word index and offset of a column in its row
  function automatic logic [11:0] divide_24(input logic [10:0] column);
    logic [7:0] eighth;

    eighth = column[10:3];
    return {7'(eighth / 8'd3), 2'(eighth % 8'd3), column[2:0]};
  endfunction

  // Physical row of a picture row. A row number splits into 64s and a rest,
  // and 64 is one more than a multiple of both 21 and 9, so the parts are
  // added before the remainder is taken.
  function automatic logic [4:0] physical_row(input logic [10:0] row, input logic [4:0] base, input logic chroma);
    logic [6:0] folded;

    folded = 7'(row[10:6]) + 7'(row[5:0]) + 7'(base);
    return chroma ? 5'(folded % 7'd9) : 5'(folded % 7'd21);
  endfunction

  // Multiply at edge 2. The rounding term, the offset and the step back to
  // the first window column (3) or row (3 luma, 1 chroma) are added in the
  // same tree, so that the reference sits in the upper bits. The clamp
  // values of the last column and row are prepared beside it.
  logic signed [POS_BITS-1:0] column_offset;
  logic signed [POS_BITS-1:0] row_offset;
  logic signed [POS_BITS-1:0] column_pos;
  logic signed [POS_BITS-1:0] row_pos;
  logic [10:0]                last_column;
  logic [11:0]                last_split;
  logic [4:0]                 bottom_row;
  logic                       product_clk;

  assign column_offset = POS_BITS'(2048) + POS_BITS'($signed(walk.off_x) * 4096) - POS_BITS'(3 * 65536);
  assign row_offset = POS_BITS'(2048) + POS_BITS'($signed(walk.off_y) * 4096)
                      - (walk_chroma ? POS_BITS'(65536) : POS_BITS'(3 * 65536));

  ilr_icg u_gate_product (
    .clk     (clk),
    .en      (walk_start),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    column_pos <= POS_BITS'(walk.x) * POS_BITS'(walk.scale_x) + column_offset;
    row_pos <= POS_BITS'(walk.y) * POS_BITS'(walk.scale_y) + row_offset;
    last_column <= walk.plane_width - 11'd1;
    last_split <= divide_24(walk.plane_width - 11'd1);
    bottom_row <= physical_row(walk.plane_height - 11'd1, walk.row_base, walk_chroma);
  end

  // Lane columns at edge 3: column x + i is i steps of scale_x further
  logic [LANES-1:0][REF_BITS-1:0] lane_ref;
  logic [LANES-1:0][3:0]          lane_phase;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_pos
    logic [POS_BITS-1:12] position;

    assign position = (POS_BITS - 12)'((column_pos + POS_BITS'(lane * walk.scale_x)) >> 12);
    assign lane_ref[lane] = position[POS_BITS-1:16];
    assign lane_phase[lane] = position[15:12];
  end

  // First window column c0, clamped into the plane, and its word and offset
  logic [REF_BITS-1:0] first_column;
  logic [10:0]         column_clamped;
  logic [11:0]         column_split;
  logic                column_left;
  logic                column_right;

  assign first_column = column_pos[POS_BITS-1:16];
  assign column_left = first_column[REF_BITS-1];
  assign column_right = !column_left && first_column >= REF_BITS'(walk.plane_width);

  always_comb begin
    if (column_left) begin
      column_clamped = '0;
      column_split = '0;
    end else if (column_right) begin
      column_clamped = last_column;
      column_split = last_split;
    end else begin
      column_clamped = first_column[10:0];
      column_split = divide_24(first_column[10:0]);
    end
  end

  // First window row T0, clamped, and its physical row in the buffer

  logic [REF_BITS-1:0] first_row;
  logic [4:0]          row_start;
  logic                row_above;
  logic                row_below;

  assign first_row = row_pos[POS_BITS-1:16];
  assign row_above = first_row[REF_BITS-1];
  assign row_below = !row_above && first_row >= REF_BITS'(walk.plane_height);

  always_comb begin
    if (row_above) begin
      row_start = walk.row_base;
    end else if (row_below) begin
      row_start = bottom_row;
    end else begin
      row_start = physical_row(first_row[10:0], walk.row_base, walk_chroma);
    end
  end

  // Walk constants at edge 3
  logic                           walk_first;
  logic [LANES-1:0][REF_BITS-1:0] ref_q;
  logic [LANES-1:0][3:0]          phase_q;
  logic [10:0]                    column_q;
  logic [6:0]                     word_q;
  logic [4:0]                     shift_q;
  logic                           chroma_q;
  logic                           cr_q;
  logic                           walk_clk;

  assign walk_first = seq_busy && seq_slot == 5'd0;

  ilr_icg u_gate_walk (
    .clk     (clk),
    .en      (walk_first),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    ref_q <= lane_ref;
    phase_q <= lane_phase;
    column_q <= column_clamped;
    word_q <= column_split[11:5];
    shift_q <= column_split[4:0];
    chroma_q <= walk_chroma;
    cr_q <= walk.plane == PLANE_CR;
  end

  // Decide each slot: push a new row (read), push a copy, or nothing. Luma
  // fills the eight-row window in slots 0 to 7, chroma the four-row window in
  // slots 4 to 7. Slot 8 + j pushes when output row j + 1 starts one base row
  // lower and is served. The first push always reads the clamped first row,
  // later ones read the next row while it lies inside the plane.
  logic               row_inc;
  logic               push;
  logic               read_first;
  logic               next_inside;
  logic [4:0]         row_last;
  logic               seq_read;
  logic               seq_copy;
  logic               seq_first;
  logic [4:0]         seq_row;
  logic [REF_BITS-1:0] seq_next;
  logic               sequence_clk;

  always_comb begin
    if (seq_slot < 5'd8) begin
      push = !walk_chroma || seq_slot >= 5'd4;
    end else begin
      push = seq_slot < 5'(WALK_CYCLES - 1) && row_inc && seq_slot < walk.rows + 5'd7;
    end
  end

  assign read_first = walk_first ? !walk_chroma : seq_first;
  assign next_inside = !seq_next[REF_BITS-1] && seq_next != '0 && seq_next < REF_BITS'(walk.plane_height);
  assign row_last = chroma_q ? 5'(CHROMA_ROWS - 1) : 5'(LUMA_ROWS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_read <= 1'b0;
      seq_copy <= 1'b0;
    end else if (walk_first) begin
      seq_read <= read_first;
      seq_copy <= 1'b0;
    end else begin
      seq_read <= seq_busy && push && (seq_first || next_inside);
      seq_copy <= seq_busy && push && !seq_first && !next_inside;
    end
  end

  // The window rows and the row fraction below change only during a walk.
  ilr_icg u_gate_sequence (
    .clk     (clk),
    .en      (seq_busy),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (walk_first) begin
      seq_first <= !read_first;
      seq_row <= row_start;
      seq_next <= read_first ? first_row + REF_BITS'(1) : first_row;
    end else if (seq_busy && push) begin
      seq_first <= 1'b0;
      if (!seq_first && next_inside) begin
        seq_row <= seq_row == row_last ? 5'd0 : seq_row + 5'd1;
      end
      seq_next <= seq_next + REF_BITS'(1);
    end
  end

  // Row step of output row j at edge 10 + j: carry out of the row fraction
  logic [15:0] read_fraction;

  always_ff @(posedge sequence_clk) begin
    if (seq_busy && seq_slot == 5'd6) begin
      read_fraction <= row_pos[15:0];
    end else if (seq_busy) begin
      {row_inc, read_fraction} <= {1'b0, read_fraction} + {1'b0, walk.scale_y};
    end
  end

  // Bank and slot of a physical row
  function automatic logic [BANKS-1:0] row_bank(input logic [4:0] row, input logic chroma);
    return chroma ? BANKS'(1) << (5'(LUMA_BANKS) + row % 5'd3) : BANKS'(1) << (row % 5'd7);
  endfunction

  function automatic logic [RAM_ADDR_BITS-1:0] row_address(input logic [4:0] row, input logic chroma,
                                                          input logic cr, input logic [6:0] word);
    logic [1:0] slot;

    slot = chroma ? 2'(row / 5'd3) : 2'(row / 5'd7);
    return RAM_ADDR_BITS'(slot * ROW_WORDS) + (cr ? RAM_ADDR_BITS'(ROW_WORDS / 2) : '0) + RAM_ADDR_BITS'(word);
  endfunction

  // Read the first word of the slot's row, and the second word of the
  // previous slot's row in the same cycle
  logic       second_read;
  logic [4:0] second_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_read <= 1'b0;
    end else begin
      second_read <= seq_read;
    end
  end

  always_ff @(posedge clk) begin
    second_row <= seq_row;
  end

  assign rd_first_sel = seq_read ? row_bank(seq_row, chroma_q) : '0;
  assign rd_first_addr = row_address(seq_row, chroma_q, cr_q, word_q);
  assign rd_second_sel = second_read ? row_bank(second_row, chroma_q) : '0;
  assign rd_second_addr = row_address(second_row, chroma_q, cr_q, word_q + 7'd1);

  // Follow each slot down the pipeline: the first word is on the buses in
  // the cycle ending at edge 6 + s, the lane windows at edge 9 + s
  logic [9:5] read_at;
  logic [9:4] copy_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at <= '0;
      copy_at <= '0;
    end else begin
      read_at <= {read_at[8:5], second_read};
      copy_at <= {copy_at[8:4], seq_copy};
    end
  end

  assign align_read = read_at[5];
  assign lane_hvalid = read_at[9];
  assign lane_hcopy = copy_at[9];

  // Per-lane window offsets from c0 at edge 4, saturated to the range that
  // the cut can tell apart, and the last column that lies inside the plane
  logic [LANES-1:0][4:0] start_limited;
  logic [LANES-1:0][4:0] lane_start;
  logic [3:0]            column_room;
  logic [10:0]           room;
  logic                  offset_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_start
    logic signed [REF_BITS-1:0] start;

    assign start = $signed(ref_q[lane] - REF_BITS'(column_q));
    assign start_limited[lane] = start < -REF_BITS'(8) ? -5'sd8 : (start > REF_BITS'(11) ? 5'sd11 : start[4:0]);
  end

  assign room = last_column - column_q;

  ilr_icg u_gate_offset (
    .clk     (clk),
    .en      (seq_busy && seq_slot == 5'd1),
    .test_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    lane_start <= start_limited;
    column_room <= room > 11'd15 ? 4'd15 : room[3:0];
  end

  // Cut positions at edge 8: tap t of lane i reads the shifted sample
  // min(max(start + t, 0), room)
  logic [LANES-1:0][7:0][3:0] cut;
  logic [LANES-1:0][7:0][3:0] index_q;
  logic                       index_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cut
    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
      logic signed [5:0] column;

      assign column = $signed({lane_start[lane][4], lane_start[lane]}) + 6'sd1 * tap;
      assign cut[lane][tap] = column < 0 ? 4'd0 : (column > $signed({2'b00, column_room}) ? column_room : column[3:0]);
    end
  end

  ilr_icg u_gate_index (
    .clk     (clk),
    .en      (seq_busy && seq_slot == 5'd5),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_q <= cut;
  end

  // Shift at edge 7 and horizontal load pulse at edge 8
  logic [4:0] shift_at;
  logic       hload_q;

  always_ff @(posedge clk) begin
    if (seq_busy && seq_slot == 5'd4) begin
      shift_at <= shift_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hload_q <= 1'b0;
    end else begin
      hload_q <= seq_busy && seq_slot == 5'd5;
    end
  end

  assign align_shift = shift_at;
  assign align_index = index_q;
  assign lane_hload = hload_q;
  assign lane_hphase = phase_q;
  assign lane_hchroma = chroma_q;

  // Output rows: row j is handed to the lanes at edge 17 + j with its phase
  logic        row_valid;
  logic [3:0]  rows_left;
  logic [15:0] row_fraction;
  logic [15:0] row_step;
  logic        row_chroma;
  logic [2:0]  row_lanes;
  logic        row_core;
  logic        row_block_last;
  logic        row_load;
  logic        row_clk;
  logic        count_clk;

  assign row_load = seq_busy && seq_slot == 5'd14;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (rows_left == '0) begin
      row_valid <= 1'b0;
    end
  end

  ilr_icg u_gate_row (
    .clk     (clk),
    .en      (row_load),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_step <= walk.scale_y;
    row_chroma <= walk_chroma;
    row_lanes <= walk_zero ? 3'd0 : walk.lanes;
    row_core <= walk.core;
    row_block_last <= walk.last;
  end

  ilr_icg u_gate_count (
    .clk     (clk),
    .en      (row_load || row_valid),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (row_load) begin
      rows_left <= 4'(walk.rows - 5'd1);
      row_fraction <= row_pos[15:0];
    end else if (row_valid) begin
      rows_left <= rows_left - 4'd1;
      row_fraction <= row_fraction + row_step;
    end
  end

  assign lane_rvalid = row_valid;
  assign lane_rphase = row_fraction[15:12];
  assign lane_rchroma = row_chroma;
  assign lane_rlanes = row_lanes;

  // Beat control, three edges behind the row, beside the lanes' samples
  logic [2:0] beat_valid_at;
  logic [2:0] beat_core_at;
  logic [2:0] beat_last_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_at <= '0;
    end else begin
      beat_valid_at <= {beat_valid_at[1:0], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_core_at <= {beat_core_at[1:0], row_core};
    beat_last_at <= {beat_last_at[1:0], row_block_last && rows_left == '0};
  end

  assign beat_valid = beat_valid_at[2];

  always_comb begin
    beat.core = beat_core_at[2];
    beat.last = beat_last_at[2];
    beat.data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat.data[16*lane +: SAMPLE_BITS] = lane_sample[lane];
    end
  end

endmodule
