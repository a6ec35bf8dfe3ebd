// APB register file, with the APB ends of the configuration and snapshot crossings.
// An access completes in its second cycle, and pready, prdata and pslverr are loaded together at
// the edge that ends its setup phase. The limits are sent to the core after every write to them,
// after our own reset and whenever core_ready rises. Snapshots from the core land in a received
// register, and a read of FRAME copies its counters into a frozen set.
module cfm_apb_regs
  import cfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // APB slave
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // Core status, asynchronous
  input  logic                  core_ready,

  // Configuration crossing
  output logic                  cfg_request,
  output logic [LIMIT_BITS-1:0] cfg_held_limit_x,
  output logic [LIMIT_BITS-1:0] cfg_held_limit_y,
  output logic [LIMIT_BITS-1:0] cfg_held_agree,
  input  logic                  cfg_acknowledge,

  // Snapshot crossing
  input  logic                  snap_request,
  input  logic [FRAME_BITS-1:0] snap_held_frame,
  input  logic [COUNT_BITS-1:0] snap_held_signatures,
  input  logic [COUNT_BITS-1:0] snap_held_overflows,
  input  logic [COUNT_BITS-1:0] snap_held_matches,
  input  logic [COUNT_BITS-1:0] snap_held_conflicts,
  input  logic [COUNT_BITS-1:0] snap_held_no_matches,
  input  logic [COUNT_BITS-1:0] snap_held_rejects,
  output logic                  snap_acknowledge
);

  // Word addresses
  localparam logic [9:0] WORD_STATUS = 10'd0;
  localparam logic [9:0] WORD_LIMIT_X = 10'd1;
  localparam logic [9:0] WORD_LIMIT_Y = 10'd2;
  localparam logic [9:0] WORD_AGREE = 10'd3;
  localparam logic [9:0] WORD_FRAME = 10'd4;
  localparam logic [9:0] WORD_SIGNATURES = 10'd5;
  localparam logic [9:0] WORD_OVERFLOWS = 10'd6;
  localparam logic [9:0] WORD_MATCHES = 10'd7;
  localparam logic [9:0] WORD_CONFLICTS = 10'd8;
  localparam logic [9:0] WORD_NO_MATCHES = 10'd9;
  localparam logic [9:0] WORD_REJECTS = 10'd10;

  logic [9:0]            word;
  logic                  accept;
  logic                  is_limit;
  logic                  is_mapped;
  logic                  error;
  logic                  limit_write;
  logic                  frame_read;
  logic [31:0]           read_value;

  logic [LIMIT_BITS-1:0] limit_x;
  logic [LIMIT_BITS-1:0] limit_y;
  logic [LIMIT_BITS-1:0] agree;

  logic                  core_ready_sync;
  logic                  core_ready_seen;
  logic                  cfg_acknowledge_sync;
  logic                  send_pending;
  logic                  send_start;
  logic                  send_trigger;
  logic                  cfg_busy;

  logic                  snap_request_sync;
  logic                  snap_take;

  logic [FRAME_BITS-1:0] received_frame;
  logic [COUNT_BITS-1:0] received_signatures;
  logic [COUNT_BITS-1:0] received_overflows;
  logic [COUNT_BITS-1:0] received_matches;
  logic [COUNT_BITS-1:0] received_conflicts;
  logic [COUNT_BITS-1:0] received_no_matches;
  logic [COUNT_BITS-1:0] received_rejects;

  logic [COUNT_BITS-1:0] frozen_signatures;
  logic [COUNT_BITS-1:0] frozen_overflows;
  logic [COUNT_BITS-1:0] frozen_matches;
  logic [COUNT_BITS-1:0] frozen_conflicts;
  logic [COUNT_BITS-1:0] frozen_no_matches;
  logic [COUNT_BITS-1:0] frozen_rejects;

  logic                  response_clk;
  logic                  limit_clk;
  logic                  send_clk;
  logic                  received_clk;
  logic                  frozen_clk;

  // Address decode
  assign word = paddr[11:2];
  assign accept = psel & !(penable & pready);
  assign is_limit = (word == WORD_LIMIT_X) | (word == WORD_LIMIT_Y) | (word == WORD_AGREE);
  assign is_mapped = word <= WORD_REJECTS;
  assign error = pwrite ? !is_limit : !is_mapped;
  assign limit_write = accept & pwrite & is_limit;
  assign frame_read = accept & !pwrite & (word == WORD_FRAME);

  // Transfer handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
    end else begin
      pready <= accept;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (word)
      WORD_STATUS: read_value[1:0] = {cfg_busy, core_ready_sync};
      WORD_LIMIT_X: read_value[LIMIT_BITS-1:0] = limit_x;
      WORD_LIMIT_Y: read_value[LIMIT_BITS-1:0] = limit_y;
      WORD_AGREE: read_value[LIMIT_BITS-1:0] = agree;
      WORD_FRAME: read_value[FRAME_BITS-1:0] = received_frame;
      WORD_SIGNATURES: read_value[COUNT_BITS-1:0] = frozen_signatures;
      WORD_OVERFLOWS: read_value[COUNT_BITS-1:0] = frozen_overflows;
      WORD_MATCHES: read_value[COUNT_BITS-1:0] = frozen_matches;
      WORD_CONFLICTS: read_value[COUNT_BITS-1:0] = frozen_conflicts;
      WORD_NO_MATCHES: read_value[COUNT_BITS-1:0] = frozen_no_matches;
      WORD_REJECTS: read_value[COUNT_BITS-1:0] = frozen_rejects;
      default: read_value = '0;
    endcase
  end

  // Every clock gate also opens during reset, so its registers take their reset values at a
  // clock edge even when the synchronized reset shows no falling edge, as in a simulation that
  // starts at 0 or at random.
  cfm_clock_gate u_response_gate (
    .clk(clk),
    .enable(accept | !rst_n),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      prdata <= pwrite ? '0 : read_value;
      pslverr <= error;
    end
  end

  // Limit registers
  cfm_clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_x <= LIMIT_X_DEFAULT;
      limit_y <= LIMIT_Y_DEFAULT;
      agree <= AGREE_DEFAULT;
    end else begin
      if (word == WORD_LIMIT_X) begin
        limit_x <= pwdata[LIMIT_BITS-1:0];
      end
      if (word == WORD_LIMIT_Y) begin
        limit_y <= pwdata[LIMIT_BITS-1:0];
      end
      if (word == WORD_AGREE) begin
        agree <= pwdata[LIMIT_BITS-1:0];
      end
    end
  end

  // Core status
  cfm_sync u_core_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ready),
    .q(core_ready_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_seen <= 1'b0;
    end else begin
      core_ready_seen <= core_ready_sync;
    end
  end

  // Configuration send
  // The acknowledge synchronizer comes out of reset at 1, so after our own reset we wait until
  // the core has dropped an acknowledge left from before it. Otherwise a quick new request could
  // merge with the old one and its data would never be loaded.
  cfm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_cfg_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_acknowledge),
    .q(cfg_acknowledge_sync)
  );

  assign send_trigger = limit_write | (core_ready_sync & !core_ready_seen);
  assign send_start = send_pending & !cfg_request & !cfg_acknowledge_sync;
  assign cfg_busy = send_pending | cfg_request;

  // Pending comes out of reset set, so the defaults are sent once our reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pending <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      send_pending <= send_trigger | (send_pending & !send_start);
      cfg_request <= send_start | (cfg_request & !cfg_acknowledge_sync);
    end
  end

  // The held data have no reset. A reset here may come while the core is loading them, so it
  // drops only the request, and the data change again only at the next send, which waits for the
  // acknowledge synchronizer to clear after our reset.
  cfm_clock_gate u_send_gate (
    .clk(clk),
    .enable(send_start),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    cfg_held_limit_x <= limit_x;
    cfg_held_limit_y <= limit_y;
    cfg_held_agree <= agree;
  end

  // Snapshot receive
  cfm_sync u_snap_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snap_request),
    .q(snap_request_sync)
  );

  assign snap_take = snap_request_sync & !snap_acknowledge;

  // The held data must stay still from before the synchronized request rises until they are loaded,
  // also when the core is reset meanwhile
  held_stable: assert property (@(posedge clk) disable iff (!rst_n)
    snap_take |-> $stable({snap_held_frame, snap_held_signatures, snap_held_overflows, snap_held_matches,
                           snap_held_conflicts, snap_held_no_matches, snap_held_rejects})
               && $past($stable({snap_held_frame, snap_held_signatures, snap_held_overflows, snap_held_matches,
                                 snap_held_conflicts, snap_held_no_matches, snap_held_rejects})));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_acknowledge <= 1'b0;
    end else begin
      snap_acknowledge <= snap_request_sync;
    end
  end

  cfm_clock_gate u_received_gate (
    .clk(clk),
    .enable(snap_take | !rst_n),
    .test_enable(scan_en),
    .gated_clk(received_clk)
  );

  always_ff @(posedge received_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_frame <= '0;
      received_signatures <= '0;
      received_overflows <= '0;
      received_matches <= '0;
      received_conflicts <= '0;
      received_no_matches <= '0;
      received_rejects <= '0;
    end else begin
      received_frame <= snap_held_frame;
      received_signatures <= snap_held_signatures;
      received_overflows <= snap_held_overflows;
      received_matches <= snap_held_matches;
      received_conflicts <= snap_held_conflicts;
      received_no_matches <= snap_held_no_matches;
      received_rejects <= snap_held_rejects;
    end
  end

  // Freeze on FRAME read
  // The frozen set loads at the same edge as prdata takes received_frame, so the frame number
  // read always belongs to the counters that follow it.
  cfm_clock_gate u_frozen_gate (
    .clk(clk),
    .enable(frame_read | !rst_n),
    .test_enable(scan_en),
    .gated_clk(frozen_clk)
  );

  always_ff @(posedge frozen_clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_signatures <= '0;
      frozen_overflows <= '0;
      frozen_matches <= '0;
      frozen_conflicts <= '0;
      frozen_no_matches <= '0;
      frozen_rejects <= '0;
    end else begin
      frozen_signatures <= received_signatures;
      frozen_overflows <= received_overflows;
      frozen_matches <= received_matches;
      frozen_conflicts <= received_conflicts;
      frozen_no_matches <= received_no_matches;
      frozen_rejects <= received_rejects;
    end
  end

endmodule
