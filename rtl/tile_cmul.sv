// Complex product of the CORDIC sample and the element's coefficient, over three stages.
//
// A whole 16 x 16 multiply does not fit in one cycle, so each of the four products is split at the
// coefficient's byte boundary into a signed 16 x 8 product with the high byte and a 16 x 9 product
// with the low byte taken as unsigned, and both halves are registered. The next stage adds each
// pair into its exact product, and the last forms P_re = X cr - Y ci and P_im = X ci + Y cr.
module tile_cmul
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_q,
  input  logic signed [15:0] coef_re,
  input  logic signed [15:0] coef_im,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  localparam int HALF_WIDTH = 24;
  localparam int PRODUCT_WIDTH = 32;

  // coefficient bytes
  logic signed [7:0] re_high;
  logic signed [7:0] im_high;
  logic signed [8:0] re_low;
  logic signed [8:0] im_low;

  assign re_high = coef_re[15:8];
  assign im_high = coef_im[15:8];
  assign re_low = {1'b0, coef_re[7:0]};
  assign im_low = {1'b0, coef_im[7:0]};

  // partial products
  logic signed [HALF_WIDTH-1:0] i_re_high;
  logic signed [HALF_WIDTH-1:0] i_re_low;
  logic signed [HALF_WIDTH-1:0] q_im_high;
  logic signed [HALF_WIDTH-1:0] q_im_low;
  logic signed [HALF_WIDTH-1:0] i_im_high;
  logic signed [HALF_WIDTH-1:0] i_im_low;
  logic signed [HALF_WIDTH-1:0] q_re_high;
  logic signed [HALF_WIDTH-1:0] q_re_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_re_high <= '0;
      i_re_low <= '0;
      q_im_high <= '0;
      q_im_low <= '0;
      i_im_high <= '0;
      i_im_low <= '0;
      q_re_high <= '0;
      q_re_low <= '0;
    end else begin
      i_re_high <= HALF_WIDTH'(sample_i) * HALF_WIDTH'(re_high);
      i_re_low <= HALF_WIDTH'(sample_i) * HALF_WIDTH'(re_low);
      q_im_high <= HALF_WIDTH'(sample_q) * HALF_WIDTH'(im_high);
      q_im_low <= HALF_WIDTH'(sample_q) * HALF_WIDTH'(im_low);
      i_im_high <= HALF_WIDTH'(sample_i) * HALF_WIDTH'(im_high);
      i_im_low <= HALF_WIDTH'(sample_i) * HALF_WIDTH'(im_low);
      q_re_high <= HALF_WIDTH'(sample_q) * HALF_WIDTH'(re_high);
      q_re_low <= HALF_WIDTH'(sample_q) * HALF_WIDTH'(re_low);
    end
  end

  // products
  logic signed [PRODUCT_WIDTH-1:0] i_re;
  logic signed [PRODUCT_WIDTH-1:0] q_im;
  logic signed [PRODUCT_WIDTH-1:0] i_im;
  logic signed [PRODUCT_WIDTH-1:0] q_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_re <= '0;
      q_im <= '0;
      i_im <= '0;
      q_re <= '0;
    end else begin
      i_re <= {i_re_high, 8'd0} + PRODUCT_WIDTH'(i_re_low);
      q_im <= {q_im_high, 8'd0} + PRODUCT_WIDTH'(q_im_low);
      i_im <= {i_im_high, 8'd0} + PRODUCT_WIDTH'(i_im_low);
      q_re <= {q_re_high, 8'd0} + PRODUCT_WIDTH'(q_re_low);
    end
  end

  // real and imaginary sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= 33'(i_re) - 33'(q_im);
      product_im <= 33'(i_im) + 33'(q_re);
    end
  end

endmodule
