// Bench probes inside the RTL

// The probes are bound to modules that only the RTL has. The project's own
// probe runs compile them with the bench; sign-off's bench runs leave them
// out. Each reports a failure as the bench does, and each zero decision is
// printed.
package ilr_tb_probe_pkg;

  localparam int ENTRY_CLEARED = -1;
  localparam int ENTRY_NOT_HELD = -2;
  localparam int ENTRY_UNKNOWN = -3;

  // published on each falling edge by the row tracker's probe
  int entry_band [2][2] = '{'{ENTRY_UNKNOWN, ENTRY_UNKNOWN}, '{ENTRY_UNKNOWN, ENTRY_UNKNOWN}};
  int progress_band [2] = '{ENTRY_UNKNOWN, ENTRY_UNKNOWN};
  bit tracker_live = 1'b0;

  // counted by the intakes' probes
  int decisions = 0;
  int zero_decisions = 0;
  int index_checks = 0;

  function automatic string entry_text(int band);
    case (band)
      ENTRY_CLEARED: return "cleared";
      ENTRY_NOT_HELD: return "not held";
      ENTRY_UNKNOWN: return "unknown";
      default: return $sformatf("band %0d", band);
    endcase
  endfunction

  function automatic void probe_fail(string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

endpackage

// Line buffer: read_busy[wr_bank] stays inside read_busy whenever a write is
// offered, which is when the read is used. Checked on the falling edge, from
// registers that hold until the rising edge, once the reset has acted.
module ilr_tb_linebuf_probe #(
  parameter int BANKS = 10
) (
  input logic             clk,
  input logic             rst,
  input logic             wr_valid,
  input logic [3:0]       wr_bank,
  input logic [BANKS-1:0] read_busy
);
  import ilr_tb_probe_pkg::*;

  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (rst === 1'b1) reset_seen = 1'b1;
    if (reset_seen && wr_valid === 1'b1) begin
      index_checks++;
      if ($isunknown(wr_bank) || int'(wr_bank) >= $size(read_busy))
        probe_fail($sformatf("line buffer: read_busy[wr_bank] with wr_bank %0d, read_busy has %0d entries",
                             wr_bank, $size(read_busy)));
    end
  end
endmodule

// Aligner: st08_shift[align_index[lane][tap]] stays inside st08_shift for
// every lane and tap whenever the lane windows load (st08_valid)
module ilr_tb_aligner_probe #(
  parameter int LANES = 4,
  parameter int SPAN = 11
) (
  input logic                        clk,
  input logic                        rst,
  input logic                        st08_valid,
  input logic [LANES-1:0][7:0][3:0]  align_index
);
  import ilr_tb_probe_pkg::*;

  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (rst === 1'b1) reset_seen = 1'b1;
    if (reset_seen && st08_valid === 1'b1) begin
      index_checks++;
      for (int lane = 0; lane < LANES; lane++)
        for (int tap = 0; tap < 8; tap++)
          if ($isunknown(align_index[lane][tap]) || int'(align_index[lane][tap]) >= SPAN)
            probe_fail($sformatf("aligner: st08_shift[align_index[%0d][%0d]] with index %0d, st08_shift has %0d entries",
                                 lane, tap, align_index[lane][tap], SPAN));
    end
  end
endmodule

// Row tracker: follow which band each hold entry was computed from. The
// tracker takes a pair's band in stage a and writes its entry three edges
// later, so the probe carries the band along the stages and publishes the
// entries and the progress bands on each falling edge.
module ilr_tb_rowtrack_probe (
  input logic       clk,
  input logic       rst,
  input logic [8:0] band [2],
  input logic [8:0] a_band,
  input logic       a_ctx,
  input logic       a_core,
  input logic       c_ctx,
  input logic       c_core,
  input logic       c_clear,
  input logic       c_hold,
  input logic       allocate_ctx [2]
);
  import ilr_tb_probe_pkg::*;

  bit write_due [2][2] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
  int write_band [2][2];
  int stage_band [2] = '{ENTRY_UNKNOWN, ENTRY_UNKNOWN};
  int stage_ctx [2] = '{-1, -1};
  int stage_core [2] = '{-1, -1};

  always @(negedge clk) begin
    // apply the entry writes of the last rising edge
    foreach (write_due[ctx, core])
      if (write_due[ctx][core]) entry_band[ctx][core] = write_band[ctx][core];
    foreach (progress_band[core])
      progress_band[core] = $isunknown(band[core]) ? ENTRY_UNKNOWN : int'(band[core]);
    tracker_live = (rst === 1'b0);

    // the stages followed must match the tracker's stage c
    if (stage_ctx[1] >= 0 && (stage_ctx[1] != int'(c_ctx) || stage_core[1] != int'(c_core)))
      probe_fail($sformatf("hold pipeline: stage c holds context %0d core %0d, the probe follows %0d and %0d",
                           c_ctx, c_core, stage_ctx[1], stage_core[1]));

    // predict the entry writes of the next rising edge
    foreach (write_due[ctx, core]) begin
      write_due[ctx][core] = 1'b1;
      if (rst === 1'b1) write_band[ctx][core] = ENTRY_CLEARED;
      else if (c_ctx === 1'(ctx) && c_core === 1'(core))
        write_band[ctx][core] = c_clear ? ENTRY_CLEARED : !c_hold ? ENTRY_NOT_HELD : stage_band[1];
      else if (allocate_ctx[ctx]) write_band[ctx][core] = ENTRY_CLEARED;
      else write_due[ctx][core] = 1'b0;
    end

    // move the bands on to stages b and c
    stage_band[1] = stage_band[0];
    stage_ctx[1] = stage_ctx[0];
    stage_core[1] = stage_core[0];
    stage_band[0] = $isunknown(a_band) ? ENTRY_UNKNOWN : int'(a_band);
    stage_ctx[0] = $isunknown(a_ctx) ? -1 : int'(a_ctx);
    stage_core[0] = $isunknown(a_core) ? -1 : int'(a_core);
  end
endmodule

// Intake: when it decides on a crossing request (its settle count at the
// limit), the hold entry of the request's context and core must come from
// the core's progress band as it then is. Checked on the rising edge, from
// the values of the cycle before it, against the entries that the row
// tracker's probe published on that cycle's falling edge.
module ilr_tb_req_probe #(
  parameter bit CORE = 1'b0
) (
  input logic       clk,
  input logic       rst,
  input logic       present,
  input logic       s1_cross,
  input logic [3:0] settle,
  input logic [3:0] limit,
  input logic       unservable,
  input logic       s3_ctx
);
  import ilr_tb_probe_pkg::*;

  bit decision_seen = 1'b0;
  int core;

  assign core = int'(CORE);

  always @(posedge clk) begin
    if (rst !== 1'b0 || !tracker_live || present !== 1'b1 || s1_cross !== 1'b1 || settle !== limit) begin
      decision_seen = 1'b0;
    end else begin
      if (!decision_seen) begin
        decisions++;
        zero_decisions += int'(unservable === 1'b1);
        $display("probe: el%0d decision %0d (zeros %0d) on a hold entry of context %0d from band %0d",
                 core, decisions, unservable, s3_ctx, progress_band[core]);
      end
      decision_seen = 1'b1;
      if (entry_band[int'(s3_ctx)][core] != progress_band[core])
        probe_fail($sformatf("el%0d decision (zeros %0d) at settle %0d: hold entry of context %0d from %s, progress band %0d",
                             core, unservable, settle, s3_ctx, entry_text(entry_band[int'(s3_ctx)][core]),
                             progress_band[core]));
    end
  end
endmodule

// Bank: the macro's clock rises at exactly the rising edges that follow a
// low phase with ce_q or scan_en high, so that every access gets its edge and
// no other edge reaches the macro. The enable is taken in the low phase,
// where the gate's latch follows it, and the edge is judged at the next
// falling edge, once the reset has acted.
module ilr_tb_bank_probe (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic ce_q,
  input logic ram_clk
);
  import ilr_tb_probe_pkg::*;

  bit reset_seen = 1'b0;
  bit enabled = 1'b0;
  bit rose = 1'b0;
  bit judged = 1'b0;

  always @(posedge ram_clk) rose = 1'b1;

  always @(negedge clk) begin
    if (judged) begin
      if (rose && !enabled)
        probe_fail($sformatf("%m: macro clock rose, enable 0 in the low phase before it"));
      if (!rose && enabled)
        probe_fail($sformatf("%m: macro clock did not rise, enable 1 in the low phase before it"));
    end
    if (rst === 1'b1) reset_seen = 1'b1;
    judged = reset_seen && !$isunknown({ce_q, scan_en});
    enabled = ce_q === 1'b1 || scan_en === 1'b1;
    rose = 1'b0;
  end
endmodule

bind ilr_linebuf ilr_tb_linebuf_probe #(.BANKS(BANKS)) u_tb_probe (
  .clk       (clk),
  .rst       (rst),
  .wr_valid  (wr_valid),
  .wr_bank   (wr_bank),
  .read_busy (read_busy)
);

bind ilr_bank ilr_tb_bank_probe u_tb_probe (
  .clk     (clk),
  .rst     (rst),
  .scan_en (scan_en),
  .ce_q    (ce_q),
  .ram_clk (ram_clk)
);

bind ilr_aligner ilr_tb_aligner_probe #(.LANES(LANES), .SPAN(SPAN)) u_tb_probe (
  .clk         (clk),
  .rst         (rst),
  .st08_valid  (st08_valid),
  .align_index (align_index)
);

bind ilr_rowtrack ilr_tb_rowtrack_probe u_tb_probe (
  .clk          (clk),
  .rst          (rst),
  .band         (band),
  .a_band       (a_band),
  .a_ctx        (a_ctx),
  .a_core       (a_core),
  .c_ctx        (c_ctx),
  .c_core       (c_core),
  .c_clear      (c_clear),
  .c_hold       (c_hold),
  .allocate_ctx (allocate_ctx)
);

// The frozen RTL has no zero decision: define ILR_NO_ZERO_ANSWER to run the
// bench on it
`ifndef ILR_NO_ZERO_ANSWER
bind ilr_req ilr_tb_req_probe #(.CORE(CORE)) u_tb_probe (
  .clk        (clk),
  .rst        (rst),
  .present    (present),
  .s1_cross   (s1_cross),
  .settle     (settle),
  .limit      (SETTLE_CYCLES),
  .unservable (unservable),
  .s3_ctx     (s3_ctx)
);
`endif
