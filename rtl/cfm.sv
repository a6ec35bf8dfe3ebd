module cfm (
  // Core clock and reset, west edge
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Feature input, west edge
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Vector output, east edge
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // APB, south edge
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test access port and its power-on reset, south edge
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        por_n,

  // Scan, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import cfm_pkg::*;

  logic                  core_rst_sync_n;
  logic                  apb_rst_sync_n;
  logic                  tap_rst_sync_n;

  logic                  cfg_request;
  logic                  cfg_acknowledge;
  logic [LIMIT_BITS-1:0] cfg_held_limit_x;
  logic [LIMIT_BITS-1:0] cfg_held_limit_y;
  logic [LIMIT_BITS-1:0] cfg_held_agree;
  logic                  cfg_load;
  logic [LIMIT_BITS-1:0] cfg_limit_x;
  logic [LIMIT_BITS-1:0] cfg_limit_y;
  logic [LIMIT_BITS-1:0] cfg_agree;

  logic                  core_ready;

  logic                  snap_offer;
  logic [FRAME_BITS-1:0] snap_frame;
  logic [COUNT_BITS-1:0] snap_signatures;
  logic [COUNT_BITS-1:0] snap_overflows;
  logic [COUNT_BITS-1:0] snap_matches;
  logic [COUNT_BITS-1:0] snap_conflicts;
  logic [COUNT_BITS-1:0] snap_no_matches;
  logic [COUNT_BITS-1:0] snap_rejects;
  logic                  snap_request;
  logic                  snap_acknowledge;
  logic [FRAME_BITS-1:0] snap_held_frame;
  logic [COUNT_BITS-1:0] snap_held_signatures;
  logic [COUNT_BITS-1:0] snap_held_overflows;
  logic [COUNT_BITS-1:0] snap_held_matches;
  logic [COUNT_BITS-1:0] snap_held_conflicts;
  logic [COUNT_BITS-1:0] snap_held_no_matches;
  logic [COUNT_BITS-1:0] snap_held_rejects;

  logic                  bist_start_request;
  logic                  bist_start_acknowledge;
  logic                  bist_done;
  logic                  bist_running;
  logic                  bist_request;
  logic                  bist_drained;
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [8:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_compare;
  logic                  bist_expect;
  logic                  bist_clear;
  logic [MACROS-1:0]     bist_fail;
  logic                  bist_finished;

  // Reset synchronizers
  cfm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  cfm_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .scan_mode(scan_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  // The TAP is reset by power-on only, never by core_rst_n
  cfm_reset_sync u_tap_reset_sync (
    .clk(tap_tck),
    .rst_n(por_n),
    .scan_mode(scan_mode),
    .rst_sync_n(tap_rst_sync_n)
  );

  // Matcher core
  cfm_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .cfg_load(cfg_load),
    .cfg_limit_x(cfg_limit_x),
    .cfg_limit_y(cfg_limit_y),
    .cfg_agree(cfg_agree),
    .core_ready(core_ready),
    .snap_offer(snap_offer),
    .snap_frame(snap_frame),
    .snap_signatures(snap_signatures),
    .snap_overflows(snap_overflows),
    .snap_matches(snap_matches),
    .snap_conflicts(snap_conflicts),
    .snap_no_matches(snap_no_matches),
    .snap_rejects(snap_rejects),
    .bist_request(bist_request),
    .bist_drained(bist_drained),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .bist_finished(bist_finished)
  );

  // Configuration and snapshot crossings, core side
  cfm_cfg_receiver u_cfg_receiver (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cfg_request(cfg_request),
    .cfg_held_limit_x(cfg_held_limit_x),
    .cfg_held_limit_y(cfg_held_limit_y),
    .cfg_held_agree(cfg_held_agree),
    .cfg_acknowledge(cfg_acknowledge),
    .cfg_load(cfg_load),
    .cfg_limit_x(cfg_limit_x),
    .cfg_limit_y(cfg_limit_y),
    .cfg_agree(cfg_agree)
  );

  cfm_snapshot_sender u_snapshot_sender (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .snap_offer(snap_offer),
    .snap_frame(snap_frame),
    .snap_signatures(snap_signatures),
    .snap_overflows(snap_overflows),
    .snap_matches(snap_matches),
    .snap_conflicts(snap_conflicts),
    .snap_no_matches(snap_no_matches),
    .snap_rejects(snap_rejects),
    .snap_request(snap_request),
    .snap_held_frame(snap_held_frame),
    .snap_held_signatures(snap_held_signatures),
    .snap_held_overflows(snap_held_overflows),
    .snap_held_matches(snap_held_matches),
    .snap_held_conflicts(snap_held_conflicts),
    .snap_held_no_matches(snap_held_no_matches),
    .snap_held_rejects(snap_held_rejects),
    .snap_acknowledge(snap_acknowledge)
  );

  // APB registers
  cfm_apb_regs u_apb_regs (
    .clk(apb_pclk),
    .rst_n(apb_rst_sync_n),
    .scan_en(scan_en),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .core_ready(core_ready),
    .cfg_request(cfg_request),
    .cfg_held_limit_x(cfg_held_limit_x),
    .cfg_held_limit_y(cfg_held_limit_y),
    .cfg_held_agree(cfg_held_agree),
    .cfg_acknowledge(cfg_acknowledge),
    .snap_request(snap_request),
    .snap_held_frame(snap_held_frame),
    .snap_held_signatures(snap_held_signatures),
    .snap_held_overflows(snap_held_overflows),
    .snap_held_matches(snap_held_matches),
    .snap_held_conflicts(snap_held_conflicts),
    .snap_held_no_matches(snap_held_no_matches),
    .snap_held_rejects(snap_held_rejects),
    .snap_acknowledge(snap_acknowledge)
  );

  // Test access port
  cfm_tap u_tap (
    .tck(tap_tck),
    .rst_n(tap_rst_sync_n),
    .scan_mode(scan_mode),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_start_request(bist_start_request),
    .bist_start_acknowledge(bist_start_acknowledge),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_fail(bist_fail)
  );

  // Memory BIST
  cfm_bist_ctrl u_bist_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start_request(bist_start_request),
    .start_acknowledge(bist_start_acknowledge),
    .done(bist_done),
    .running(bist_running),
    .core_ready(core_ready),
    .bist_request(bist_request),
    .bist_drained(bist_drained),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_finished(bist_finished)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
