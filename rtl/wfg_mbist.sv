// Memory test controller: March C- on a solid and a checkerboard background, then a masked write.
//
// A start runs a fixed schedule counted from the start edge. The broadcast enable rises two edges
// later, one operation a cycle goes out to every collar from the third edge on, and the enable
// falls two edges after the last one, so the macros see no access around each change of A_BIST_EN.
// We keep each operation's address, element and background for as long as a collar takes to
// report its compare, and record the first failure.
module wfg_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,

  // broadcast to the collars
  output logic [7:0] bist_address,
  output logic bist_write,
  output logic bist_read,
  output logic bist_background,
  output logic bist_polarity,
  output logic bist_mask,
  output logic bist_enable,
  output logic bist_clear,

  input  logic [6:0] fail_now,

  output logic busy,
  output logic done,
  // {valid, background, element, macro, address}
  output logic [15:0] failure
);

  // Schedule, as the count at the edge that acts. The count is 0 in the cycle after the start.
  // Compares reach the controller four edges after their operation.
  localparam int OPERATIONS = 2 * (256 + 4 * 512 + 256) + 512;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_OFF = ENABLE_ON + OPERATIONS + 2;
  localparam int FINISH = ENABLE_OFF + 3;

  logic controller_clk;

  wfg_clock_gate u_controller_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(scan_en),
    .gclk(controller_clk)
  );

  // March position
  logic marching;
  logic [2:0] element;
  logic background;
  logic [7:0] address;
  logic second;

  logic single;
  logic descending;
  logic write;
  logic polarity;
  logic address_last;
  logic element_end;
  logic [2:0] next_element;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = (single | second) & address_last;

  // operation at this position
  always_comb begin
    case (element)
      3'd0: begin
        write = 1'b1;
        polarity = 1'b0;
      end
      3'd1,
      3'd3: begin
        write = second;
        polarity = second;
      end
      3'd2,
      3'd4: begin
        write = second;
        polarity = ~second;
      end
      3'd6: begin
        write = ~second;
        polarity = 1'b1;
      end
      default: begin
        write = 1'b0;
        polarity = 1'b0;
      end
    endcase
  end

  // element 5 of the solid background goes on to the checkerboard, of the checkerboard to element 6
  always_comb begin
    if (element == 3'd5) begin
      next_element = background ? 3'd6 : 3'd0;
    end else begin
      next_element = element + 3'd1;
    end
  end

  // Schedule and march
  logic [12:0] count;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
      bist_enable <= 1'b0;
      bist_clear <= 1'b0;
      marching <= 1'b0;
      element <= '0;
      background <= 1'b0;
      address <= '0;
      second <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= '0;
      bist_enable <= 1'b0;
      bist_clear <= 1'b1;
      marching <= 1'b0;
      element <= '0;
      background <= 1'b0;
      address <= '0;
      second <= 1'b0;
    end else begin
      count <= count + 13'd1;
      bist_clear <= 1'b0;
      if (count == 13'(ENABLE_ON)) begin
        bist_enable <= 1'b1;
        marching <= 1'b1;
      end
      if (count == 13'(ENABLE_OFF)) begin
        bist_enable <= 1'b0;
      end
      if (count == 13'(FINISH)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (marching) begin
        second <= ~single & ~second;
        if (element_end) begin
          if (element == 3'd6) begin
            marching <= 1'b0;
          end
          element <= next_element;
          background <= background | (element == 3'd5);
          address <= ((next_element == 3'd3) | (next_element == 3'd4)) ? 8'd255 : 8'd0;
        end else if (single | second) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // Broadcast, with our own copy of the element
  logic [2:0] operation_element;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_address <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_background <= 1'b0;
      bist_polarity <= 1'b0;
      bist_mask <= 1'b0;
      operation_element <= '0;
    end else begin
      bist_write <= marching & write;
      bist_read <= marching & ~write;
      if (marching) begin
        bist_address <= address;
        bist_background <= background;
        bist_polarity <= polarity;
        bist_mask <= element == 3'd6;
        operation_element <= element;
      end
    end
  end

  // operations in flight to the compares: background, element, address
  logic [3:0][11:0] trace;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace <= '0;
    end else begin
      trace <= {trace[2:0], {bist_background, operation_element, bist_address}};
    end
  end

  // First failure, lowest macro number first
  logic [2:0] failed_macro;

  always_comb begin
    failed_macro = 3'd0;
    for (int macro = 6; macro >= 0; macro--) begin
      if (fail_now[macro]) begin
        failed_macro = 3'(macro);
      end
    end
  end

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      failure <= '0;
    end else if (start) begin
      failure <= '0;
    end else if (~failure[15] & (|fail_now)) begin
      failure <= {1'b1, trace[3][11], trace[3][10:8], failed_macro, trace[3][7:0]};
    end
  end

endmodule
