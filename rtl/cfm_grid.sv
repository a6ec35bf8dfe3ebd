// Grid of last frame's vectors: two 512x32 macros, each with a 512-bit valid array.
// The macro whose number equals the set parity is the current grid and takes the vectors that pass
// the filter, written from S6. The other holds last frame's grid and is read at the cell of S1
// while its valid bit is looked up, so the predicted motion is ready at S3. A frame swap clears the
// valid array of the grid that becomes current, and the sweep clears both.
module cfm_grid
  import cfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   parity,
  input  logic                   frame_swap,
  input  logic                   sweeping,
  input  logic [BUCKET_BITS-1:0] sweep_address,

  // S1 lookup
  input  logic                   s1_valid,
  input  logic [CELL_BITS-1:0]   s1_cell,
  input  logic                   s2_valid,

  // S3 prediction
  output logic                   s3_grid_valid,
  output logic [VEC_BITS-1:0]    predicted_dx,
  output logic [VEC_BITS-1:0]    predicted_dy,

  // S6 write
  input  logic                   write,
  input  logic [CELL_BITS-1:0]   write_cell,
  input  logic [VEC_BITS-1:0]    write_dx,
  input  logic [VEC_BITS-1:0]    write_dy,

  // BIST
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [BUCKET_BITS-1:0] bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_compare,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic [1:0]             bist_fail
);

  localparam int GROUP = 8;
  localparam int LOW_BITS = $clog2(GROUP);
  localparam int GROUPS = CELLS / GROUP;

  logic [CELLS-1:0]          valid [2];
  logic                      s2_grid_valid;
  logic [GRID_WORD_BITS-1:0] word;
  logic [GRID_WORD_BITS-1:0] dout [2];
  logic [GRID_WORD_BITS-1:0] read [2];
  logic                      last_select;
  logic [2*VEC_BITS-1:0]     last_vector;
  logic [1:0]                men;
  logic [1:0]                wen;
  logic [1:0]                ren;
  logic [CELL_BITS-1:0]      addr [2];

  // Valid arrays, gated by groups of 8
  for (genvar m = 0; m < 2; m++) begin : g_valid
    logic clear;
    logic set;

    assign clear = sweeping | (frame_swap & (parity != 1'(m)));
    assign set = write & (parity == 1'(m));

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam logic [CELL_BITS-LOW_BITS-1:0] GROUP_INDEX = (CELL_BITS-LOW_BITS)'(g);

      logic             group_enable;
      logic             group_clk;
      logic [GROUP-1:0] bits;

      assign group_enable = clear | (set & (write_cell[CELL_BITS-1:LOW_BITS] == GROUP_INDEX));
      assign valid[m][g*GROUP +: GROUP] = bits;

      cfm_clock_gate u_gate (
        .clk(clk),
        .enable(group_enable),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      // The gate carries the group select, so only the group that holds the cell sets its bit
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          bits <= '0;
        end else if (clear) begin
          bits <= '0;
        end else begin
          bits[write_cell[LOW_BITS-1:0]] <= 1'b1;
        end
      end
    end
  end

  // Lookup in last frame's array
  always_ff @(posedge clk) begin
    s2_grid_valid <= parity ? valid[0][s1_cell] : valid[1][s1_cell];
    s3_grid_valid <= s2_grid_valid;
  end

  // Macros
  assign word = sweeping ? '0 : GRID_WORD_BITS'({write_dy, write_dx});

  for (genvar m = 0; m < 2; m++) begin : g_port
    logic                      current;
    logic                      read_clk;
    logic [GRID_WORD_BITS-1:0] read_data;

    assign read[m] = read_data;

    assign current = parity == 1'(m);
    assign men[m] = sweeping | (current ? write : s1_valid);
    assign wen[m] = sweeping | (current & write);
    assign ren[m] = !current & s1_valid;
    assign addr[m] = sweeping ? sweep_address : (current ? write_cell : s1_cell);

    // Read register at the pins, loaded for a lookup one cycle after the macro took it and for BIST
    cfm_clock_gate u_read_gate (
      .clk(clk),
      .enable(bist_en | (s2_valid & !current)),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= dout[m];
    end
  end

  cfm_sram_512x32 u_grid_sram0 (
    .clk(clk),
    .men(men[0]),
    .wen(wen[0]),
    .ren(ren[0]),
    .addr(addr[0]),
    .din(word),
    .dout(dout[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({GRID_WORD_BITS{bist_data}})
  );

  cfm_sram_512x32 u_grid_sram1 (
    .clk(clk),
    .men(men[1]),
    .wen(wen[1]),
    .ren(ren[1]),
    .addr(addr[1]),
    .din(word),
    .dout(dout[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({GRID_WORD_BITS{bist_data}})
  );

  // S3 prediction, zero where the cell was empty
  // The select is a local copy of the parity, one cycle late, which is safe because the first
  // prediction after a frame swap comes two cycles on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_select <= 1'b0;
    end else begin
      last_select <= parity;
    end
  end

  assign last_vector = last_select ? read[0][2*VEC_BITS-1:0] : read[1][2*VEC_BITS-1:0];
  assign predicted_dx = s3_grid_valid ? last_vector[VEC_BITS-1:0] : '0;
  assign predicted_dy = s3_grid_valid ? last_vector[2*VEC_BITS-1:VEC_BITS] : '0;

  // BIST comparators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
    end else if (bist_clear) begin
      bist_fail <= 2'b00;
    end else if (bist_compare) begin
      bist_fail[0] <= bist_fail[0] | (read[0] != {GRID_WORD_BITS{bist_expect}});
      bist_fail[1] <= bist_fail[1] | (read[1] != {GRID_WORD_BITS{bist_expect}});
    end
  end

endmodule
