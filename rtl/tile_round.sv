// Rounds the corrected sample to 16 bits, half away from zero, with saturation
module tile_round
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic signed [32:0] product_re,
  input  logic signed [32:0] product_im,
  output logic signed [SAMPLE_WIDTH-1:0] out_re,
  output logic signed [SAMPLE_WIDTH-1:0] out_im
);

  localparam int WHOLE_WIDTH = 33 - 14;

  // add 2^13 to a positive value and 2^13 - 1 to a negative one, then floor
  logic signed [32:0] re_bias;
  logic signed [32:0] im_bias;
  logic signed [WHOLE_WIDTH-1:0] re_whole;
  logic signed [WHOLE_WIDTH-1:0] im_whole;

  assign re_bias = product_re[32] ? 33'sd8191 : 33'sd8192;
  assign im_bias = product_im[32] ? 33'sd8191 : 33'sd8192;
  assign re_whole = WHOLE_WIDTH'((product_re + re_bias) >>> 14);
  assign im_whole = WHOLE_WIDTH'((product_im + im_bias) >>> 14);

  // saturate
  logic re_fits;
  logic im_fits;
  logic signed [SAMPLE_WIDTH-1:0] re_limited;
  logic signed [SAMPLE_WIDTH-1:0] im_limited;

  assign re_fits = (&re_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]) | ~(|re_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]);
  assign im_fits = (&im_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]) | ~(|im_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]);
  assign re_limited = re_fits ? re_whole[SAMPLE_WIDTH-1:0] : {re_whole[WHOLE_WIDTH-1], {(SAMPLE_WIDTH - 1){~re_whole[WHOLE_WIDTH-1]}}};
  assign im_limited = im_fits ? im_whole[SAMPLE_WIDTH-1:0] : {im_whole[WHOLE_WIDTH-1], {(SAMPLE_WIDTH - 1){~im_whole[WHOLE_WIDTH-1]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= re_limited;
      out_im <= im_limited;
    end
  end

endmodule
