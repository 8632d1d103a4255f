`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  // chain lengths counted in the netlist
  `include "chains.svh"

  localparam realtime SCAN_PERIOD = 40ns;
  localparam int PATTERN_CYCLES = 200;
  localparam int SHOWN_FAULTS = 10;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int SHIFT_CYCLES = longest() + PATTERN_CYCLES;

  // Both clock ports carry the scan clock in shift mode.
  logic clk = 1'b0;

  always #(SCAN_PERIOD / 2) clk = ~clk;

  logic [CHAIN_COUNT-1:0] scan_in = 'x;
  wire [CHAIN_COUNT-1:0] scan_out;

`ifdef LEVEL_TILE

  wfg_tile dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .fd_valid(1'b0),
    .fd_tag(4'd0),
    .fd_carrier(18'd0),
    .fd_steer(16'd0),
    .fd_code(1'b0),
    .fd_env(16'd0),
    .fd_coef_re(16'd0),
    .fd_coef_im(16'd0),
    .fd_ref_slot(4'd0),
    .smp_i(),
    .smp_q(),
    .smp_tag(),
    .smp_valid(),
    .ref_i(),
    .ref_q(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`else

  arauca_wfg dut (
    .clk_core(clk),
    .clk_apb(clk),
    .rst_core_n(1'b1),
    .rst_apb_n(1'b1),
    .sync_in_time(48'd0),
    .sync_in_strobe(1'b0),
    .sync_in_cmd(4'd0),
    .sync_out_time(),
    .sync_out_strobe(),
    .sync_out_cmd(),
    .smp0_i(),
    .smp0_q(),
    .smp0_tag(),
    .smp0_valid(),
    .smp1_i(),
    .smp1_q(),
    .smp1_tag(),
    .smp1_valid(),
    .smp2_i(),
    .smp2_q(),
    .smp2_tag(),
    .smp2_valid(),
    .smp3_i(),
    .smp3_q(),
    .smp3_tag(),
    .smp3_valid(),
    .lb_i(16'd0),
    .lb_q(16'd0),
    .lb_valid(1'b0),
    .apb_addr(16'd0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_wdata(32'd0),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pos_strap(2'd0)
  );

`endif

  // shift
  // Every flop starts unknown and nothing resets it, so an output turns known exactly when
  // the first pattern bit arrives. That gives a second count of each chain's length.
  logic [CHAIN_COUNT-1:0] pattern [SHIFT_CYCLES];
  int first_known [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int faults = 0;

  initial begin
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);

      foreach (CHAIN_LENGTH[chain]) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain])) begin
            wrong[chain]++;
            faults++;
            if (faults <= SHOWN_FAULTS) begin
              $display("cycle %0d: scan_out[%0d] = %b, expected %b", cycle, chain, scan_out[chain],
                       pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain]);
            end
          end
        end
      end

      pattern[cycle] = CHAIN_COUNT'($urandom());
      scan_in = pattern[cycle];
    end

    foreach (CHAIN_LENGTH[chain]) begin
      $display("chain %0d: %0d flops, output known %s, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
               first_known[chain] < 0 ? "never" : $sformatf("after %0d cycles", first_known[chain]),
               wrong[chain], compared[chain]);
      if (first_known[chain] != CHAIN_LENGTH[chain]) begin
        faults++;
      end
    end

    if (faults == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan chains do not shift as counted");
    end
    $finish;
  end

endmodule
