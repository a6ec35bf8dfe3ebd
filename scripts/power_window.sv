// Activity window of a power run, a second top beside the testbench
module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  real from_ns = -1.0;
  real to_ns = -1.0;
  int first_beat = 0;
  int last_beat = 0;
  bit watch_ready = 0;
  string vcd = "";

  // Dump over the window, then end the run. The power tool reads activity by pin, so the dump goes
  // down to the ports of the cells and memories.
  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    void'($value$plusargs("power_first_beat=%d", first_beat));
    void'($value$plusargs("power_last_beat=%d", last_beat));
    void'($value$plusargs("power_vcd=%s", vcd));
    watch_ready = $test$plusargs("power_watch_ready");

    if (vcd != "" && from_ns >= 0.0 && to_ns > from_ns) begin
      $dumpfile(vcd);
      #(from_ns);
      $dumpvars(2, cfm_tb.dut);
      $display("power window: dump from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power window: dump to %0.1f ns", $realtime);
      $finish(0);
    end
  end

  // Beats taken at the feature port. Both handshake signals are settled 1 ns after the falling
  // edge, so the sample there gives the beat that the next rising edge takes.
  int beats = 0;
  bit take = 0;

  always @(negedge cfm_tb.core_clk) begin
    #1;
    take = cfm_tb.core_rst_n === 1'b1 && cfm_tb.s_axis_tvalid === 1'b1 && cfm_tb.s_axis_tready === 1'b1;
  end

  always @(posedge cfm_tb.core_clk) begin
    if (take) begin
      beats++;
      if (beats == first_beat) $display("power window: beat %0d taken at %0.1f ns", beats, $realtime);
      if (beats == last_beat) $display("power window: beat %0d taken at %0.1f ns", beats, $realtime);
      take = 0;
    end
  end

  // Intake closing and opening around a BIST, timed from the rising edge before, as the testbench
  // times them
  realtime edge_time = 0;
  logic ready_before = 1'bx;

  always @(posedge cfm_tb.core_clk) edge_time = $realtime;

  always @(negedge cfm_tb.core_clk) begin
    if (watch_ready && ready_before === 1'b1 && cfm_tb.s_axis_tready === 1'b0)
      $display("power window: s_axis_tready fell at %0.1f ns", edge_time);
    if (watch_ready && ready_before === 1'b0 && cfm_tb.s_axis_tready === 1'b1)
      $display("power window: s_axis_tready rose at %0.1f ns", edge_time);
    ready_before = cfm_tb.s_axis_tready;
  end

endmodule
