// Valid and ready hold check

module ilr_tb_hold_check #(
  parameter int WIDTH = 64,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             active,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  logic             pending = 1'b0;
  logic [WIDTH-1:0] held;

  initial errors = 0;

  // compare each edge against the beat still owed from the last one
  always @(posedge clk) begin
    if (!active) begin
      pending <= 1'b0;
    end else begin
      if (pending && !valid) begin
        $display("BENCH FAIL %s: valid dropped before ready at %0t", NAME, $time);
        errors <= errors + 1;
      end else if (pending && payload !== held) begin
        $display("BENCH FAIL %s: payload changed before ready at %0t (%h, was %h)", NAME, $time,
                 payload, held);
        errors <= errors + 1;
      end
      pending <= valid && !ready;
      held <= payload;
    end
  end

endmodule
