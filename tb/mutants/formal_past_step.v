// Value of a signal at the solver's previous step, for miters run with multiclock on
module formal_past_step #(
  parameter integer WIDTH = 1
) (
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  always @($global_clock) begin
    q <= d;
  end

endmodule
