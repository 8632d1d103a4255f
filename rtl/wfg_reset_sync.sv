// Reset synchronizer: asserts at once, releases after two clock edges
module wfg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic metastable;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metastable <= 1'b0;
      released <= 1'b0;
    end else begin
      metastable <= 1'b1;
      released <= metastable;
    end
  end

  // the tester drives reset straight from the port in scan mode
  assign rst_sync_n = scan_mode ? rst_n : released;

endmodule
