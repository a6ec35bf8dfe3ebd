// Output FIFO of 16 vectors: the output register that drives m_axis, and 15 entries behind it.
// A vector goes straight into the output register when nothing is stored ahead of it.
module cfm_out_fifo
  import cfm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic [4:0]  used
);

  localparam int ENTRIES = FIFO_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int FILL_BITS = $clog2(ENTRIES + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

  logic [63:0]             entry [2**POINTER_BITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    stored;
  logic                    output_free;
  logic                    take;
  logic                    direct;
  logic                    store;
  logic                    output_clk;

  assign output_free = !m_axis_tvalid | m_axis_tready;
  assign take = output_free & (stored != '0);
  assign direct = output_free & (stored == '0) & push;
  assign store = push & !direct;

  assign used = 5'(stored) + 5'(m_axis_tvalid);

  // Entries, with the pointer value that never occurs reading 0
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    assign entry[i] = data;

    cfm_clock_gate u_gate (
      .clk(clk),
      .enable(store & (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end
  end

  for (genvar i = ENTRIES; i < 2**POINTER_BITS; i++) begin : g_unused
    assign entry[i] = '0;
  end

  // Pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + FILL_BITS'(store) - FILL_BITS'(take);
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= take | direct;
    end
  end

  cfm_clock_gate u_output_gate (
    .clk(clk),
    .enable(take | direct),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= take ? entry[read_pointer] : push_data;
  end

endmodule
