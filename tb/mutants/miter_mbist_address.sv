// Memory test controller beside its mutant, whose broadcast address bit 0 goes to 1 in every cycle
// without a March operation, each with the seven collars of the instance
//
// Both sides take the same free inputs behind one core reset synchronizer. The select mask and the
// start come from the MBIST_CTRL write as the register bank takes it, and the words at the collars'
// compare inputs are free. IDLE_PINS 1 also compares the macros' BIST address, data and mask in
// cycles without an access, and must end in a counterexample.
module miter_mbist_address #(
  parameter bit IDLE_PINS = 1'b0
) (
  input  logic clk,
  input  logic rst_core_n,
  input  logic scan_mode,
  input  logic control_write,
  input  logic [8:0] control_data,
  input  logic [6:0][63:0] check_data
);

  // Schedule, as the count in the cycle. The count is 0 in the cycle after the start, the March
  // runs from 2, its operations stand in the broadcast from 3, and BUSY ends after FINISH.
  localparam int OPERATIONS = 5632;
  localparam int FINISH = OPERATIONS + 6;

  logic core_reset_n;

  wfg_reset_sync u_rst_core_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  // MBIST_CTRL
  // A write is refused while a test runs, and a start also with scan_mode high or an empty mask.
  // The mask is stored at the edge at which the controller takes the start.
  logic start_ok;
  logic taken;
  logic start;
  logic [6:0] select;

  assign start_ok = (|control_data[6:0]) & ~scan_mode;
  assign taken = control_write & ~u_original.busy & ~(control_data[8] & ~start_ok);
  assign start = taken & control_data[8];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      select <= '0;
    end else if (taken) begin
      select <= control_data[6:0];
    end
  end

  // controllers
  logic [7:0] original_address;
  logic original_write;
  logic original_read;
  logic original_background;
  logic original_polarity;
  logic original_mask;
  logic original_enable;
  logic original_clear;
  logic [6:0] original_fail_now;

  logic [7:0] mutant_address;
  logic mutant_write;
  logic mutant_read;
  logic mutant_background;
  logic mutant_polarity;
  logic mutant_mask;
  logic mutant_enable;
  logic mutant_clear;
  logic [6:0] mutant_fail_now;

  wfg_mbist u_original (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(1'b0),
    .start(start),
    .bist_address(original_address),
    .bist_write(original_write),
    .bist_read(original_read),
    .bist_background(original_background),
    .bist_polarity(original_polarity),
    .bist_mask(original_mask),
    .bist_enable(original_enable),
    .bist_clear(original_clear),
    .fail_now(original_fail_now),
    .busy(),
    .done(),
    .failure()
  );

  wfg_mbist_mutant u_mutant (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(1'b0),
    .start(start),
    .bist_address(mutant_address),
    .bist_write(mutant_write),
    .bist_read(mutant_read),
    .bist_background(mutant_background),
    .bist_polarity(mutant_polarity),
    .bist_mask(mutant_mask),
    .bist_enable(mutant_enable),
    .bist_clear(mutant_clear),
    .fail_now(mutant_fail_now),
    .busy(),
    .done(),
    .failure()
  );

  // The clock toggles at every solver step, so that each cycle takes two steps and the
  // induction's depth counts cycles.
  logic clock_before;

  formal_past_step u_clock_step (
    .d(clk),
    .q(clock_before)
  );

  always_comb begin
    assume (clk != clock_before);
  end

  // start in the core reset, compare from the first edge
  logic compared = 1'b0;

  always_ff @(posedge clk) begin
    compared <= 1'b1;
  end

  always_comb begin
    if (!compared) begin
      assume (!rst_core_n);
    end
  end

  // operation that the March position stands for, counted from 0
  function automatic int march_index(logic background, logic [2:0] element, logic [7:0] address,
                                     logic second);
    int first;
    int offset;
    case (element)
      3'd0: first = 0;
      3'd1: first = 256;
      3'd2: first = 768;
      3'd3: first = 1280;
      3'd4: first = 1792;
      3'd5: first = 2304;
      default: first = 2560;
    endcase
    if ((element == 3'd0) | (element == 3'd5)) begin
      offset = int'(address);
    end else if ((element == 3'd3) | (element == 3'd4)) begin
      offset = 2 * (255 - int'(address)) + int'(second);
    end else begin
      offset = 2 * int'(address) + int'(second);
    end
    return (background ? 2560 : 0) + first + offset;
  endfunction

  // Schedule of the original controller
  // These hold from the reset on, and tie the March position to the count so that the induction
  // needs no more than a few cycles.
  logic busy;
  logic [12:0] count;

  assign busy = u_original.busy;
  assign count = u_original.count;

  always_comb begin
    if (compared) begin
      if (!busy) begin
        assert (((count == 13'd0) & !u_original.done) | ((count == 13'(FINISH + 1)) & u_original.done));
      end else begin
        assert (!u_original.done);
        assert (count <= 13'(FINISH));
      end
      assert (u_original.bist_clear == (busy & (count == 13'd0)));
      assert (u_original.bist_enable == (busy & (count >= 13'd2) & (count <= 13'(OPERATIONS + 3))));
      assert (u_original.marching == (busy & (count >= 13'd2) & (count <= 13'(OPERATIONS + 1))));
      if (busy & (count <= 13'd1)) begin
        assert ((u_original.element == 3'd0) & !u_original.background & (u_original.address == 8'd0)
                & !u_original.second);
      end
      if (u_original.marching) begin
        assert (int'(count) == 2 + march_index(u_original.background, u_original.element, u_original.address,
                                               u_original.second));
        assert ((u_original.element <= 3'd5) | ((u_original.element == 3'd6) & u_original.background));
        assert (!u_original.second | !((u_original.element == 3'd0) | (u_original.element == 3'd5)));
      end
      if (u_original.bist_read | u_original.bist_write) begin
        assert (busy & (count >= 13'd3) & (count <= 13'(OPERATIONS + 2)));
      end
    end
  end

`define SAME(name) assert (u_original.name == u_mutant.name);

  // The mutant's address bit 0 differs only where no operation stands in the broadcast, and the
  // trace holds each broadcast for the four cycles until its compare.
  always_comb begin
    if (compared) begin
      `SAME(busy)
      `SAME(done)
      `SAME(failure)
      `SAME(bist_clear)
      `SAME(count)
      `SAME(bist_enable)
      `SAME(marching)
      `SAME(element)
      `SAME(background)
      `SAME(address)
      `SAME(second)
      `SAME(bist_write)
      `SAME(bist_read)
      `SAME(bist_background)
      `SAME(bist_polarity)
      `SAME(bist_mask)
      `SAME(operation_element)
      `SAME(bist_address[7:1])
      `SAME(u_controller_gate.u_cell.enable)
      for (int stage = 0; stage < 4; stage++) begin
        assert (u_original.trace[stage][11:1] == u_mutant.trace[stage][11:1]);
        if (busy & (int'(count) >= 4 + stage) & (int'(count) <= OPERATIONS + 3 + stage)) begin
          assert (u_original.trace[stage][0] == u_mutant.trace[stage][0]);
        end
      end
      if (busy & (count >= 13'd3) & (count <= 13'(OPERATIONS + 2))) begin
        `SAME(bist_address[0])
      end
    end
  end

`undef SAME

  // Collars in macro order: descriptors, codes, reference delay, capture, coefficients 0,
  // steering, coefficients 1
  for (genvar macro = 0; macro < 7; macro++) begin : g_macro
    localparam int WORDS = (macro == 4) | (macro == 6) ? 64 : 256;
    localparam int WIDTH = (macro >= 1) & (macro <= 3) ? 32 : 64;

    wfg_mbist_collar #(
      .WORDS(WORDS),
      .WIDTH(WIDTH)
    ) u_collar (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(1'b0),
      .scan_mode(scan_mode),
      .select(select[macro]),
      .bist_address(original_address),
      .bist_write(original_write),
      .bist_read(original_read),
      .bist_background(original_background),
      .bist_polarity(original_polarity),
      .bist_mask(original_mask),
      .bist_enable(original_enable),
      .bist_clear(original_clear),
      .check_data(check_data[macro][WIDTH-1:0]),
      .macro_bist_en(),
      .macro_men(),
      .macro_wen(),
      .macro_ren(),
      .macro_addr(),
      .macro_din(),
      .macro_bm(),
      .read_done(),
      .fail_now(original_fail_now[macro]),
      .fail()
    );

    wfg_mbist_collar #(
      .WORDS(WORDS),
      .WIDTH(WIDTH)
    ) u_collar_mutant (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(1'b0),
      .scan_mode(scan_mode),
      .select(select[macro]),
      .bist_address(mutant_address),
      .bist_write(mutant_write),
      .bist_read(mutant_read),
      .bist_background(mutant_background),
      .bist_polarity(mutant_polarity),
      .bist_mask(mutant_mask),
      .bist_enable(mutant_enable),
      .bist_clear(mutant_clear),
      .check_data(check_data[macro][WIDTH-1:0]),
      .macro_bist_en(),
      .macro_men(),
      .macro_wen(),
      .macro_ren(),
      .macro_addr(),
      .macro_din(),
      .macro_bm(),
      .read_done(),
      .fail_now(mutant_fail_now[macro]),
      .fail()
    );

`define SAME(name) assert (u_collar.name == u_collar_mutant.name);

    always_comb begin
      if (compared) begin
        // read pipeline against the schedule
        if (u_collar.macro_men) begin
          assert (busy & select[macro] & (count >= 13'd4) & (count <= 13'(OPERATIONS + 3)));
        end
        assert (!(u_collar.macro_wen | u_collar.macro_ren) | u_collar.macro_men);
        if (u_collar.read_done) begin
          assert (busy & select[macro] & (count >= 13'd5) & (count <= 13'(OPERATIONS + 4)));
        end
        if (u_collar.check) begin
          assert (busy & select[macro] & (count >= 13'd6) & (count <= 13'(OPERATIONS + 5)));
        end
        if (u_collar.fail_now) begin
          assert (busy & select[macro] & (count >= 13'd7) & (count <= 13'(OPERATIONS + 6)));
        end
        assert (u_collar.enable_flop == (busy & select[macro] & (count >= 13'd3) & (count <= 13'(OPERATIONS + 4))));

        // pins and flags in every cycle, and address, data and mask at every access
        `SAME(macro_bist_en)
        `SAME(macro_men)
        `SAME(macro_wen)
        `SAME(macro_ren)
        `SAME(read_done)
        `SAME(fail_now)
        `SAME(fail)
        if (u_collar.macro_men || IDLE_PINS) begin
          `SAME(macro_addr)
          `SAME(macro_din)
          `SAME(macro_bm)
        end

        // collar state, and the expected word along each read
        `SAME(enable_flop)
        `SAME(check)
        `SAME(u_collar_gate.u_cell.enable)
        if (u_collar.read_done) begin
          `SAME(expect_even[0])
          `SAME(expect_odd[0])
        end
        if (u_collar.check) begin
          `SAME(expect_even[1])
          `SAME(expect_odd[1])
        end
      end
    end

`undef SAME

  end

endmodule
