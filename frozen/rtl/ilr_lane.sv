// Upsampler lane

module ilr_lane
  import ilr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [7:0][SAMPLE_BITS-1:0]         window,
  input  logic                                hload,
  input  logic [3:0]                          hphase,
  input  logic                                hchroma,
  input  logic                                hvalid,
  input  logic                                hcopy,
  input  logic                                rvalid,
  input  logic [3:0]                          rphase,
  input  logic                                rchroma,
  input  logic [2:0]                          rlanes,
  output logic [SAMPLE_BITS-1:0]              sample
);

  // Partial product rows, one for each radix-4 Booth digit of a tap's
  // coefficient. Taps 3 and 4 need four digits, the outer taps fewer. A FULL
  // digit takes any value from -2 to 2, a MINUS digit only -1 or 0 and a PLUS
  // digit only 0 or 1, over both filter tables.
  localparam int ROWS = 20;
  localparam int FULL_ROWS = 12;
  localparam int SMALL_ROWS = 4;
  localparam int KIND_FULL = 0;
  localparam int KIND_MINUS = 1;
  localparam int KIND_PLUS = 2;
  localparam int ROW_TAP [ROWS] = '{0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 6, 6, 7};
  localparam int ROW_DIGIT [ROWS] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 0, 1, 0};
  localparam int ROW_KIND [ROWS] = '{
    KIND_MINUS, KIND_FULL, KIND_PLUS, KIND_FULL, KIND_FULL, KIND_MINUS, KIND_FULL, KIND_FULL, KIND_FULL,
    KIND_PLUS, KIND_FULL, KIND_FULL, KIND_FULL, KIND_PLUS, KIND_FULL, KIND_FULL, KIND_MINUS, KIND_FULL,
    KIND_PLUS, KIND_MINUS
  };
  localparam int ROW_SLOT [ROWS] = '{0, 0, 0, 1, 2, 1, 3, 4, 5, 1, 6, 7, 8, 2, 9, 10, 2, 11, 3, 3};

  // Horizontal sums are 18 bits wide, vertical sums 23 bits
  localparam int HWIDTH = 18;
  localparam int VWIDTH = 23;
  localparam int NEG_BITS = 7;
  localparam int HNODES = 3 * (ROWS + 1) - 4;
  localparam int VNODES = 3 * (ROWS + 1) - 4;

  // Rec. ITU-T H.265, Annex H, luma and chroma upsampling filter coefficients
  localparam logic signed [7:0] LUMA_COEF [16][8] = '{
    '{ 8'sd0,  8'sd0,  8'sd0,  8'sd64,  8'sd0,  8'sd0,  8'sd0,  8'sd0},
    '{ 8'sd0,  8'sd1, -8'sd3,  8'sd63,  8'sd4, -8'sd2,  8'sd1,  8'sd0},
    '{-8'sd1,  8'sd2, -8'sd5,  8'sd62,  8'sd8, -8'sd3,  8'sd1,  8'sd0},
    '{-8'sd1,  8'sd3, -8'sd8,  8'sd60, 8'sd13, -8'sd4,  8'sd1,  8'sd0},
    '{-8'sd1,  8'sd4, -8'sd10, 8'sd58, 8'sd17, -8'sd5,  8'sd1,  8'sd0},
    '{-8'sd1,  8'sd4, -8'sd11, 8'sd52, 8'sd26, -8'sd8,  8'sd3, -8'sd1},
    '{-8'sd1,  8'sd3, -8'sd9,  8'sd47, 8'sd31, -8'sd10, 8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd11, 8'sd45, 8'sd34, -8'sd10, 8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd10, 8'sd34, 8'sd45, -8'sd11, 8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd10, 8'sd31, 8'sd47, -8'sd9,  8'sd3, -8'sd1},
    '{-8'sd1,  8'sd3, -8'sd8,  8'sd26, 8'sd52, -8'sd11, 8'sd4, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd5,  8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd4,  8'sd13, 8'sd60, -8'sd8,  8'sd3, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd3,  8'sd8,  8'sd62, -8'sd5,  8'sd2, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd2,  8'sd4,  8'sd63, -8'sd3,  8'sd1,  8'sd0}
  };
  localparam logic signed [7:0] CHROMA_COEF [16][4] = '{
    '{ 8'sd0, 8'sd64,  8'sd0,  8'sd0},
    '{-8'sd2, 8'sd62,  8'sd4,  8'sd0},
    '{-8'sd2, 8'sd58, 8'sd10, -8'sd2},
    '{-8'sd4, 8'sd56, 8'sd14, -8'sd2},
    '{-8'sd4, 8'sd54, 8'sd16, -8'sd2},
    '{-8'sd6, 8'sd52, 8'sd20, -8'sd2},
    '{-8'sd6, 8'sd46, 8'sd28, -8'sd4},
    '{-8'sd4, 8'sd42, 8'sd30, -8'sd4},
    '{-8'sd4, 8'sd36, 8'sd36, -8'sd4},
    '{-8'sd4, 8'sd30, 8'sd42, -8'sd4},
    '{-8'sd4, 8'sd28, 8'sd46, -8'sd6},
    '{-8'sd2, 8'sd20, 8'sd52, -8'sd6},
    '{-8'sd2, 8'sd16, 8'sd54, -8'sd4},
    '{-8'sd2, 8'sd14, 8'sd56, -8'sd4},
    '{-8'sd2, 8'sd10, 8'sd58, -8'sd2},
    '{ 8'sd0,  8'sd4, 8'sd62, -8'sd2}
  };

  // Booth digits of one phase, as select bits
  typedef struct packed {
    logic [FULL_ROWS-1:0]  one;
    logic [FULL_ROWS-1:0]  two;
    logic [FULL_ROWS-1:0]  neg;
    logic [SMALL_ROWS-1:0] minus;
    logic [SMALL_ROWS-1:0] plus;
  } digits_t;

  function automatic digits_t booth_digits(input logic [3:0] phase, input logic chroma);
    logic [7:0][7:0] coef;
    logic [2:0]      triple;
    digits_t         digits;

    // pick the phase's coefficients, chroma taps in positions 2 to 5
    for (int tap = 0; tap < 8; tap++) begin
      coef[tap] = chroma ? 8'sd0 : LUMA_COEF[phase][tap];
    end
    if (chroma) begin
      for (int tap = 0; tap < 4; tap++) begin
        coef[tap + 2] = CHROMA_COEF[phase][tap];
      end
    end

    // recode each digit from its bit triple
    digits = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (ROW_DIGIT[row] == 0) begin
        triple = {coef[ROW_TAP[row]][1:0], 1'b0};
      end else begin
        triple = coef[ROW_TAP[row]][2 * ROW_DIGIT[row] + 1 -: 3];
      end
      if (ROW_KIND[row] == KIND_FULL) begin
        digits.one[ROW_SLOT[row]] = triple[1] ^ triple[0];
        digits.two[ROW_SLOT[row]] = (triple == 3'b100) || (triple == 3'b011);
        digits.neg[ROW_SLOT[row]] = triple[2] && !(triple[1] && triple[0]);
      end else if (ROW_KIND[row] == KIND_MINUS) begin
        digits.minus[ROW_SLOT[row]] = triple[2] && !(triple[1] && triple[0]);
      end else begin
        digits.plus[ROW_SLOT[row]] = triple[1] ^ triple[0];
      end
    end
    return digits;
  endfunction

  // Sum the weights of the negative digits, the +1 that completes each inversion
  function automatic logic [NEG_BITS-1:0] negative_weight(input logic [FULL_ROWS-1:0] neg,
                                                          input logic [SMALL_ROWS-1:0] minus);
    int weight;

    weight = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (ROW_KIND[row] == KIND_FULL && neg[ROW_SLOT[row]]) begin
        weight += 1 << (2 * ROW_DIGIT[row]);
      end
      if (ROW_KIND[row] == KIND_MINUS && minus[ROW_SLOT[row]]) begin
        weight += 1 << (2 * ROW_DIGIT[row]);
      end
    end
    return NEG_BITS'(weight);
  endfunction

  // Tabulate the digits and weights of all 32 phases at elaboration, so that
  // a phase selects them through a small table rather than through the
  // recoding and the weight sum
  typedef struct packed {
    digits_t             digits;
    logic [NEG_BITS-1:0] weight;
  } coef_t;

  typedef coef_t [31:0] coef_table_t;

  function automatic coef_table_t coefficient_table();
    coef_table_t table_value;

    for (int index = 0; index < 32; index++) begin
      table_value[index].digits = booth_digits(4'(index), index >= 16);
      table_value[index].weight = negative_weight(table_value[index].digits.neg, table_value[index].digits.minus);
    end
    return table_value;
  endfunction

  localparam coef_table_t COEF_TABLE = coefficient_table();

  // Pick the digit's multiple of a tap value, inverted when negative
  function automatic logic [INTER_BITS:0] booth_select(input logic one, input logic two, input logic neg,
                                                       input logic [INTER_BITS:0] value);
    logic [INTER_BITS:0] multiple;

    multiple = two ? {value[INTER_BITS-1:0], 1'b0} : (one ? value : '0);
    return multiple ^ {(INTER_BITS + 1){neg}};
  endfunction

  // Spread the stored digits of one row into select bits
  function automatic logic [2:0] row_select(input digits_t digits, input logic [4:0] row);
    case (ROW_KIND[row])
      KIND_FULL: row_select = {digits.one[ROW_SLOT[row]], digits.two[ROW_SLOT[row]], digits.neg[ROW_SLOT[row]]};
      KIND_MINUS: row_select = {digits.minus[ROW_SLOT[row]], 1'b0, digits.minus[ROW_SLOT[row]]};
      default: row_select = {digits.plus[ROW_SLOT[row]], 2'b00};
    endcase
  endfunction

  // Horizontal coefficients, loaded once per walk
  digits_t                        st09_hdigit;
  logic [2*NEG_BITS-1:0]          st09_hconst;
  logic                           hcoef_clk;
  coef_t                          hload_coef;

  assign hload_coef = COEF_TABLE[{hchroma, hphase}];

  ilr_icg u_gate_hcoef (
    .clk     (clk),
    .en      (hload),
    .test_en (scan_en),
    .gclk    (hcoef_clk)
  );

  always_ff @(posedge hcoef_clk) begin
    st09_hdigit <= hload_coef.digits;
    st09_hconst <= {-hload_coef.weight, hload_coef.weight};
  end

  // Build the horizontal rows. A row holds the selected multiple, and the
  // constant row adds the +1 of every negative digit and removes the bit
  // that the inversion sets above the 11-bit multiple.
  logic [HNODES-1:0][HWIDTH-1:0]  hnode;

  for (genvar row = 0; row < ROWS; row++) begin : g_hrow
    logic [2:0]           select;
    logic [SAMPLE_BITS:0] multiple;

    assign select = row_select(st09_hdigit, 5'(row));
    assign multiple = (SAMPLE_BITS + 1)'(booth_select(select[2], select[1], select[0],
                                                      (INTER_BITS + 1)'(window[ROW_TAP[row]])));
    assign hnode[row] = HWIDTH'({multiple, {(2 * ROW_DIGIT[row]){1'b0}}});
  end

  assign hnode[ROWS] = {st09_hconst[2*NEG_BITS-1:NEG_BITS], {(HWIDTH - 2 * NEG_BITS){1'b0}},
                        st09_hconst[NEG_BITS-1:0]};

  // Reduce the horizontal rows with carry-save adders, oldest rows first
  for (genvar adder = 0; adder < ROWS - 1; adder++) begin : g_hcsa
    logic [HWIDTH-1:0] a;
    logic [HWIDTH-1:0] b;
    logic [HWIDTH-1:0] c;

    assign a = hnode[3 * adder];
    assign b = hnode[3 * adder + 1];
    assign c = hnode[3 * adder + 2];
    assign hnode[ROWS + 1 + 2 * adder] = a ^ b ^ c;
    assign hnode[ROWS + 2 + 2 * adder] = {(a[HWIDTH-2:0] & b[HWIDTH-2:0]) | (a[HWIDTH-2:0] & c[HWIDTH-2:0])
                                          | (b[HWIDTH-2:0] & c[HWIDTH-2:0]), 1'b0};
  end

  // Register the horizontal sum in carry-save form. The last adder takes two
  // carry rows, so bit 1 of its carry is always zero and is not registered.
  logic [HWIDTH-1:1]              st10_hsum;
  logic [HWIDTH-1:2]              st10_hcarry;
  logic                           st10_valid;
  logic                           st10_copy;
  logic                           hsum_clk;

  ilr_icg u_gate_hsum (
    .clk     (clk),
    .en      (hvalid),
    .test_en (scan_en),
    .gclk    (hsum_clk)
  );

  always_ff @(posedge hsum_clk) begin
    st10_hsum <= hnode[HNODES-2][HWIDTH-1:1];
    st10_hcarry <= hnode[HNODES-1][HWIDTH-1:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st10_valid <= 1'b0;
      st10_copy <= 1'b0;
    end else begin
      st10_valid <= hvalid;
      st10_copy <= hcopy;
    end
  end

  // Add, drop two bits and push into the intermediate window (newest in 7).
  // Bit 0 of the sum never carries, so it is not registered.
  logic [INTER_BITS-1:0]          hsum;
  logic [7:0][INTER_BITS-1:0]     st11_inter;
  logic [INTER_BITS-1:0]          push_value;
  logic                           inter_clk;

  assign hsum = INTER_BITS'((st10_hsum + {st10_hcarry, 1'b0}) >> 1);
  assign push_value = st10_copy ? st11_inter[7] : hsum;

  ilr_icg u_gate_inter (
    .clk     (clk),
    .en      (st10_valid || st10_copy),
    .test_en (scan_en),
    .gclk    (inter_clk)
  );

  always_ff @(posedge inter_clk) begin
    st11_inter <= {push_value, st11_inter[7:1]};
  end

  // Vertical coefficients, loaded once per output row
  digits_t                        st18_vdigit;
  logic [NEG_BITS-1:0]            st18_vconst;
  logic                           st18_chroma;
  logic                           st18_active;
  logic                           st18_valid;
  logic                           vcoef_clk;

  ilr_icg u_gate_vcoef (
    .clk     (clk),
    .en      (rvalid),
    .test_en (scan_en),
    .gclk    (vcoef_clk)
  );

  coef_t                          rload_coef;

  assign rload_coef = COEF_TABLE[{rchroma, rphase}];

  always_ff @(posedge vcoef_clk) begin
    st18_vdigit <= rload_coef.digits;
    st18_vconst <= rload_coef.weight;
    st18_chroma <= rchroma;
    st18_active <= 3'(LANE) < rlanes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st18_valid <= 1'b0;
    end else begin
      st18_valid <= rvalid;
    end
  end

  // Take chroma taps from the four newest intermediates
  logic [7:0][INTER_BITS-1:0]     vtap;

  for (genvar tap = 0; tap < 8; tap++) begin : g_vtap
    if (tap >= 2 && tap <= 5) begin : g_shared
      assign vtap[tap] = st18_chroma ? st11_inter[tap + 2] : st11_inter[tap];
    end else begin : g_luma
      assign vtap[tap] = st11_inter[tap];
    end
  end

  // Build the vertical rows. The sign bit of every row is inverted, and the
  // constant row removes those bits again, adds the +1 of every negative
  // digit and the rounding offset of 512.
  logic [VNODES-1:0][VWIDTH-1:0]  vnode;

  for (genvar row = 0; row < ROWS; row++) begin : g_vrow
    logic [2:0]          select;
    logic [INTER_BITS:0] multiple;

    assign select = row_select(st18_vdigit, 5'(row));
    assign multiple = booth_select(select[2], select[1], select[0],
                                   {vtap[ROW_TAP[row]][INTER_BITS-1], vtap[ROW_TAP[row]]});
    assign vnode[row] = VWIDTH'({~multiple[INTER_BITS], multiple[INTER_BITS-1:0],
                                 {(2 * ROW_DIGIT[row]){1'b0}}});
  end

  assign vnode[ROWS] = {2'b01, {(VWIDTH - NEG_BITS - 5){1'b0}}, 3'b100, st18_vconst};

  // Reduce the vertical rows with carry-save adders, oldest rows first
  for (genvar adder = 0; adder < ROWS - 1; adder++) begin : g_vcsa
    logic [VWIDTH-1:0] a;
    logic [VWIDTH-1:0] b;
    logic [VWIDTH-1:0] c;

    assign a = vnode[3 * adder];
    assign b = vnode[3 * adder + 1];
    assign c = vnode[3 * adder + 2];
    assign vnode[ROWS + 1 + 2 * adder] = a ^ b ^ c;
    assign vnode[ROWS + 2 + 2 * adder] = {(a[VWIDTH-2:0] & b[VWIDTH-2:0]) | (a[VWIDTH-2:0] & c[VWIDTH-2:0])
                                          | (b[VWIDTH-2:0] & c[VWIDTH-2:0]), 1'b0};
  end

  // Register the vertical sum in carry-save form
  logic [VWIDTH-1:0]              st19_vsum;
  logic [VWIDTH-1:2]              st19_vcarry;
  logic                           st19_active;
  logic                           st19_valid;
  logic                           vsum_clk;

  ilr_icg u_gate_vsum (
    .clk     (clk),
    .en      (st18_valid),
    .test_en (scan_en),
    .gclk    (vsum_clk)
  );

  always_ff @(posedge vsum_clk) begin
    st19_vsum <= vnode[VNODES-2];
    st19_vcarry <= vnode[VNODES-1][VWIDTH-1:2];
    st19_active <= st18_active;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st19_valid <= 1'b0;
    end else begin
      st19_valid <= st18_valid;
    end
  end

  // Add, shift by ten and clip to the sample range
  logic [VWIDTH-11:0]             vsum;
  logic [SAMPLE_BITS-1:0]         clipped;
  logic [SAMPLE_BITS-1:0]         st20_out;
  logic                           out_clk;

  assign vsum = (VWIDTH - 10)'((st19_vsum + {st19_vcarry, 2'b00}) >> 10);

  always_comb begin
    if (vsum[VWIDTH-11]) begin
      clipped = '0;
    end else if (|vsum[VWIDTH-12:SAMPLE_BITS]) begin
      clipped = '1;
    end else begin
      clipped = vsum[SAMPLE_BITS-1:0];
    end
  end

  ilr_icg u_gate_out (
    .clk     (clk),
    .en      (st19_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    st20_out <= st19_active ? clipped : '0;
  end

  assign sample = st20_out;

endmodule
