// Synchronizer with random arrival, for unit benches

// Stands in for the two-flop synchronizer. Each change of a bit reaches the
// first flop after a random delay of up to one core period plus 50 ps, which
// covers a crossing path bounded to one core period and a first flop that
// resolves either way when the change falls into its setup window.
module ilr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam int WINDOW_FS = 891750;

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] arrived;
  realtime          arrival [WIDTH];

  initial begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      arrival[bit_index] = 0.0;
    end
  end

  // value that has reached the first flop by now
  function automatic logic seen(input int bit_index);
    return ($realtime >= arrival[bit_index]) ? latest[bit_index] : arrived[bit_index];
  endfunction

  // start a new arrival on every change
  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== latest[bit_index]) begin
        arrived[bit_index] = seen(bit_index);
        latest[bit_index] = d[bit_index];
        arrival[bit_index] = $realtime + $urandom_range(WINDOW_FS, 0) / 1000.0;
      end
    end
  end

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      meta_q[bit_index] <= seen(bit_index);
    end
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
