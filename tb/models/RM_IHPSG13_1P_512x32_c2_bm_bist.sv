// Behavioural model of the 512x32 single-port SRAM macro, with an optional stuck-at-1 or stuck-at-0 fault
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  localparam int WIDTH = 32;
  localparam int WORDS = 512;

  // The fault sits in the middle of the array, away from the first and last words
  localparam int FAULT_WORD = 173;
  localparam int FAULT_BIT = 21;

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_data;

  bit fault_on;
  bit fault_value;

  assign A_DOUT = read_data;

  // Fault injection by instance name
  initial begin : fault_setup
    string pattern;
    string path;
    int value;
    fault_on = 0;
    fault_value = 1;
    if ($value$plusargs("sram_fault_value=%d", value)) fault_value = (value != 0);
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        if (path.substr(start, start + pattern.len() - 1) == pattern) begin
          fault_on = 1;
        end
      end
    end
    if (fault_on) begin
      $display("note: stuck-at fault in %m, bit %0d of word %0d stuck at %0d", FAULT_BIT, FAULT_WORD, fault_value);
    end
  end

  function automatic logic [WIDTH-1:0] stored(input logic [8:0] address, input logic [WIDTH-1:0] word);
    if (fault_on && address == FAULT_WORD) begin
      word[FAULT_BIT] = fault_value;
    end
    return word;
  endfunction

  // One port at a time: A_BIST_EN picks the pins
  task automatic access(input logic enable, input logic write, input logic read, input logic [8:0] address,
                        input logic [WIDTH-1:0] data, input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] merged;
    if (enable !== 1'b0) begin
      if (enable !== 1'b1 || $isunknown({write, read})) begin
        read_data <= 'x;
      end else if (write || read) begin
        if ($isunknown(address)) begin
          read_data <= 'x;
        end else begin
          merged = memory[address];
          if (write) begin
            merged = (merged & ~mask) | (data & mask);
            memory[address] = stored(address, merged);
          end
          if (read) begin
            read_data <= stored(address, merged);
          end
        end
      end
    end
  endtask

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0) begin
      access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end else if (A_BIST_EN !== 1'b1) begin
      read_data <= 'x;
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1) begin
      access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    end
  end

  // The datasheet asks for a cycle with both ports disabled on each side of a change of A_BIST_EN.
  // A core reset stops the march in the middle of an operation and starts the sweep at once, so a
  // fall straight out of an operation is left out. So are changes before A_BIST_EN has been steady
  // for a while, which keeps the random start of a simulation, before reset has acted, out of it.
  localparam int STEADY_EDGES = 16;

  logic bist_en_before = 1'bx;
  bit   enabled_before = 0;
  int   steady_edges = 0;

  always @(posedge A_CLK) begin
    bit enabled;
    bit planned;
    enabled = (A_MEN !== 1'b0) || (A_BIST_MEN !== 1'b0);
    if (A_BIST_EN !== bist_en_before) begin
      planned = (A_BIST_EN === 1'b1) || !enabled_before;
      if (steady_edges >= STEADY_EDGES && planned && (enabled || enabled_before)) begin
        $error("%m: A_BIST_EN changed to %b with the macro enabled beside the change", A_BIST_EN);
      end
      steady_edges = 0;
    end else if (steady_edges < STEADY_EDGES) begin
      steady_edges++;
    end
    bist_en_before = A_BIST_EN;
    enabled_before = enabled;
  end

endmodule
