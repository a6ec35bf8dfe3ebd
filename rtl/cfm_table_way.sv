// One way of the table: its set A and set B macros, their read registers and the probe compare.
// The current set takes the write and the previous set is read, both at the bucket of S2. The read
// data is registered right at the macro pins (S4), and S5 compares the previous set's entry with the
// probe key. The same read registers feed the BIST comparators of the two macros.
module cfm_table_way
  import cfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // S2 drive
  input  logic                   men_a,
  input  logic                   wen_a,
  input  logic                   ren_a,
  input  logic                   men_b,
  input  logic                   wen_b,
  input  logic                   ren_b,
  input  logic [BUCKET_BITS-1:0] address,
  input  logic [ENTRY_BITS-1:0]  entry,

  // S4 read register loads
  input  logic                   load_a,
  input  logic                   load_b,

  // S4 probe key
  input  logic                   probe_valid,
  input  logic                   parity,
  input  logic [FRAME_BITS-1:0]  previous_frame,
  input  logic                   previous_known,
  input  logic [SIG_BITS-1:0]    sig,
  input  logic [POS_BITS-1:0]    x,
  input  logic [POS_BITS-1:0]    y,
  input  logic [POS_BITS+2:0]    window_low_x,
  input  logic [POS_BITS+2:0]    window_high_x,
  input  logic [POS_BITS+2:0]    window_low_y,
  input  logic [POS_BITS+2:0]    window_high_y,
  input  logic [POS_BITS+2:0]    agree_low_x,
  input  logic [POS_BITS+2:0]    agree_high_x,
  input  logic [POS_BITS+2:0]    agree_low_y,
  input  logic [POS_BITS+2:0]    agree_high_y,

  // S5 result
  output logic                   candidate,
  output logic                   agreeing,
  output logic [VEC_BITS-1:0]    dx,
  output logic [VEC_BITS-1:0]    dy,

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

  localparam int BOUND_BITS = POS_BITS + 3;

  logic [ENTRY_BITS-1:0]  dout_a;
  logic [ENTRY_BITS-1:0]  dout_b;
  logic [ENTRY_BITS-1:0]  read_a;
  logic [ENTRY_BITS-1:0]  read_b;
  logic                   read_a_clk;
  logic                   read_b_clk;
  logic                   compare_clk;

  logic                   set_select;
  logic [ENTRY_BITS-1:0]  stored;
  logic [FRAME_BITS-1:0]  stored_tag;
  logic [POS_BITS-1:0]    stored_y;
  logic [POS_BITS-1:0]    stored_x;
  logic [SIG_BITS-1:0]    stored_sig;
  logic [BOUND_BITS-1:0]  position_x;
  logic [BOUND_BITS-1:0]  position_y;
  logic                   in_window;
  logic                   close;
  logic                   same;

  // Macros
  cfm_sram_512x64 u_sram_a (
    .clk(clk),
    .men(men_a),
    .wen(wen_a),
    .ren(ren_a),
    .addr(address),
    .din(entry),
    .dout(dout_a),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({ENTRY_BITS{bist_data}})
  );

  cfm_sram_512x64 u_sram_b (
    .clk(clk),
    .men(men_b),
    .wen(wen_b),
    .ren(ren_b),
    .addr(address),
    .din(entry),
    .dout(dout_b),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({ENTRY_BITS{bist_data}})
  );

  // S4 read registers at the pins
  cfm_clock_gate u_read_a_gate (
    .clk(clk),
    .enable(load_a),
    .test_enable(scan_en),
    .gated_clk(read_a_clk)
  );

  cfm_clock_gate u_read_b_gate (
    .clk(clk),
    .enable(load_b),
    .test_enable(scan_en),
    .gated_clk(read_b_clk)
  );

  always_ff @(posedge read_a_clk) begin
    read_a <= dout_a;
  end

  always_ff @(posedge read_b_clk) begin
    read_b <= dout_b;
  end

  // S5 compare against the previous set
  // A local copy of the parity, one cycle late, keeps the select off the shared net. Late is safe
  // because a frame swap leaves S2..S5 empty, so the first compare in a frame comes three cycles on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_select <= 1'b0;
    end else begin
      set_select <= parity;
    end
  end

  assign stored = set_select ? read_a : read_b;
  assign stored_tag = stored[ENTRY_BITS-1 -: FRAME_BITS];
  assign stored_y = stored[SIG_BITS+POS_BITS +: POS_BITS];
  assign stored_x = stored[SIG_BITS +: POS_BITS];
  assign stored_sig = stored[SIG_BITS-1:0];

  // The probe key holds the bounds on the stored position, so each test is one signed compare
  assign position_x = BOUND_BITS'(stored_x);
  assign position_y = BOUND_BITS'(stored_y);

  assign same = previous_known & (stored_tag == previous_frame) & (stored_sig == sig);
  assign in_window = ($signed(position_x) >= $signed(window_low_x)) & ($signed(position_x) <= $signed(window_high_x))
                   & ($signed(position_y) >= $signed(window_low_y)) & ($signed(position_y) <= $signed(window_high_y));
  assign close = ($signed(position_x) >= $signed(agree_low_x)) & ($signed(position_x) <= $signed(agree_high_x))
               & ($signed(position_y) >= $signed(agree_low_y)) & ($signed(position_y) <= $signed(agree_high_y));

  cfm_clock_gate u_compare_gate (
    .clk(clk),
    .enable(probe_valid),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    candidate <= same & in_window;
    agreeing <= close;
    dx <= VEC_BITS'(x) - VEC_BITS'(stored_x);
    dy <= VEC_BITS'(y) - VEC_BITS'(stored_y);
  end

  // BIST comparators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
    end else if (bist_clear) begin
      bist_fail <= 2'b00;
    end else if (bist_compare) begin
      bist_fail[0] <= bist_fail[0] | (read_a != {ENTRY_BITS{bist_expect}});
      bist_fail[1] <= bist_fail[1] | (read_b != {ENTRY_BITS{bist_expect}});
    end
  end

endmodule
