// Base stream receiver and write packer

module ilr_packer
  import ilr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] bl_tdata,
  input  logic [3:0]  bl_tuser,
  input  logic        bl_tlast,
  input  logic        bl_tvalid,
  output logic        bl_tready,

  // picture contexts in the row tracker
  output logic        pic_request,
  output logic [4:0]  pic_luma_base,
  output logic [3:0]  pic_chroma_base,
  input  logic        pic_grant,
  input  logic        base_ctx,
  input  cfg_t        ctx_cfg [2],
  input  logic        release_luma,
  input  logic        release_chroma,
  output logic        row_written,
  output logic [1:0]  row_plane,
  output logic        row_ctx,
  output logic        return_luma,
  output logic        return_chroma,

  // line buffer write port
  output logic        wr_valid,
  output logic [3:0]  wr_bank,
  output logic [7:0]  wr_addr,
  output logic [WORD_BITS-1:0] wr_data,
  input  logic        wr_ready,

  output logic        err_base_row
);

  localparam int BEAT_BITS = 4 * SAMPLE_BITS;
  localparam int GROUPS = WORD_SAMPLES / 4;

  typedef struct packed {
    logic                 picture;
    logic [1:0]           plane;
    logic                 start;
    logic                 last;
    logic [BEAT_BITS-1:0] samples;
  } beat_in_t;

  // port and skid buffer
  beat_in_t    port_beat;
  logic        port_valid;
  logic        ready_seen;
  logic        taken;
  beat_in_t    skid_first;
  beat_in_t    skid_second;
  logic [1:0]  skid_count;
  logic [1:0]  skid_next;
  beat_in_t    head;
  logic        head_valid;
  logic        consume;
  logic        port_clk;
  logic        first_clk;
  logic        second_clk;
  logic        ring_clk;
  logic        size_clk;
  logic        row_clk;

  // picture
  logic        have_pic;
  logic        pic_granted;
  logic [8:0]  luma_beats;
  logic [8:0]  chroma_beats;
  logic [10:0] luma_height;
  logic [9:0]  chroma_height;
  logic [10:0] luma_count;
  logic [9:0]  cb_count;
  logic [9:0]  cr_count;
  logic        chroma_from_cb;
  logic signed [11:0] cb_lead;
  cfg_t        base_cfg;

  // ring of physical rows
  logic [4:0]  luma_next;
  logic [3:0]  cb_next;
  logic [3:0]  cr_next;
  logic [4:0]  luma_used;
  logic [3:0]  cb_used;
  logic [3:0]  cr_used;
  logic [3:0]  chroma_used;

  // row in progress
  logic        in_row;
  logic        draining;
  logic [1:0]  cur_plane;
  logic        cur_ctx;
  logic [3:0]  cur_bank;
  logic [8:0]  beats_left;

  // packing word
  logic [BEAT_BITS-1:0] word [GROUPS];
  logic [2:0]  group;
  logic        word_full;
  logic        word_row_end;
  logic [7:0]  word_addr;
  logic        word_free;
  logic        move;
  logic        wr_row_end;
  logic [1:0]  wr_plane;
  logic        wr_ctx;

  // decisions on the head beat
  logic        new_row;
  logic        close_row;
  logic        close_direct;
  logic        drop;
  logic        drop_start;
  logic        chroma_start;
  logic        row_plane_ok;
  logic [1:0]  start_plane;
  logic        start_full;
  logic        start_row;
  logic        pack;
  logic [2:0]  pack_group;
  logic        expected_last;
  logic        row_end;
  logic        drained;
  logic [8:0]  start_beats;
  logic [4:0]  start_phys;
  logic [3:0]  start_bank;
  logic [7:0]  start_addr;
  logic        error;

  // capture the port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= bl_tvalid;
      ready_seen <= bl_tready;
    end
  end

  // A beat is read from the port register only after a transfer. bl_tvalid
  // comes straight from its port, and its 420 ps budget leaves the gate
  // about 300 ps.
  ilr_icg u_icg_port (
    .clk     (clk),
    .en      (bl_tvalid && bl_tready),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat.picture <= bl_tuser[3];
    port_beat.plane <= bl_tuser[2:1];
    port_beat.start <= bl_tuser[0];
    port_beat.last <= bl_tlast;
    for (int sample = 0; sample < 4; sample++) begin
      port_beat.samples[sample*SAMPLE_BITS +: SAMPLE_BITS] <= bl_tdata[16*sample +: SAMPLE_BITS];
    end
  end

  // The beat in the port register was transferred at the previous edge.
  assign taken = port_valid && ready_seen;
  assign head_valid = (skid_count != 2'd0) || taken;
  assign head = (skid_count != 2'd0) ? skid_first : port_beat;
  assign skid_next = skid_count + 2'(taken) - 2'(consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      bl_tready <= 1'b0;
    end else begin
      skid_count <= skid_next;
      // Allow a transfer only if the skid has room for it and for the beat
      // that the current ready may still bring.
      bl_tready <= (skid_next == 2'd0) || (skid_next == 2'd1 && !bl_tready);
    end
  end

  // A skid entry is read only while the count covers it, and it comes to
  // hold a beat only at a transfer or, for the first entry, by the shift
  // from a full skid, so its gate opens only then.
  ilr_icg u_icg_first (
    .clk     (clk),
    .en      (taken || skid_count == 2'd2),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (consume) begin
      skid_first <= (skid_count == 2'd2) ? skid_second : port_beat;
    end else if (skid_count == 2'd0) begin
      skid_first <= port_beat;
    end
  end

  ilr_icg u_icg_second (
    .clk     (clk),
    .en      (taken),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (consume || skid_count == 2'd1) begin
      skid_second <= port_beat;
    end
  end

  // picture parameters from the base context
  assign base_cfg = ctx_cfg[base_ctx];
  assign chroma_from_cb = cb_count >= cr_count;
  assign pic_luma_base = luma_next;
  assign pic_chroma_base = chroma_from_cb ? cb_next : cr_next;
  assign chroma_used = chroma_from_cb ? cb_used : cr_used;

  // classify the head beat
  assign word_free = !word_full || !wr_valid;
  assign drained = !word_full && !wr_valid && !row_written;
  assign new_row = head.picture || head.start || (!in_row && !draining);
  assign close_row = head_valid && in_row && new_row && !word_full &&
                     ((group != 3'd0) || !wr_valid);
  assign close_direct = close_row && (group == 3'd0);

  always_comb begin
    case (head.plane)
      PLANE_Y: row_plane_ok = luma_count != luma_height;
      PLANE_CB: row_plane_ok = cb_count != chroma_height;
      PLANE_CR: row_plane_ok = cr_count != chroma_height;
      default: row_plane_ok = 1'b0;
    endcase
  end

  assign start_plane = head.picture ? PLANE_Y : head.plane;
  assign drop = head_valid && !in_row &&
                ((new_row && !head.picture && !(have_pic && row_plane_ok)) ||
                 (!new_row && draining));

  always_comb begin
    case (start_plane)
      PLANE_Y: start_full = luma_used == 5'(LUMA_ROWS);
      PLANE_CB: start_full = cb_used == 4'(CHROMA_ROWS);
      default: start_full = cr_used == 4'(CHROMA_ROWS);
    endcase
  end

  assign start_row = head_valid && !in_row && new_row && !drop && word_free && !start_full &&
                     (!head.picture || pic_granted);
  assign pack = start_row || (head_valid && in_row && !new_row && word_free);
  assign consume = drop || pack;
  assign drop_start = drop && new_row;
  assign chroma_start = (start_row || drop_start) && (start_plane == PLANE_CB || start_plane == PLANE_CR);

  // row geometry at its first beat
  assign start_beats = (start_plane == PLANE_Y) ? luma_beats : chroma_beats;
  assign start_phys = (start_plane == PLANE_Y) ? luma_next :
                      (start_plane == PLANE_CB) ? {1'b0, cb_next} : {1'b0, cr_next};

  always_comb begin
    if (start_plane == PLANE_Y) begin
      start_bank = 4'(start_phys % 5'd7);
      start_addr = 8'(start_phys / 5'd7) * 8'(ROW_WORDS);
    end else begin
      start_bank = 4'(LUMA_BANKS) + 4'(start_phys % 5'd3);
      start_addr = 8'(start_phys / 5'd3) * 8'(ROW_WORDS) +
                   ((start_plane == PLANE_CR) ? 8'(ROW_WORDS / 2) : 8'd0);
    end
  end

  // position of the beat in its row and word
  assign pack_group = start_row ? 3'd0 : group;
  assign expected_last = start_row ? (start_beats == 9'd1) : (beats_left == 9'd1);
  assign row_end = head.last || expected_last;
  assign move = word_full && !wr_valid;

  // follow the picture and the row
  always_ff @(posedge clk) begin
    if (rst) begin
      have_pic <= 1'b0;
      pic_granted <= 1'b0;
      pic_request <= 1'b0;
      in_row <= 1'b0;
      draining <= 1'b0;
      err_base_row <= 1'b0;
      return_luma <= 1'b0;
      return_chroma <= 1'b0;
    end else begin
      pic_request <= head_valid && head.picture && !in_row && !pic_granted && drained &&
                     !pic_grant;
      err_base_row <= error;

      // The base core paid a credit for a dropped luma, Cb or Cr row, and a
      // Cb and a Cr row of one index share a chroma credit.
      return_luma <= drop_start && head.plane == PLANE_Y;
      return_chroma <= drop_start &&
                       ((head.plane == PLANE_CB && cb_lead >= 0) ||
                        (head.plane == PLANE_CR && cb_lead <= 0));

      if (pic_grant) begin
        have_pic <= 1'b1;
        pic_granted <= 1'b1;
      end else if (start_row) begin
        pic_granted <= 1'b0;
      end

      if (close_row) begin
        in_row <= 1'b0;
      end else if (pack) begin
        in_row <= !row_end;
      end

      if (pack) begin
        draining <= expected_last && !head.last;
      end else if (drop) begin
        draining <= !head.last;
      end else if (new_row && head_valid) begin
        draining <= 1'b0;
      end
    end
  end

  // count rows and walk the ring
  // The counts change only at a grant, a release or a row start, and a row
  // starts only from a head beat outside a row, so the gate needs no part of
  // the longer start decision.
  ilr_icg u_icg_ring (
    .clk     (clk),
    .en      (rst || pic_grant || release_luma || release_chroma || (head_valid && !in_row)),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      luma_count <= '0;
      cb_count <= '0;
      cr_count <= '0;
      luma_next <= '0;
      cb_next <= '0;
      cr_next <= '0;
      luma_used <= '0;
      cb_used <= '0;
      cr_used <= '0;
      cb_lead <= '0;
    end else begin
      // take a granted picture start
      if (pic_grant) begin
        luma_count <= '0;
        cb_count <= '0;
        cr_count <= '0;
        cb_next <= pic_chroma_base;
        cr_next <= pic_chroma_base;
      end else if (start_row) begin
        case (start_plane)
          PLANE_Y: begin
            luma_count <= luma_count + 11'd1;
            luma_next <= (luma_next == 5'(LUMA_ROWS - 1)) ? '0 : luma_next + 5'd1;
          end
          PLANE_CB: begin
            cb_count <= cb_count + 10'd1;
            cb_next <= (cb_next == 4'(CHROMA_ROWS - 1)) ? '0 : cb_next + 4'd1;
          end
          default: begin
            cr_count <= cr_count + 10'd1;
            cr_next <= (cr_next == 4'(CHROMA_ROWS - 1)) ? '0 : cr_next + 4'd1;
          end
        endcase
      end

      // Cb rows ahead of Cr rows in the picture, taken or dropped
      if (pic_grant) begin
        cb_lead <= '0;
      end else if (chroma_start) begin
        cb_lead <= (start_plane == PLANE_CB) ? cb_lead + 12'sd1 : cb_lead - 12'sd1;
      end

      // rows in the ring that are not released
      luma_used <= luma_used + 5'(start_row && start_plane == PLANE_Y) - 5'(release_luma);
      if (pic_grant) begin
        cb_used <= chroma_used - 4'(release_chroma);
        cr_used <= chroma_used - 4'(release_chroma);
      end else begin
        cb_used <= cb_used + 4'(start_row && start_plane == PLANE_CB) - 4'(release_chroma);
        cr_used <= cr_used + 4'(start_row && start_plane == PLANE_CR) - 4'(release_chroma);
      end
    end
  end

  // flag malformed rows
  // A picture start ends the previous picture, complete or not, and flags it
  // when rows are missing.
  always_comb begin
    error = drop || close_row;
    if (pack && (head.last != expected_last)) begin
      error = 1'b1;
    end
    if (start_row && (!head.start || (head.picture && head.plane != PLANE_Y))) begin
      error = 1'b1;
    end
    if (pic_grant && have_pic &&
        (luma_count != luma_height || cb_count != chroma_height || cr_count != chroma_height)) begin
      error = 1'b1;
    end
  end

  // picture sizes at the grant
  ilr_icg u_icg_size (
    .clk     (clk),
    .en      (pic_grant),
    .test_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk) begin
    luma_beats <= 9'((base_cfg.width + 11'd3) >> 2);
    chroma_beats <= 9'((base_cfg.width[10:1] + 10'd3) >> 2);
    luma_height <= base_cfg.height;
    chroma_height <= base_cfg.height[10:1];
  end

  // row in progress, clocked while a head beat waits or a word moves on
  ilr_icg u_icg_row (
    .clk     (clk),
    .en      (head_valid || move),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (start_row) begin
      cur_plane <= start_plane;
      cur_ctx <= base_ctx;
      cur_bank <= start_bank;
    end
    if (pack) begin
      beats_left <= start_row ? start_beats - 9'd1 : beats_left - 9'd1;
    end
  end

  // pack four samples a beat
  for (genvar index = 0; index < GROUPS; index++) begin : g_group
    logic group_clk;
    logic group_en;
    logic [BEAT_BITS-1:0] samples;

    assign group_en = pack && ((pack_group == 3'(index)) || (pack_group == 3'd0));

    ilr_icg u_icg (
      .clk     (clk),
      .en      (group_en),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    // the first beat of a word clears the rest, so a short word is padded
    always_ff @(posedge group_clk) begin
      samples <= (pack_group == 3'(index)) ? head.samples : '0;
    end

    assign word[index] = samples;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group <= '0;
      word_full <= 1'b0;
      word_row_end <= 1'b0;
    end else begin
      if (pack && (row_end || pack_group == 3'(GROUPS - 1))) begin
        group <= '0;
        word_full <= 1'b1;
        word_row_end <= row_end;
      end else if (close_row && !close_direct) begin
        group <= '0;
        word_full <= 1'b1;
        word_row_end <= 1'b1;
      end else begin
        if (pack) begin
          group <= pack_group + 3'd1;
        end
        if (move) begin
          word_full <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge row_clk) begin
    if (start_row) begin
      word_addr <= start_addr;
    end else if (move) begin
      word_addr <= word_addr + 8'd1;
    end
  end

  // hand the word to the write register
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      row_written <= 1'b0;
    end else begin
      if (move) begin
        wr_valid <= 1'b1;
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
      row_written <= (wr_valid && wr_ready && wr_row_end) || close_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      row_plane <= wr_plane;
      row_ctx <= wr_ctx;
    end else if (close_direct) begin
      row_plane <= cur_plane;
      row_ctx <= cur_ctx;
    end
  end

  // The write register is gated by the hand-over.
  logic write_clk;

  ilr_icg u_icg_write (
    .clk     (clk),
    .en      (move),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int index = 0; index < GROUPS; index++) begin
      wr_data[index*BEAT_BITS +: BEAT_BITS] <= word[index];
    end
    wr_bank <= cur_bank;
    wr_addr <= word_addr;
    wr_row_end <= word_row_end;
    wr_plane <= cur_plane;
    wr_ctx <= cur_ctx;
  end

endmodule
