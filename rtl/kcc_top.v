// Kalonji-CC top level with its four slices, lanes, health table, registers, TAP and memory BIST.
module kcc_top (
  input  wire         core_clk,
  input  wire         apb_clk,
  input  wire         tck,
  input  wire         core_rst_n,
  input  wire         apb_rst_n,
  input  wire         trst_n,

  input  wire         ev0_valid,
  input  wire [127:0] ev0_data,
  output wire         ev0_ready,
  input  wire         ev1_valid,
  input  wire [127:0] ev1_data,
  output wire         ev1_ready,
  input  wire         ev2_valid,
  input  wire [127:0] ev2_data,
  output wire         ev2_ready,
  input  wire         ev3_valid,
  input  wire [127:0] ev3_data,
  output wire         ev3_ready,

  output wire         wu0_valid,
  output wire [63:0]  wu0_data,
  input  wire         wu0_ready,
  output wire         wu1_valid,
  output wire [63:0]  wu1_data,
  input  wire         wu1_ready,
  output wire         wu2_valid,
  output wire [63:0]  wu2_data,
  input  wire         wu2_ready,
  output wire         wu3_valid,
  output wire [63:0]  wu3_data,
  input  wire         wu3_ready,

  output wire         wu_health_valid,
  output wire [16:0]  wu_health_data,
  input  wire         wu_health_ready,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         tap_tms,
  input  wire         tap_tdi,
  output wire         tap_tdo,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [20:0]  scan_in,
  output wire [20:0]  scan_out
);

  // RESETS
  wire core_reset_n;
  wire apb_reset_n;
  wire apb_reset_early_n;

  kcc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n),
    .early_n   ()
  );

  kcc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n),
    .early_n   (apb_reset_early_n)
  );

  // SLICE RESETS
  reg [3:0] slice_reset_n;        // one per slice, placed beside it

  always @(posedge core_clk) begin
    slice_reset_n <= {4{core_reset_n}};
  end

  // LANE AND SLICE NETS
  wire [3:0]   slice_ev_valid;
  wire [307:0] slice_ev_data;
  wire [3:0]   slice_ev_ready;
  wire [3:0]   ingress_idle;
  wire [3:0]   lane_hold;
  wire [3:0]   slice_wu_valid;
  wire [255:0] slice_wu_data;
  wire [3:0]   slice_wu_ready;
  wire [3:0]   drop_valid;
  wire [47:0]  drop_data;
  wire [3:0]   drop_ready;
  wire [3:0]   cmd_valid;
  wire [1:0]   cmd_op;
  wire [6:0]   cmd_conn;
  wire [3:0]   cmd_ready;
  wire [3:0]   rsp_valid;
  wire [255:0] rsp_data;
  wire [3:0]   reserved_event;
  wire [3:0]   slice_init_done;
  wire [3:0]   slice_drained;
  wire [39:0]  slice_bist_fail;

  // CONFIGURATION
  wire [15:0] cfg_ai_gain;
  wire [2:0]  cfg_ecn_shift;
  wire [2:0]  cfg_rtt_shift;
  wire [2:0]  cfg_weight_shift;
  wire [1:0]  cfg_strike_limit;
  wire [7:0]  cfg_delay_limit;
  wire [7:0]  cfg_rejoin_events;
  wire [19:0] cfg_init_window;
  wire [19:0] cfg_min_window;

  // MEMORY BIST NETS
  wire       mbist_request;
  wire       mbist_done;
  wire       mbist_busy;
  wire       mbist_hold;
  wire       mbist_draining;
  wire       bist_active;
  wire       bist_valid;
  wire       bist_write;
  wire [7:0] bist_addr;
  wire       bist_data;
  wire       bist_clear;
  wire       slice_bist_valid;
  wire       init_start;
  wire [1:0] table_bist_fail;

  // HEALTH NETS
  wire        health_init_done;
  wire        health_idle;
  wire        health_start;
  wire        health_write;
  wire [8:0]  health_group;
  wire [63:0] health_wdata;
  wire        health_done;
  wire [63:0] health_rdata;
  wire        notice_valid;
  wire [16:0] notice_data;
  wire        notice_ready;
  wire        notice_egress_empty;
  wire        conn_idle;

  // OPEN AND QUIET
  // While BIST drains, the slices stay open until the events already taken at the pins and a
  // pending connection command have reached them, and close before their drained flags count.
  wire sweeps_done  = health_init_done & (&slice_init_done);
  wire open_next    = sweeps_done & ~mbist_hold;
  // The ingress flags meet apart from conn_idle. Merged with it in one gate by the north strip, the
  // APB side crossed the die twice on its way to quiet and slice_open.
  (* keep *) wire ingress_all_idle = &ingress_idle;
  wire lanes_handed = ingress_all_idle & conn_idle;

  reg ingress_open;
  reg slice_open;
  reg quiet;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      ingress_open <= 1'b0;
      slice_open   <= 1'b0;
      quiet        <= 1'b0;
    end else begin
      ingress_open <= open_next;
      slice_open   <= open_next | (mbist_draining & ~lanes_handed);
      quiet        <= sweeps_done & (&slice_drained) & lanes_handed & ~slice_open & health_idle;
    end
  end

  // INGRESS
  kcc_ingress u_ingress0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .open      (ingress_open & ~lane_hold[0]),
    .ev_valid  (ev0_valid),
    .ev_data   (ev0_data[76:0]),
    .ev_ready  (ev0_ready),
    .out_valid (slice_ev_valid[0]),
    .out_data  (slice_ev_data[76:0]),
    .out_ready (slice_ev_ready[0]),
    .idle      (ingress_idle[0])
  );

  kcc_ingress u_ingress1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .open      (ingress_open & ~lane_hold[1]),
    .ev_valid  (ev1_valid),
    .ev_data   (ev1_data[76:0]),
    .ev_ready  (ev1_ready),
    .out_valid (slice_ev_valid[1]),
    .out_data  (slice_ev_data[153:77]),
    .out_ready (slice_ev_ready[1]),
    .idle      (ingress_idle[1])
  );

  kcc_ingress u_ingress2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .open      (ingress_open & ~lane_hold[2]),
    .ev_valid  (ev2_valid),
    .ev_data   (ev2_data[76:0]),
    .ev_ready  (ev2_ready),
    .out_valid (slice_ev_valid[2]),
    .out_data  (slice_ev_data[230:154]),
    .out_ready (slice_ev_ready[2]),
    .idle      (ingress_idle[2])
  );

  kcc_ingress u_ingress3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .open      (ingress_open & ~lane_hold[3]),
    .ev_valid  (ev3_valid),
    .ev_data   (ev3_data[76:0]),
    .ev_ready  (ev3_ready),
    .out_valid (slice_ev_valid[3]),
    .out_data  (slice_ev_data[307:231]),
    .out_ready (slice_ev_ready[3]),
    .idle      (ingress_idle[3])
  );

  // SLICES
  kcc_slice u_slice0 (
    .core_clk          (core_clk),
    .rst_n             (slice_reset_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .ev_valid          (slice_ev_valid[0]),
    .ev_data           (slice_ev_data[76:0]),
    .ev_ready          (slice_ev_ready[0]),
    .wu_valid          (slice_wu_valid[0]),
    .wu_data           (slice_wu_data[63:0]),
    .wu_ready          (slice_wu_ready[0]),
    .drop_valid        (drop_valid[0]),
    .drop_data         (drop_data[11:0]),
    .drop_ready        (drop_ready[0]),
    .open              (slice_open),
    .init_start        (init_start),
    .init_done         (slice_init_done[0]),
    .drained           (slice_drained[0]),
    .cfg_ai_gain       (cfg_ai_gain),
    .cfg_ecn_shift     (cfg_ecn_shift),
    .cfg_rtt_shift     (cfg_rtt_shift),
    .cfg_weight_shift  (cfg_weight_shift),
    .cfg_strike_limit  (cfg_strike_limit),
    .cfg_delay_limit   (cfg_delay_limit),
    .cfg_rejoin_events (cfg_rejoin_events),
    .cfg_init_window   (cfg_init_window),
    .cfg_min_window    (cfg_min_window),
    .cmd_valid         (cmd_valid[0]),
    .cmd_op            (cmd_op),
    .cmd_conn          (cmd_conn),
    .cmd_ready         (cmd_ready[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_data          (rsp_data[63:0]),
    .reserved_event    (reserved_event[0]),
    .bist_active       (bist_active),
    .bist_valid        (slice_bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr[6:0]),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[9:0])
  );

  kcc_slice u_slice1 (
    .core_clk          (core_clk),
    .rst_n             (slice_reset_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .ev_valid          (slice_ev_valid[1]),
    .ev_data           (slice_ev_data[153:77]),
    .ev_ready          (slice_ev_ready[1]),
    .wu_valid          (slice_wu_valid[1]),
    .wu_data           (slice_wu_data[127:64]),
    .wu_ready          (slice_wu_ready[1]),
    .drop_valid        (drop_valid[1]),
    .drop_data         (drop_data[23:12]),
    .drop_ready        (drop_ready[1]),
    .open              (slice_open),
    .init_start        (init_start),
    .init_done         (slice_init_done[1]),
    .drained           (slice_drained[1]),
    .cfg_ai_gain       (cfg_ai_gain),
    .cfg_ecn_shift     (cfg_ecn_shift),
    .cfg_rtt_shift     (cfg_rtt_shift),
    .cfg_weight_shift  (cfg_weight_shift),
    .cfg_strike_limit  (cfg_strike_limit),
    .cfg_delay_limit   (cfg_delay_limit),
    .cfg_rejoin_events (cfg_rejoin_events),
    .cfg_init_window   (cfg_init_window),
    .cfg_min_window    (cfg_min_window),
    .cmd_valid         (cmd_valid[1]),
    .cmd_op            (cmd_op),
    .cmd_conn          (cmd_conn),
    .cmd_ready         (cmd_ready[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_data          (rsp_data[127:64]),
    .reserved_event    (reserved_event[1]),
    .bist_active       (bist_active),
    .bist_valid        (slice_bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr[6:0]),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[19:10])
  );

  kcc_slice u_slice2 (
    .core_clk          (core_clk),
    .rst_n             (slice_reset_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .ev_valid          (slice_ev_valid[2]),
    .ev_data           (slice_ev_data[230:154]),
    .ev_ready          (slice_ev_ready[2]),
    .wu_valid          (slice_wu_valid[2]),
    .wu_data           (slice_wu_data[191:128]),
    .wu_ready          (slice_wu_ready[2]),
    .drop_valid        (drop_valid[2]),
    .drop_data         (drop_data[35:24]),
    .drop_ready        (drop_ready[2]),
    .open              (slice_open),
    .init_start        (init_start),
    .init_done         (slice_init_done[2]),
    .drained           (slice_drained[2]),
    .cfg_ai_gain       (cfg_ai_gain),
    .cfg_ecn_shift     (cfg_ecn_shift),
    .cfg_rtt_shift     (cfg_rtt_shift),
    .cfg_weight_shift  (cfg_weight_shift),
    .cfg_strike_limit  (cfg_strike_limit),
    .cfg_delay_limit   (cfg_delay_limit),
    .cfg_rejoin_events (cfg_rejoin_events),
    .cfg_init_window   (cfg_init_window),
    .cfg_min_window    (cfg_min_window),
    .cmd_valid         (cmd_valid[2]),
    .cmd_op            (cmd_op),
    .cmd_conn          (cmd_conn),
    .cmd_ready         (cmd_ready[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_data          (rsp_data[191:128]),
    .reserved_event    (reserved_event[2]),
    .bist_active       (bist_active),
    .bist_valid        (slice_bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr[6:0]),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[29:20])
  );

  kcc_slice u_slice3 (
    .core_clk          (core_clk),
    .rst_n             (slice_reset_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .ev_valid          (slice_ev_valid[3]),
    .ev_data           (slice_ev_data[307:231]),
    .ev_ready          (slice_ev_ready[3]),
    .wu_valid          (slice_wu_valid[3]),
    .wu_data           (slice_wu_data[255:192]),
    .wu_ready          (slice_wu_ready[3]),
    .drop_valid        (drop_valid[3]),
    .drop_data         (drop_data[47:36]),
    .drop_ready        (drop_ready[3]),
    .open              (slice_open),
    .init_start        (init_start),
    .init_done         (slice_init_done[3]),
    .drained           (slice_drained[3]),
    .cfg_ai_gain       (cfg_ai_gain),
    .cfg_ecn_shift     (cfg_ecn_shift),
    .cfg_rtt_shift     (cfg_rtt_shift),
    .cfg_weight_shift  (cfg_weight_shift),
    .cfg_strike_limit  (cfg_strike_limit),
    .cfg_delay_limit   (cfg_delay_limit),
    .cfg_rejoin_events (cfg_rejoin_events),
    .cfg_init_window   (cfg_init_window),
    .cfg_min_window    (cfg_min_window),
    .cmd_valid         (cmd_valid[3]),
    .cmd_op            (cmd_op),
    .cmd_conn          (cmd_conn),
    .cmd_ready         (cmd_ready[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_data          (rsp_data[255:192]),
    .reserved_event    (reserved_event[3]),
    .bist_active       (bist_active),
    .bist_valid        (slice_bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr[6:0]),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[39:30])
  );

  assign scan_out[20:16] = 5'd0;

  // EGRESS
  kcc_egress #(
    .WIDTH (64)
  ) u_egress0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (slice_wu_valid[0]),
    .in_data   (slice_wu_data[63:0]),
    .in_ready  (slice_wu_ready[0]),
    .out_valid (wu0_valid),
    .out_data  (wu0_data),
    .out_ready (wu0_ready),
    .empty     ()
  );

  kcc_egress #(
    .WIDTH (64)
  ) u_egress1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (slice_wu_valid[1]),
    .in_data   (slice_wu_data[127:64]),
    .in_ready  (slice_wu_ready[1]),
    .out_valid (wu1_valid),
    .out_data  (wu1_data),
    .out_ready (wu1_ready),
    .empty     ()
  );

  kcc_egress #(
    .WIDTH (64)
  ) u_egress2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (slice_wu_valid[2]),
    .in_data   (slice_wu_data[191:128]),
    .in_ready  (slice_wu_ready[2]),
    .out_valid (wu2_valid),
    .out_data  (wu2_data),
    .out_ready (wu2_ready),
    .empty     ()
  );

  kcc_egress #(
    .WIDTH (64)
  ) u_egress3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (slice_wu_valid[3]),
    .in_data   (slice_wu_data[255:192]),
    .in_ready  (slice_wu_ready[3]),
    .out_valid (wu3_valid),
    .out_data  (wu3_data),
    .out_ready (wu3_ready),
    .empty     ()
  );

  kcc_egress #(
    .WIDTH (17)
  ) u_health_egress (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (notice_valid),
    .in_data   (notice_data),
    .in_ready  (notice_ready),
    .out_valid (wu_health_valid),
    .out_data  (wu_health_data),
    .out_ready (wu_health_ready),
    .empty     (notice_egress_empty)
  );

  // HEALTH TABLE
  kcc_health u_health (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .restart      (init_start),
    .hold         (mbist_hold),
    .init_done    (health_init_done),
    .idle         (health_idle),
    .drop_valid   (drop_valid),
    .drop_data    (drop_data),
    .drop_ready   (drop_ready),
    .cmd_start    (health_start),
    .cmd_write    (health_write),
    .cmd_group    (health_group),
    .cmd_wdata    (health_wdata),
    .cmd_done     (health_done),
    .cmd_rdata    (health_rdata),
    .notice_valid (notice_valid),
    .notice_data  (notice_data),
    .notice_ready (notice_ready),
    .notice_sent  (notice_egress_empty),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (table_bist_fail)
  );

  // APB AND REGISTERS
  wire        apb_req;
  wire [9:0]  apb_req_addr;
  wire [31:0] apb_req_wdata;
  wire        apb_req_write;
  wire        apb_ack;
  wire [31:0] apb_ack_rdata;
  wire        apb_ack_err;
  wire        core_alive;

  kcc_apb u_apb (
    .clk        (apb_clk),
    .rst_n      (apb_reset_n),
    .rst_early_n (apb_reset_early_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (apb_req),
    .req_addr   (apb_req_addr),
    .req_wdata  (apb_req_wdata),
    .req_write  (apb_req_write),
    .ack        (apb_ack),
    .ack_rdata  (apb_ack_rdata),
    .ack_err    (apb_ack_err),
    .core_alive (core_alive)
  );

  kcc_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .apb_req           (apb_req),
    .apb_addr          (apb_req_addr),
    .apb_wdata         (apb_req_wdata),
    .apb_write         (apb_req_write),
    .apb_ack           (apb_ack),
    .apb_rdata         (apb_ack_rdata),
    .apb_err           (apb_ack_err),
    .core_alive        (core_alive),
    .ingress_open      (ingress_open),
    .ingress_idle      (ingress_idle),
    .lane_hold         (lane_hold),
    .initialising      (~sweeps_done),
    .mbist_busy        (mbist_busy),
    .cfg_ai_gain       (cfg_ai_gain),
    .cfg_ecn_shift     (cfg_ecn_shift),
    .cfg_rtt_shift     (cfg_rtt_shift),
    .cfg_weight_shift  (cfg_weight_shift),
    .cfg_strike_limit  (cfg_strike_limit),
    .cfg_delay_limit   (cfg_delay_limit),
    .cfg_rejoin_events (cfg_rejoin_events),
    .cfg_init_window   (cfg_init_window),
    .cfg_min_window    (cfg_min_window),
    .health_start      (health_start),
    .health_write      (health_write),
    .health_group      (health_group),
    .health_wdata      (health_wdata),
    .health_done       (health_done),
    .health_rdata      (health_rdata),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_conn          (cmd_conn),
    .cmd_ready         (cmd_ready),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .conn_idle         (conn_idle),
    .reserved_event    (reserved_event)
  );

  // SLICE FAIL BITS
  // A slice reset clears its collars' fail bits, so the top keeps them in flops that only the drain
  // ahead of a run clears. The bits the TAP captures then stay stable while it still sees done.
  reg [39:0] slice_fail_kept;

  always @(posedge core_clk) begin
    if (mbist_draining) begin
      slice_fail_kept <= 40'd0;
    end else begin
      slice_fail_kept <= slice_fail_kept | slice_bist_fail;
    end
  end

  // TAP AND MEMORY BIST
  kcc_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_busy    (mbist_busy),
    .mbist_fail    ({slice_fail_kept, table_bist_fail})
  );

  kcc_mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .request_tck      (mbist_request),
    .done             (mbist_done),
    .busy             (mbist_busy),
    .hold             (mbist_hold),
    .draining         (mbist_draining),
    .quiet            (quiet),
    .bist_active      (bist_active),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .slice_bist_valid (slice_bist_valid),
    .init_start       (init_start)
  );

endmodule
