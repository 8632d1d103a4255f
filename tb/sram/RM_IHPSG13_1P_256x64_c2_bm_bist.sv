`timescale 1ns/1ps

// Testbench model of the 256 x 64 SRAM macro, with fault planting and the BIST port checks
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [7:0] A_ADDR,
  input  [63:0] A_DIN,
  input  A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_core_model #(
    .ADDRESS_BITS(8),
    .WIDTH(64)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

endmodule

// Array, BIST multiplexer, planted faults and pin checks shared by the three macro models. Without
// a fault it behaves as the PDK's functional model: the BIST port takes over every pin while
// A_BIST_EN is 1, a write stores (old & ~mask) | (data & mask) and also returns it when A_REN is
// high, and a read loads A_DOUT, which holds until the next read.
module sram_core_model #(
  parameter int ADDRESS_BITS = 8,
  parameter int WIDTH = 64
) (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [ADDRESS_BITS-1:0] A_ADDR,
  input  [WIDTH-1:0] A_DIN,
  output [WIDTH-1:0] A_DOUT,
  input  [WIDTH-1:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0] A_BIST_DIN,
  input  [WIDTH-1:0] A_BIST_BM
);

  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int FAULT_DEPTH = 64;

  // The gate-level runs start from random or all-ones state, and the testbench's start-up reset
  // ends 210 ns into the run. Pins are judged and BIST sessions counted only from then on.
  localparam realtime CHECKS_FROM = 210ns;

  // fault kinds
  localparam int STUCK_AT_0 = 0;
  localparam int STUCK_AT_1 = 1;
  localparam int TRANSITION_UP = 2;
  localparam int TRANSITION_DOWN = 3;
  localparam int ADDRESS_ALIAS = 4;
  localparam int COUPLING = 5;
  localparam int MASK_BIT = 6;

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_data;

  assign A_DOUT = read_data;

  // BIST multiplexer
  // An unknown A_BIST_EN merges both ports bit by bit, as the PDK's model does.
  wire bist = A_BIST_EN == 1'b1;
  wire clock = bist ? A_BIST_CLK : A_CLK;
  wire enable = bist ? A_BIST_MEN : A_MEN;
  wire write = bist ? A_BIST_WEN : A_WEN;
  wire read = bist ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = bist ? A_BIST_BM : A_BM;

  // planted faults
  int fault_count = 0;
  int fault_session [FAULT_DEPTH];
  int fault_kind [FAULT_DEPTH];
  int fault_address [FAULT_DEPTH];
  int fault_bit [FAULT_DEPTH];
  int fault_address2 [FAULT_DEPTH];
  int fault_bit2 [FAULT_DEPTH];
  int session = 0;
  bit session_planted = 1'b0;

  wire planted = session_planted && A_BIST_EN === 1'b1;

  function automatic bit fault_acts(int index);
    return fault_session[index] == session;
  endfunction

  function automatic bit is_digits(string text);
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int position = 0; position < text.len(); position++)
      if (text.getc(position) < "0" || text.getc(position) > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == 8'd13;
  endfunction

  // true when the wrapper named is one level of this model's path, in RTL or a flattened netlist
  // The sign-off command's gate-level runs rename the level with a prefix (u_u_desc_ram), so a
  // level that ends in _ and the wrapper's name counts too.
  function automatic bit names_this(string wrapper);
    string path;
    string part;
    path = $sformatf("%m");
    part = "";
    for (int position = 0; position <= path.len(); position++) begin
      byte character;
      character = position < path.len() ? path.getc(position) : ".";
      if (character == ".") begin
        if (part == wrapper)
          return 1'b1;
        if (part.len() > wrapper.len() && part.substr(part.len() - wrapper.len(), part.len() - 1) == wrapper &&
            part.getc(part.len() - wrapper.len() - 1) == "_")
          return 1'b1;
        part = "";
      end
      else if (character != "\\" && !is_space(character))
        part = {part, string'(character)};
    end
    return 1'b0;
  endfunction

  // fault file
  // One fault a line: INSTANCE SESSION KIND ADDR BIT ADDR2 BIT2, in decimal, with 0 in the fields
  // that the kind does not use. Any other line stops the run, so that a fault never goes unplanted.
  task automatic read_faults();
    string test;
    string file_name;
    string line;
    string fields [$];
    string field;
    int file;
    int line_number;
    int values [7];
    int kind;
    bit used [7];

    if (!$value$plusargs("test=%s", test))
      return;
    file_name = {"tests/cases/", test, ".faults"};
    file = $fopen(file_name, "r");
    if (file == 0)
      return;

    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      fields.delete();
      field = "";
      for (int position = 0; position <= line.len(); position++) begin
        byte character;
        character = position < line.len() ? line.getc(position) : "#";
        if (is_space(character) || character == "#") begin
          if (field != "")
            fields.push_back(field);
          field = "";
        end
        else
          field = {field, string'(character)};
        if (character == "#")
          break;
      end
      if (fields.size() == 0)
        continue;

      if (fields.size() != 7)
        $fatal(1, "%s line %0d: %0d fields, not 7 (INSTANCE SESSION KIND ADDR BIT ADDR2 BIT2)", file_name,
               line_number, fields.size());
      if (!(fields[0] inside {"u_desc_ram", "u_code_ram", "u_refdly_ram", "u_capture_ram", "u_coef_ram0",
                              "u_steer_ram", "u_coef_ram1"}))
        $fatal(1, "%s line %0d: unknown instance %s", file_name, line_number, fields[0]);
      for (int index = 1; index < 7; index++)
        if (index != 2) begin
          if (!is_digits(fields[index]))
            $fatal(1, "%s line %0d: field %0d (%s) is not a decimal number", file_name, line_number, index + 1,
                   fields[index]);
          values[index] = fields[index].atoi();
        end

      // kind and the fields it uses
      case (fields[2])
        "sa0": kind = STUCK_AT_0;
        "sa1": kind = STUCK_AT_1;
        "tf_up": kind = TRANSITION_UP;
        "tf_down": kind = TRANSITION_DOWN;
        "af": kind = ADDRESS_ALIAS;
        "cf": kind = COUPLING;
        "bm": kind = MASK_BIT;
        default: $fatal(1, "%s line %0d: unknown fault kind %s", file_name, line_number, fields[2]);
      endcase
      used[3] = kind != MASK_BIT;
      used[4] = kind != ADDRESS_ALIAS;
      used[5] = kind == ADDRESS_ALIAS || kind == COUPLING;
      used[6] = kind == COUPLING;
      if (values[1] < 1)
        $fatal(1, "%s line %0d: session %0d, where the first is 1", file_name, line_number, values[1]);
      for (int index = 3; index < 7; index++)
        if (!used[index] && values[index] != 0)
          $fatal(1, "%s line %0d: field %0d is not used by %s and must be 0", file_name, line_number, index + 1,
                 fields[2]);

      if (names_this(fields[0])) begin
        for (int index = 3; index < 7; index++)
          if (used[index] && values[index] >= (index % 2 == 1 ? WORDS : WIDTH))
            $fatal(1, "%s line %0d: field %0d (%0d) is out of range for %0d x %0d", file_name, line_number,
                   index + 1, values[index], WORDS, WIDTH);
        if (fault_count == FAULT_DEPTH)
          $fatal(1, "%s: more than %0d faults in %m", file_name, FAULT_DEPTH);
        fault_session[fault_count] = values[1];
        fault_kind[fault_count] = kind;
        fault_address[fault_count] = values[3];
        fault_bit[fault_count] = values[4];
        fault_address2[fault_count] = values[5];
        fault_bit2[fault_count] = values[6];
        fault_count++;
      end
    end
    $fclose(file);
  endtask

  initial
    read_faults();

  // stuck-at bits hold their value
  task automatic force_stuck_bits();
    for (int index = 0; index < fault_count; index++)
      if (fault_acts(index) && fault_kind[index] == STUCK_AT_0)
        memory[fault_address[index]][fault_bit[index]] = 1'b0;
      else if (fault_acts(index) && fault_kind[index] == STUCK_AT_1)
        memory[fault_address[index]][fault_bit[index]] = 1'b1;
  endtask

  function automatic int word_of(int word);
    for (int index = 0; index < fault_count; index++)
      if (fault_acts(index) && fault_kind[index] == ADDRESS_ALIAS && fault_address[index] == word)
        return fault_address2[index];
    return word;
  endfunction

  // write under the session's faults: mask bit, transition, stuck-at, then coupling
  task automatic faulty_write(input int word, input logic [WIDTH-1:0] value, input logic [WIDTH-1:0] bits,
                              output logic [WIDTH-1:0] stored);
    logic [WIDTH-1:0] old;
    old = memory[word];
    for (int index = 0; index < fault_count; index++)
      if (fault_acts(index) && fault_kind[index] == MASK_BIT)
        bits[fault_bit[index]] = 1'b1;
    stored = (old & ~bits) | (value & bits);
    for (int index = 0; index < fault_count; index++)
      if (fault_acts(index) && fault_address[index] == word)
        case (fault_kind[index])
          TRANSITION_UP: if (old[fault_bit[index]] == 1'b0) stored[fault_bit[index]] = 1'b0;
          TRANSITION_DOWN: if (old[fault_bit[index]] == 1'b1) stored[fault_bit[index]] = 1'b1;
          STUCK_AT_0: stored[fault_bit[index]] = 1'b0;
          STUCK_AT_1: stored[fault_bit[index]] = 1'b1;
          default: ;
        endcase
    memory[word] = stored;
    for (int index = 0; index < fault_count; index++)
      if (fault_acts(index) && fault_kind[index] == COUPLING && fault_address2[index] == word &&
          old[fault_bit2[index]] == 1'b0 && stored[fault_bit2[index]] == 1'b1)
        memory[fault_address[index]][fault_bit[index]] = 1'b1;
    force_stuck_bits();
    stored = memory[word];
  endtask

  // sessions
  always @(posedge A_BIST_EN)
    if ($realtime >= CHECKS_FROM) begin
      session++;
      session_planted = 1'b0;
      for (int index = 0; index < fault_count; index++)
        if (fault_acts(index))
          session_planted = 1'b1;
      force_stuck_bits();
    end

  // array
  always @(posedge clock) begin
    logic [WIDTH-1:0] stored;
    if (enable == 1'b1 && write == 1'b1) begin
      if (planted)
        faulty_write(word_of(int'(address)), data, mask, stored);
      else begin
        stored = (memory[address] & ~mask) | (data & mask);
        memory[address] = stored;
      end
      if (read == 1'b1)
        read_data <= stored;
    end
    else if (enable == 1'b1 && read == 1'b1) begin
      if (planted)
        read_data <= memory[word_of(int'(address))];
      else
        read_data <= memory[address];
    end
  end

  // quiet cycles around A_BIST_EN
  // Each edge samples A_BIST_EN and the two enables as the macro does. A change of A_BIST_EN that
  // the edge sees must come from its flop at the edge before, and neither that edge nor this one may
  // carry an access. A change between edges is the core reset's asynchronous clear, which is exempt.
  logic enable_before = 1'b0;
  bit access_before = 1'b0;
  realtime edge_before = 0;
  realtime enable_changed = 0;

  always @(posedge A_BIST_EN or negedge A_BIST_EN)
    enable_changed = $realtime;

  always @(posedge A_CLK) begin
    bit access;
    access = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
    if ($realtime >= CHECKS_FROM && A_BIST_EN !== enable_before && enable_changed == edge_before) begin
      if (access_before)
        $error("%m: access at the edge before A_BIST_EN changed to %b (%0t)", A_BIST_EN, edge_before);
      if (access)
        $error("%m: access at the first edge after A_BIST_EN changed to %b", A_BIST_EN);
    end
    enable_before = A_BIST_EN;
    access_before = access;
    edge_before = $realtime;
  end

  // one clock on both ports
  always @(A_CLK or A_BIST_CLK)
    if ($realtime >= CHECKS_FROM)
      #0 if (A_CLK !== A_BIST_CLK)
        $error("%m: A_CLK %b and A_BIST_CLK %b differ", A_CLK, A_BIST_CLK);

endmodule
