// Read aligner

module ilr_aligner
  import ilr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic [WORD_BITS-1:0]                         rd_north_first,
  input  logic [WORD_BITS-1:0]                         rd_south_first,
  input  logic [(LANES+6)*SAMPLE_BITS-1:0]            rd_north_second,
  input  logic [(LANES+6)*SAMPLE_BITS-1:0]            rd_south_second,
  input  logic                                         align_read,
  input  logic [4:0]                                   align_shift,
  input  logic [LANES-1:0][7:0][3:0]                   align_index,
  output logic [LANES-1:0][7:0][SAMPLE_BITS-1:0]       window
);

  // The lanes' windows span at most LANES + 7 columns from c0, and c0 mod 24
  // is at most 23, so only the first LANES + 6 samples of the second word count
  localparam int SPAN = LANES + 7;
  localparam int PAIR = WORD_SAMPLES + SPAN - 1;

  // Capture the first word of a row
  logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] st06_first;
  logic                                     st06_valid;
  logic                                     first_clk;

  ilr_icg u_gate_first (
    .clk     (clk),
    .en      (align_read),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    st06_first <= rd_north_first | rd_south_first;
  end

  // Capture its second word one cycle later
  logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] st07_first;
  logic [SPAN-2:0][SAMPLE_BITS-1:0]         st07_second;
  logic                                     st07_valid;
  logic                                     pair_clk;

  ilr_icg u_gate_pair (
    .clk     (clk),
    .en      (st06_valid),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    st07_first <= st06_first;
    st07_second <= rd_north_second | rd_south_second;
  end

  // Shift the pair by c0 mod 24, largest step first, keeping only the samples
  // that later steps and the lane windows can reach. A shift by 16 is never
  // followed by one by 8, so its upper columns need no multiplexer.
  logic [PAIR-1:0][SAMPLE_BITS-1:0]           pair;
  logic [SPAN+14:0][SAMPLE_BITS-1:0]          shift16;
  logic [SPAN+6:0][SAMPLE_BITS-1:0]           shift8;
  logic [SPAN+2:0][SAMPLE_BITS-1:0]           shift4;
  logic [SPAN:0][SAMPLE_BITS-1:0]             shift2;
  logic [SPAN-1:0][SAMPLE_BITS-1:0]           shift1;

  assign pair = {st07_second, st07_first};

  for (genvar column = 0; column < SPAN + 15; column++) begin : g_shift16
    if (column + 16 < PAIR) begin : g_step
      assign shift16[column] = align_shift[4] ? pair[column + 16] : pair[column];
    end else begin : g_keep
      assign shift16[column] = pair[column];
    end
  end

  for (genvar column = 0; column < SPAN + 7; column++) begin : g_shift8
    assign shift8[column] = align_shift[3] ? shift16[column + 8] : shift16[column];
  end

  for (genvar column = 0; column < SPAN + 3; column++) begin : g_shift4
    assign shift4[column] = align_shift[2] ? shift8[column + 4] : shift8[column];
  end

  for (genvar column = 0; column < SPAN + 1; column++) begin : g_shift2
    assign shift2[column] = align_shift[1] ? shift4[column + 2] : shift4[column];
  end

  for (genvar column = 0; column < SPAN; column++) begin : g_shift1
    assign shift1[column] = align_shift[0] ? shift2[column + 1] : shift2[column];
  end

  logic [SPAN-1:0][SAMPLE_BITS-1:0] st08_shift;
  logic                             st08_valid;
  logic                             shift_clk;

  ilr_icg u_gate_shift (
    .clk     (clk),
    .en      (st07_valid),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    st08_shift <= shift1;
  end

  // Cut each lane's window. The index already holds the edge replication.
  logic [LANES-1:0][7:0][SAMPLE_BITS-1:0] st09_window;
  logic                                   window_clk;

  ilr_icg u_gate_window (
    .clk     (clk),
    .en      (st08_valid),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 8; tap++) begin
        st09_window[lane][tap] <= st08_shift[align_index[lane][tap]];
      end
    end
  end

  assign window = st09_window;

  // Track which stages hold a row
  always_ff @(posedge clk) begin
    if (rst) begin
      st06_valid <= 1'b0;
      st07_valid <= 1'b0;
      st08_valid <= 1'b0;
    end else begin
      st06_valid <= align_read;
      st07_valid <= st06_valid;
      st08_valid <= st07_valid;
    end
  end

endmodule
