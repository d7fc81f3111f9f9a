`timescale 1ns/1ps

module four_state_tb;

  // SETTINGS
  integer reset_ns;        // all three resets fall at 2 ns and rise at this time
  integer open_limit;      // core cycles after release within which every lane must open
  integer hold_cycles;     // core cycles checked after the lanes open

  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = 100;
    if (!$value$plusargs("open_limit=%d", open_limit))
      open_limit = 5000;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles))
      hold_cycles = 1000;
  end

  // CLOCKS
  reg core_clk = 1'b0;
  reg apb_clk  = 1'b0;
  reg tck      = 1'b0;

  initial begin
    #0.25;
    forever begin
      core_clk = 1'b1;
      #0.556;
      core_clk = 1'b0;
      #0.555;
    end
  end

  initial begin
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #5;
      apb_clk = 1'b0;
      #5;
    end
  end

  initial begin
    #7.7;
    forever begin
      tck = 1'b1;
      #20;
      tck = 1'b0;
      #20;
    end
  end

  // IDLE INPUTS
  reg          core_rst_n = 1'b1;
  reg          apb_rst_n  = 1'b1;
  reg          trst_n     = 1'b1;
  reg          test_mode  = 1'b0;
  reg          scan_en    = 1'b0;
  reg  [20:0]  scan_in    = 21'd0;
  reg  [127:0] ev_data    = 128'd0;
  reg          ev_valid   = 1'b0;
  reg          wu_ready   = 1'b1;
  reg          apb_psel    = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite  = 1'b0;
  reg  [11:0]  apb_paddr   = 12'd0;
  reg  [31:0]  apb_pwdata  = 32'd0;
  reg          tap_tms     = 1'b1;
  reg          tap_tdi     = 1'b0;

  // OUTPUTS
  wire         ev0_ready;
  wire         ev1_ready;
  wire         ev2_ready;
  wire         ev3_ready;
  wire         wu0_valid;
  wire         wu1_valid;
  wire         wu2_valid;
  wire         wu3_valid;
  wire [63:0]  wu0_data;
  wire [63:0]  wu1_data;
  wire [63:0]  wu2_data;
  wire [63:0]  wu3_data;
  wire         wu_health_valid;
  wire [16:0]  wu_health_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tap_tdo;
  wire [20:0]  scan_out;

  kcc_top dut (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .tck             (tck),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .trst_n          (trst_n),
    .ev0_valid       (ev_valid),
    .ev0_data        (ev_data),
    .ev0_ready       (ev0_ready),
    .ev1_valid       (ev_valid),
    .ev1_data        (ev_data),
    .ev1_ready       (ev1_ready),
    .ev2_valid       (ev_valid),
    .ev2_data        (ev_data),
    .ev2_ready       (ev2_ready),
    .ev3_valid       (ev_valid),
    .ev3_data        (ev_data),
    .ev3_ready       (ev3_ready),
    .wu0_valid       (wu0_valid),
    .wu0_data        (wu0_data),
    .wu0_ready       (wu_ready),
    .wu1_valid       (wu1_valid),
    .wu1_data        (wu1_data),
    .wu1_ready       (wu_ready),
    .wu2_valid       (wu2_valid),
    .wu2_data        (wu2_data),
    .wu2_ready       (wu_ready),
    .wu3_valid       (wu3_valid),
    .wu3_data        (wu3_data),
    .wu3_ready       (wu_ready),
    .wu_health_valid (wu_health_valid),
    .wu_health_data  (wu_health_data),
    .wu_health_ready (wu_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SAMPLED SIGNALS
  // Controls are 0 to 11. The data buses, 12 to 17, are sampled only while their valid or
  // apb_pready is high.
  localparam SIGNALS = 18;

  function [8*16-1:0] signal_name;
    input integer index;
    begin
      case (index)
        0:  signal_name = "ev0_ready";
        1:  signal_name = "ev1_ready";
        2:  signal_name = "ev2_ready";
        3:  signal_name = "ev3_ready";
        4:  signal_name = "wu0_valid";
        5:  signal_name = "wu1_valid";
        6:  signal_name = "wu2_valid";
        7:  signal_name = "wu3_valid";
        8:  signal_name = "wu_health_valid";
        9:  signal_name = "apb_pready";
        10: signal_name = "apb_pslverr";
        11: signal_name = "tap_tdo";
        12: signal_name = "wu0_data";
        13: signal_name = "wu1_data";
        14: signal_name = "wu2_data";
        15: signal_name = "wu3_data";
        16: signal_name = "wu_health_data";
        default: signal_name = "apb_prdata";
      endcase
    end
  endfunction

  integer samples [0:SIGNALS-1];
  integer unknowns [0:SIGNALS-1];
  real    first_unknown [0:SIGNALS-1];
  integer index;

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1) begin
      samples[index]       = 0;
      unknowns[index]      = 0;
      first_unknown[index] = 0.0;
    end
  end

  task sample;
    input integer which;
    input         known;
    begin
      samples[which] = samples[which] + 1;
      if (!known) begin
        if (unknowns[which] == 0) begin
          first_unknown[which] = $realtime;
          $display("X FAIL %0s is unknown at %0.3f ns", signal_name(which), $realtime);
        end
        unknowns[which] = unknowns[which] + 1;
      end
    end
  endtask

  // CHECK WINDOWS
  // Each group is checked from the third rising edge of its clock after its reset falls, when
  // the synchronized reset has reached the port flops, to the end of the run. tap_tdo is checked
  // from the first tck falling edge after trst_n falls, which loads it from the reset controller.
  integer core_edges = 0;
  integer apb_edges  = 0;
  integer tck_falls  = 0;
  reg     asserted   = 1'b0;
  reg     checking   = 1'b1;

  always @(posedge core_clk)
    if (asserted)
      core_edges = core_edges + 1;

  always @(posedge apb_clk)
    if (asserted)
      apb_edges = apb_edges + 1;

  always @(negedge tck)
    if (asserted)
      tck_falls = tck_falls + 1;

  integer line;

  wire [8:0] core_controls = {wu_health_valid, wu3_valid, wu2_valid, wu1_valid, wu0_valid,
                              ev3_ready, ev2_ready, ev1_ready, ev0_ready};

  always @(negedge core_clk) begin
    if (checking && core_edges >= 3) begin
      for (line = 0; line < 9; line = line + 1)
        sample(line, core_controls[line] === 1'b0 || core_controls[line] === 1'b1);
      if (wu0_valid === 1'b1)
        sample(12, ^wu0_data !== 1'bx);
      if (wu1_valid === 1'b1)
        sample(13, ^wu1_data !== 1'bx);
      if (wu2_valid === 1'b1)
        sample(14, ^wu2_data !== 1'bx);
      if (wu3_valid === 1'b1)
        sample(15, ^wu3_data !== 1'bx);
      if (wu_health_valid === 1'b1)
        sample(16, ^wu_health_data !== 1'bx);
    end
  end

  always @(negedge apb_clk) begin
    if (checking && apb_edges >= 3) begin
      sample(9, apb_pready === 1'b0 || apb_pready === 1'b1);
      sample(10, apb_pslverr === 1'b0 || apb_pslverr === 1'b1);
      if (apb_pready === 1'b1)
        sample(17, ^apb_prdata !== 1'bx);
    end
  end

  always @(posedge tck) begin
    if (checking && tck_falls >= 1)
      sample(11, tap_tdo === 1'b0 || tap_tdo === 1'b1);
  end

  // NOTICES
  integer notices = 0;

  always @(posedge core_clk) begin
    if (wu_health_valid === 1'b1 && wu_ready)
      notices = notices + 1;
  end

  // SEQUENCE
  integer released_edge;
  integer open_edge;
  integer failures;

  initial begin
    failures = 0;
    open_edge = -1;

    // The resets start high and fall at 2 ns, so that the asynchronous stages see a falling edge.
    #2;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    trst_n     = 1'b0;
    asserted   = 1'b1;
    #(reset_ns - 2);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    trst_n     = 1'b1;
    released_edge = core_edges;
    $display("resets released at %0.3f ns, core edge %0d", $realtime, released_edge);

    while (open_edge < 0 && core_edges - released_edge < open_limit) begin
      @(negedge core_clk);
      if ({ev3_ready, ev2_ready, ev1_ready, ev0_ready} === 4'b1111)
        open_edge = core_edges;
    end
    if (open_edge < 0) begin
      $display("OPEN FAIL the lanes did not all open within %0d core cycles of the release", open_limit);
      failures = failures + 1;
    end else begin
      $display("lanes open at core edge %0d, %0d cycles after the release, %0d health notices sent",
               open_edge, open_edge - released_edge, notices);
    end

    repeat (hold_cycles)
      @(negedge core_clk);
    checking = 1'b0;

    $display("%-16s %8s %8s %12s", "output", "samples", "unknown", "first (ns)");
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (unknowns[index] == 0)
        $display("%-16s %8d %8d %12s", signal_name(index), samples[index], 0, "-");
      else
        $display("%-16s %8d %8d %12.3f", signal_name(index), samples[index], unknowns[index], first_unknown[index]);
      failures = failures + (unknowns[index] != 0);
    end
    for (index = 0; index < 12; index = index + 1) begin
      if (samples[index] == 0) begin
        $display("SAMPLE FAIL %0s was never sampled", signal_name(index));
        failures = failures + 1;
      end
    end
    $display("scan_out at the end: %b (test data, not checked)", scan_out);
    $display("FOUR STATE TB DONE failures=%0d notices=%0d end=%0.3f ns", failures, notices, $realtime);
    $finish;
  end

endmodule
