// APB side of one SRAM: waits for a cycle that the core leaves free, or gives up.
//
// A request is granted in a cycle that the core user leaves free, and the owner drives the SRAM
// from it in that same cycle. The grant rises only with req, so a reset can only lower it, as
// long as the owner's free flag comes from a register without reset. The acknowledge follows two cycles later, when read data stands
// in the owner's pin registers, or after WAIT_LIMIT busy cycles with an error instead. A new
// request is taken only after the old one has dropped.
module wfg_table_port #(
  parameter int WAIT_LIMIT = 1024
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic free,
  output logic grant,
  output logic ack,
  output logic err
);

  localparam int COUNT_WIDTH = $clog2(WAIT_LIMIT);

  logic busy;
  logic granted;
  logic timeout;
  logic [COUNT_WIDTH-1:0] waited;

  assign grant = req & free & ~busy;
  assign timeout = req & ~free & ~busy & (waited == COUNT_WIDTH'(WAIT_LIMIT - 1));

  // Busy from grant or timeout until the request drops. It has no reset, because an
  // asynchronous clear would raise the grant while the request still stands. The reset
  // clears the request, so busy falls at the first edge inside the reset.
  always_ff @(posedge clk) begin
    if (grant | timeout) begin
      busy <= 1'b1;
    end else if (!req) begin
      busy <= 1'b0;
    end
  end

  // wait counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (!req || busy) begin
      waited <= '0;
    end else if (!free) begin
      waited <= waited + 1'b1;
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      ack <= 1'b0;
      err <= 1'b0;
    end else begin
      granted <= grant;
      ack <= granted | timeout;
      err <= timeout;
    end
  end

endmodule
