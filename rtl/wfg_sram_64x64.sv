// Single-port 64 x 64 SRAM macro and its memory test collar
module wfg_sram_64x64 (
  input  logic clk,
  input  logic en,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  // memory test
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic bist_select,
  input  logic [7:0] bist_address,
  input  logic bist_write,
  input  logic bist_read,
  input  logic bist_background,
  input  logic bist_polarity,
  input  logic bist_mask,
  input  logic bist_enable,
  input  logic bist_clear,
  input  logic [63:0] check_data,
  output logic bist_read_done,
  output logic bist_fail_now,
  output logic bist_fail
);

  logic macro_bist_en;
  logic macro_bist_men;
  logic macro_bist_wen;
  logic macro_bist_ren;
  logic [5:0] macro_bist_addr;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_bist_bm;

  wfg_mbist_collar #(
    .WORDS(64),
    .WIDTH(64)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .select(bist_select),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data(check_data),
    .macro_bist_en(macro_bist_en),
    .macro_men(macro_bist_men),
    .macro_wen(macro_bist_wen),
    .macro_ren(macro_bist_ren),
    .macro_addr(macro_bist_addr),
    .macro_din(macro_bist_din),
    .macro_bm(macro_bist_bm),
    .read_done(bist_read_done),
    .fail_now(bist_fail_now),
    .fail(bist_fail)
  );

  // Both clock pins hang on one net, so the macro's internal clock switch never sees two edges.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(macro_bist_wen),
    .A_BIST_REN(macro_bist_ren),
    .A_BIST_ADDR(macro_bist_addr),
    .A_BIST_DIN(macro_bist_din),
    .A_BIST_BM(macro_bist_bm)
  );

endmodule
