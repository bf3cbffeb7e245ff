// Output stream of one core

module ilr_out
  import ilr_pkg::*;
#(
  parameter int LANES = 4,
  parameter bit CORE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  beat_t       beat,

  input  logic        reserve,
  input  logic [4:0]  reserve_rows,
  output logic [5:0]  free_beats,

  output logic [63:0] tdata,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  localparam int STORE = FIFO_DEPTH - 1;
  localparam int ENTRY_BITS = LANES * SAMPLE_BITS + 1;

  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] store [STORE];
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-2:0] out_entry;
  logic [4:0]            write_ptr;
  logic [4:0]            read_ptr;
  logic [4:0]            count;
  logic                  arrive;
  logic                  out_free;
  logic                  store_empty;
  logic [4:0]            write_next;
  logic [4:0]            read_next;
  logic                  pop;
  logic                  sent;
  logic                  out_clk;

  // keep the live bits of a beat
  always_comb begin
    incoming[ENTRY_BITS-1] = beat.last;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane*SAMPLE_BITS +: SAMPLE_BITS] = beat.data[16*lane +: SAMPLE_BITS];
    end
  end

  assign arrive = beat_valid && (beat.core == CORE);

  // storage, one gated clock per entry
  // The entry under the write pointer takes every arriving beat; the pointer
  // moves only when the beat is not bypassed, so the gate enables never
  // depend on tready.
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] value;

    ilr_icg u_icg (
      .clk     (clk),
      .en      (arrive && (write_ptr == 5'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign store[entry] = value;
  end

  // read the head entry
  always_comb begin
    head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      if (read_ptr == 5'(entry)) begin
        head = head | store[entry];
      end
    end
  end

  // hand-over to the output register
  // tready only selects between next states prepared from registers, because
  // it arrives late in the cycle.
  assign out_free = !tvalid || tready;
  assign store_empty = count == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (out_free) begin
      if (arrive && !store_empty) begin
        write_ptr <= write_next;
      end
      if (!store_empty) begin
        read_ptr <= read_next;
        count <= count + 5'(arrive) - 5'd1;
      end
    end else begin
      if (arrive) begin
        write_ptr <= write_next;
      end
      count <= count + 5'(arrive);
    end
  end

  assign write_next = (write_ptr == 5'(STORE - 1)) ? '0 : write_ptr + 5'd1;
  assign read_next = (read_ptr == 5'(STORE - 1)) ? '0 : read_ptr + 5'd1;
  assign pop = out_free && !store_empty;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid <= 1'b0;
    end else if (out_free) begin
      tvalid <= pop || arrive;
    end
  end

  // The gate leaves tready out of its enable and opens whenever a beat
  // arrives or one is stored, which covers every load of the register.
  ilr_icg u_icg_out (
    .clk     (clk),
    .en      (arrive || !store_empty),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free && (pop || arrive)) begin
      out_entry <= store_empty ? incoming[ENTRY_BITS-2:0] : head[ENTRY_BITS-2:0];
    end
  end

  // tlast is reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      tlast <= 1'b0;
    end else if (out_free && (pop || arrive)) begin
      tlast <= store_empty ? beat.last : head[ENTRY_BITS-1];
    end
  end

  always_comb begin
    tdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tdata[16*lane +: SAMPLE_BITS] = out_entry[lane*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  // reservation count
  // A departure is counted one cycle late from its registered copy, which
  // keeps tready out of the count and only understates the room.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
      free_beats <= 6'(FIFO_DEPTH);
    end else begin
      sent <= tvalid && tready;
      free_beats <= free_beats - (reserve ? 6'(reserve_rows) : 6'd0) + 6'(sent);
    end
  end

endmodule
