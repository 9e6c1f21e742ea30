// Two-stage synchronizer

module cse_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // Each bit is sampled on its own; the source must change one bit at a time.
  always_ff @(posedge clk) begin
    if (clear) begin
      meta_q <= CLEAR_VALUE;
      sync_q <= CLEAR_VALUE;
    end else begin
      meta_q <= d;
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
