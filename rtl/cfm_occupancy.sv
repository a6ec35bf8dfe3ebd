// Occupancy counters of the current table set, one per bucket, and the table enables of S2.
// In one cycle the bucket in S1 selects its counter, the count picks the way to write (or an
// overflow when the bucket is full), the enables are registered and the counter is updated, so a
// beat right behind to the same bucket sees the new count. The frame-start beat clears the whole
// array on its way to S2 and leaves 1 in its own bucket. The sweep holds the array clear.
module cfm_occupancy
  import cfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   next_valid,
  input  logic [BUCKET_BITS-1:0] next_bucket,
  input  logic                   s1_valid,
  input  logic                   s1_frame_start,
  input  logic                   parity,
  input  logic                   sweeping,

  output logic [WAYS-1:0]        men_a,
  output logic [WAYS-1:0]        wen_a,
  output logic                   ren_a,
  output logic [WAYS-1:0]        men_b,
  output logic [WAYS-1:0]        wen_b,
  output logic                   ren_b,
  output logic                   overflow
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_BUCKETS = BUCKETS / QUARTERS;
  localparam int INDEX_BITS = $clog2(QUARTER_BUCKETS);
  localparam int GROUP = 8;
  localparam int LOW_BITS = $clog2(GROUP);
  localparam int GROUPS = QUARTER_BUCKETS / GROUP;
  localparam int GROUP_BITS = BUCKET_BITS - LOW_BITS;

  logic                          bucket_clk;
  logic [BUCKET_BITS-1:0]        bucket [QUARTERS];
  logic [OCCUPANCY_BITS-1:0]     count [QUARTERS][QUARTER_BUCKETS];
  logic [OCCUPANCY_BITS-1:0]     quarter_count [QUARTERS];
  logic [OCCUPANCY_BITS-1:0]     selected;
  logic                          full;
  logic [OCCUPANCY_BITS-1:0]     update;
  logic                          clear;
  logic [WAYS-1:0]               way_hit;
  logic                          read_a;
  logic                          read_b;

  // Bucket copies, one for each quarter of the array
  // The copies are equal by design, so synthesis must be told to keep registers or it joins them.
  cfm_clock_gate u_bucket_gate (
    .clk(clk),
    .enable(next_valid),
    .test_enable(scan_en),
    .gated_clk(bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    for (int q = 0; q < QUARTERS; q++) begin
      bucket[q] <= next_bucket;
    end
  end

  // Counter select
  for (genvar q = 0; q < QUARTERS; q++) begin : g_select
    assign quarter_count[q] = count[q][bucket[q][INDEX_BITS-1:0]];
  end

  assign selected = quarter_count[bucket[0][BUCKET_BITS-1:INDEX_BITS]];
  assign full = selected == OCCUPANCY_BITS'(WAYS);

  // A full counter keeps its value, so the increment saturates at WAYS
  assign update = s1_frame_start ? OCCUPANCY_BITS'(1) : selected + OCCUPANCY_BITS'(!full);
  assign clear = sweeping | (s1_valid & s1_frame_start);

  // Counter array, gated by groups of 8
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam logic [GROUP_BITS-1:0] GROUP_INDEX = GROUP_BITS'(q * GROUPS + g);

      logic                      group_hit;
      logic                      group_clk;
      logic [GROUP-1:0]          hit;
      logic [OCCUPANCY_BITS-1:0] value [GROUP];

      assign group_hit = s1_valid & (bucket[q][BUCKET_BITS-1 -: GROUP_BITS] == GROUP_INDEX);

      for (genvar i = 0; i < GROUP; i++) begin : g_bucket
        assign hit[i] = group_hit & (bucket[q][LOW_BITS-1:0] == LOW_BITS'(i));
        assign count[q][g*GROUP+i] = value[i];
      end

      cfm_clock_gate u_gate (
        .clk(clk),
        .enable(clear | group_hit),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < GROUP; i++) begin
            value[i] <= '0;
          end
        end else begin
          for (int i = 0; i < GROUP; i++) begin
            if (hit[i]) begin
              value[i] <= update;
            end else if (clear) begin
              value[i] <= '0;
            end
          end
        end
      end
    end
  end

  // Write way, one-hot, and the S2 enables of both sets
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    if (w == 0) begin : g_first
      assign way_hit[w] = s1_valid & (s1_frame_start | selected == OCCUPANCY_BITS'(w));
    end else begin : g_other
      assign way_hit[w] = s1_valid & !s1_frame_start & selected == OCCUPANCY_BITS'(w);
    end
  end

  assign read_a = s1_valid & parity;
  assign read_b = s1_valid & !parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_a <= '0;
      wen_a <= '0;
      ren_a <= 1'b0;
      men_b <= '0;
      wen_b <= '0;
      ren_b <= 1'b0;
      overflow <= 1'b0;
    end else begin
      men_a <= {WAYS{sweeping | read_a}} | (way_hit & {WAYS{!parity}});
      wen_a <= {WAYS{sweeping}} | (way_hit & {WAYS{!parity}});
      ren_a <= read_a;
      men_b <= {WAYS{sweeping | read_b}} | (way_hit & {WAYS{parity}});
      wen_b <= {WAYS{sweeping}} | (way_hit & {WAYS{parity}});
      ren_b <= read_b;
      overflow <= s1_valid & !s1_frame_start & full;
    end
  end

endmodule
