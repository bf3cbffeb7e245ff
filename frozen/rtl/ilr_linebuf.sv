// Line buffer

module ilr_linebuf
  import ilr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [BANKS-1:0]         rd_first_sel,
  input  logic [RAM_ADDR_BITS-1:0] rd_first_addr,
  input  logic [BANKS-1:0]         rd_second_sel,
  input  logic [RAM_ADDR_BITS-1:0] rd_second_addr,
  input  logic                     wr_valid,
  input  logic [3:0]               wr_bank,
  input  logic [RAM_ADDR_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0]     wr_data,
  output logic                     wr_ready,
  output logic [WORD_BITS-1:0]     rd_north_first,
  output logic [(LANES+6)*SAMPLE_BITS-1:0] rd_north_second,
  output logic [WORD_BITS-1:0]     rd_south_first,
  output logic [(LANES+6)*SAMPLE_BITS-1:0] rd_south_second
);

  // Only the first LANES + 6 samples of a second word reach a lane window
  localparam int SECOND_SAMPLES = LANES + 6;
  localparam int SECOND_BITS = SECOND_SAMPLES * SAMPLE_BITS;

  // Accept a write unless its bank is read at the same edge
  logic [BANKS-1:0] read_busy;
  logic [BANKS-1:0] write_sel;
  logic             write;

  assign read_busy = rd_first_sel | rd_second_sel;
  assign wr_ready = !read_busy[wr_bank];
  assign write = wr_valid && wr_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    assign write_sel[bank] = write && wr_bank == 4'(bank);
  end

  // Shared write data, registered with the bank inputs
  logic [WORD_BITS-1:0] write_word;
  logic                 write_clk;

  ilr_icg u_gate_write (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= wr_data;
  end

  // Banks 0 to 4 form the north row, 5 to 9 the south row
  logic [BANKS-1:0][WORD_BITS-1:0] first_data;
  logic [BANKS-1:0][SECOND_BITS-1:0] second_data;

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[0]),
    .rd_second      (rd_second_sel[0]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[0]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[0]),
    .second_data    (second_data[0])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[1]),
    .rd_second      (rd_second_sel[1]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[1]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[1]),
    .second_data    (second_data[1])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[2]),
    .rd_second      (rd_second_sel[2]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[2]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[2]),
    .second_data    (second_data[2])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[3]),
    .rd_second      (rd_second_sel[3]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[3]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[3]),
    .second_data    (second_data[3])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_4 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[4]),
    .rd_second      (rd_second_sel[4]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[4]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[4]),
    .second_data    (second_data[4])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_5 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[5]),
    .rd_second      (rd_second_sel[5]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[5]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[5]),
    .second_data    (second_data[5])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_6 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[6]),
    .rd_second      (rd_second_sel[6]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[6]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[6]),
    .second_data    (second_data[6])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_7 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[7]),
    .rd_second      (rd_second_sel[7]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[7]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[7]),
    .second_data    (second_data[7])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_8 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[8]),
    .rd_second      (rd_second_sel[8]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[8]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[8]),
    .second_data    (second_data[8])
  );

  ilr_bank #(
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) u_bank_9 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_first       (rd_first_sel[9]),
    .rd_second      (rd_second_sel[9]),
    .rd_first_addr  (rd_first_addr),
    .rd_second_addr (rd_second_addr),
    .wr_en          (write_sel[9]),
    .wr_addr        (wr_addr),
    .wr_data        ({{(RAM_BITS - WORD_BITS){1'b0}}, write_word}),
    .first_data     (first_data[9]),
    .second_data    (second_data[9])
  );

  // OR trees along each bank row
  assign rd_north_first = first_data[0] | first_data[1] | first_data[2] | first_data[3] | first_data[4];
  assign rd_north_second = second_data[0] | second_data[1] | second_data[2] | second_data[3] | second_data[4];
  assign rd_south_first = first_data[5] | first_data[6] | first_data[7] | first_data[8] | first_data[9];
  assign rd_south_second = second_data[5] | second_data[6] | second_data[7] | second_data[8] | second_data[9];

endmodule
