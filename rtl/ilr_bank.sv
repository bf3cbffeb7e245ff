// Line buffer bank

module ilr_bank
  import ilr_pkg::*;
#(
  parameter int SECOND_SAMPLES = 10
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     rd_first,
  input  logic                     rd_second,
  input  logic [RAM_ADDR_BITS-1:0] rd_first_addr,
  input  logic [RAM_ADDR_BITS-1:0] rd_second_addr,
  input  logic                     wr_en,
  input  logic [RAM_ADDR_BITS-1:0] wr_addr,
  input  logic [RAM_BITS-1:0]      wr_data,
  output logic [WORD_BITS-1:0]     first_data,
  output logic [SECOND_SAMPLES*SAMPLE_BITS-1:0] second_data
);

  // Macro inputs, registered beside its pins
  logic [RAM_ADDR_BITS-1:0] addr_q;
  logic                     ce_q;
  logic                     we_q;
  logic                     first_q;
  logic                     second_q;
  logic                     addr_clk;

  ilr_icg u_gate_addr (
    .clk     (clk),
    .en      (rd_first || rd_second || wr_en),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (rd_first) begin
      addr_q <= rd_first_addr;
    end else if (rd_second) begin
      addr_q <= rd_second_addr;
    end else begin
      addr_q <= wr_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      ce_q <= rd_first || rd_second || wr_en;
      we_q <= wr_en;
      first_q <= rd_first;
      second_q <= rd_second;
    end
  end

  // Word selects, one cycle behind the address, stable while rd_out is valid
  logic select_first;
  logic select_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_first <= 1'b0;
      select_second <= 1'b0;
    end else begin
      select_first <= first_q;
      select_second <= second_q;
    end
  end

  // Macro clock, gated by the access that the macro takes at its next edge.
  // The macro charges its clock energy on every edge, accessed or not, and
  // its read word holds between accesses, so an edge without ce_q is wasted.
  logic ram_clk;

  ilr_icg u_gate_ram (
    .clk     (clk),
    .en      (ce_q),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  // Macro
  logic [RAM_BITS-1:0] read_data;

  fakeram7_256x256 u_ram (
    .rd_out  (read_data),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wr_data),
    .clk     (ram_clk),
    .ce_in   (ce_q)
  );

  // Gate the word onto the first and second OR trees
  assign first_data = read_data[WORD_BITS-1:0] & {WORD_BITS{select_first}};
  assign second_data = read_data[SECOND_SAMPLES*SAMPLE_BITS-1:0] & {(SECOND_SAMPLES * SAMPLE_BITS){select_second}};

endmodule
