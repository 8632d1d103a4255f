// Memory test collar at one SRAM's BIST port.
//
// The collar registers the controller's broadcast once and drives the macro's BIST pins from
// those flops, with data and bit mask rebuilt from the background, the polarity and address bit 0.
// It follows each read two more stages, until the owner's pin registers hold the word, and
// compares them in the next cycle. A mismatch gives a one-cycle fail_now and sets the sticky
// fail flag.
module wfg_mbist_collar #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic select,

  // broadcast from the controller
  input  logic [7:0] bist_address,
  input  logic bist_write,
  input  logic bist_read,
  input  logic bist_background,
  input  logic bist_polarity,
  input  logic bist_mask,
  input  logic bist_enable,
  input  logic bist_clear,

  // owner's registers at the macro's read data pins
  input  logic [WIDTH-1:0] check_data,

  // macro BIST port
  output logic macro_bist_en,
  output logic macro_men,
  output logic macro_wen,
  output logic macro_ren,
  output logic [$clog2(WORDS)-1:0] macro_addr,
  output logic [WIDTH-1:0] macro_din,
  output logic [WIDTH-1:0] macro_bm,

  output logic read_done,
  output logic fail_now,
  output logic fail
);

  localparam int ADDR_WIDTH = $clog2(WORDS);

  // addresses past the macro's last word leave it idle
  logic in_range;

  if (ADDR_WIDTH < 8) begin : g_short
    assign in_range = ~|bist_address[7:ADDR_WIDTH];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // Bit i of the pattern at address a is background & ((i + a) mod 2), so every word is made of
  // an even-bit and an odd-bit value. A masked read expects zero.
  logic access;
  logic pattern_even;
  logic pattern_odd;

  assign access = (bist_read | bist_write) & select & in_range;
  assign pattern_even = ~(bist_mask & bist_read) & ((bist_background & bist_address[0]) ^ bist_polarity);
  assign pattern_odd = ~(bist_mask & bist_read) & ((bist_background & ~bist_address[0]) ^ bist_polarity);

  // clock, open while the test runs and its last compare drains
  logic enable_flop;
  logic check;
  logic [1:0] expect_even;
  logic [1:0] expect_odd;
  logic collar_clk;

  wfg_clock_gate u_collar_gate (
    .clk(clk),
    .enable(bist_clear | (bist_enable & select) | enable_flop | check | fail_now),
    .test_enable(scan_en),
    .gclk(collar_clk)
  );

  // A_BIST_EN, cleared at once by the core reset
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_flop <= 1'b0;
    end else begin
      enable_flop <= bist_enable & select;
    end
  end

  assign macro_bist_en = enable_flop & ~scan_mode;

  // BIST pins
  logic din_even;
  logic din_odd;
  logic bm_even;
  logic bm_odd;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      macro_addr <= '0;
      din_even <= 1'b0;
      din_odd <= 1'b0;
      bm_even <= 1'b0;
      bm_odd <= 1'b0;
    end else begin
      macro_men <= access;
      macro_wen <= access & bist_write;
      macro_ren <= access & bist_read;
      macro_addr <= bist_address[ADDR_WIDTH-1:0];
      din_even <= pattern_even;
      din_odd <= pattern_odd;
      bm_even <= ~bist_mask | bist_address[0];
      bm_odd <= ~bist_mask | ~bist_address[0];
    end
  end

  assign macro_din = {(WIDTH / 2){din_odd, din_even}};
  assign macro_bm = {(WIDTH / 2){bm_odd, bm_even}};

  // read follow-up: sampled by the macro, then standing in the owner's registers
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      check <= 1'b0;
      expect_even <= '0;
      expect_odd <= '0;
    end else begin
      read_done <= macro_ren;
      check <= read_done;
      expect_even <= {expect_even[0], din_even};
      expect_odd <= {expect_odd[0], din_odd};
    end
  end

  // compare
  logic mismatch;

  assign mismatch = |(check_data ^ {(WIDTH / 2){expect_odd[1], expect_even[1]}});

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_now <= 1'b0;
      fail <= 1'b0;
    end else begin
      fail_now <= check & mismatch;
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (check & mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
