// Miter for survivor 101 of the slice's mutant run: the input stage with '~allowed' stuck at 1 in its drained
// term. Its only load is the top's quiet register, so each copy closes its own loop through the top: quiet and
// slice_open as kcc_top registers them and a BIST controller of its own. The outputs of the input stage other
// than drained, slice_open and every output of kcc_mbist are compared in every cycle. Every other input of the
// loop is free: the slice's own reset, the top's core reset, the other slices' drained flags, the sweeps, the
// lanes, the health engine, the credit returns and the TAP request.
module input_drained_miter #(
  parameter DRAINED_COMPARE = 0
) (
  input wire        clk,
  input wire        slice_rst_n,
  input wire        core_reset_n,
  input wire        sweep_busy,
  input wire        ev_valid,
  input wire [76:0] ev_data,
  input wire        cmd_valid,
  input wire [1:0]  cmd_op,
  input wire [6:0]  cmd_conn,
  input wire        update_popped,
  input wire        drop_popped,
  input wire        leave_without_update,
  input wire        leave_without_drop,
  input wire        sweeps_done,
  input wire        other_drained,
  input wire        lanes_handed,
  input wire        health_idle,
  input wire        request_tck
);

  localparam INPUT = 4 + 6 + 7 + 3 + 9 + 20 + 20 + 8;
  localparam LOOP  = 5 + 8 + 4 + 3;

  wire [INPUT-1:0] design_input, mutant_input;
  wire [LOOP-1:0]  design_loop, mutant_loop;
  wire             design_drained, mutant_drained;

  // DESIGN LOOP
  reg  design_open  = 1'b0;
  reg  design_quiet = 1'b0;
  wire design_hold, design_draining;

  kcc_slice_input u_design (
    .clk (clk), .rst_n (slice_rst_n), .open (design_open), .sweep_busy (sweep_busy),
    .ev_valid (ev_valid), .ev_data (ev_data), .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_conn (cmd_conn),
    .update_popped (update_popped), .drop_popped (drop_popped), .leave_without_update (leave_without_update),
    .leave_without_drop (leave_without_drop), .drained (design_drained),
    .ev_ready (design_input[0]), .cmd_ready (design_input[1]), .reserved_event (design_input[2]),
    .in_valid (design_input[3]), .in_op (design_input[9:4]), .in_conn (design_input[16:10]),
    .in_path (design_input[19:17]), .in_group (design_input[28:20]), .in_bytes (design_input[48:29]),
    .in_marked (design_input[68:49]), .in_rtt (design_input[76:69])
  );

  always @(posedge clk) begin
    if (!core_reset_n) begin
      design_open  <= 1'b0;
      design_quiet <= 1'b0;
    end else begin
      design_open  <= (sweeps_done & ~design_hold) | (design_draining & ~lanes_handed);
      design_quiet <= sweeps_done & design_drained & other_drained & lanes_handed & ~design_open & health_idle;
    end
  end

  kcc_mbist u_design_bist (
    .clk (clk), .rst_n (core_reset_n), .request_tck (request_tck), .quiet (design_quiet),
    .hold (design_hold), .draining (design_draining),
    .done (design_loop[0]), .busy (design_loop[1]), .bist_active (design_loop[2]), .bist_valid (design_loop[3]),
    .bist_write (design_loop[4]), .bist_addr (design_loop[12:5]), .bist_data (design_loop[13]),
    .bist_clear (design_loop[14]), .slice_bist_valid (design_loop[15]), .init_start (design_loop[16])
  );

  assign design_loop[17] = design_hold;
  assign design_loop[18] = design_draining;
  assign design_loop[19] = design_open;

  // MUTANT LOOP
  reg  mutant_open  = 1'b0;
  reg  mutant_quiet = 1'b0;
  wire mutant_hold, mutant_draining;

  kcc_slice_input_mutant u_mutant (
    .clk (clk), .rst_n (slice_rst_n), .open (mutant_open), .sweep_busy (sweep_busy),
    .ev_valid (ev_valid), .ev_data (ev_data), .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_conn (cmd_conn),
    .update_popped (update_popped), .drop_popped (drop_popped), .leave_without_update (leave_without_update),
    .leave_without_drop (leave_without_drop), .drained (mutant_drained),
    .ev_ready (mutant_input[0]), .cmd_ready (mutant_input[1]), .reserved_event (mutant_input[2]),
    .in_valid (mutant_input[3]), .in_op (mutant_input[9:4]), .in_conn (mutant_input[16:10]),
    .in_path (mutant_input[19:17]), .in_group (mutant_input[28:20]), .in_bytes (mutant_input[48:29]),
    .in_marked (mutant_input[68:49]), .in_rtt (mutant_input[76:69])
  );

  always @(posedge clk) begin
    if (!core_reset_n) begin
      mutant_open  <= 1'b0;
      mutant_quiet <= 1'b0;
    end else begin
      mutant_open  <= (sweeps_done & ~mutant_hold) | (mutant_draining & ~lanes_handed);
      mutant_quiet <= sweeps_done & mutant_drained & other_drained & lanes_handed & ~mutant_open & health_idle;
    end
  end

  kcc_mbist u_mutant_bist (
    .clk (clk), .rst_n (core_reset_n), .request_tck (request_tck), .quiet (mutant_quiet),
    .hold (mutant_hold), .draining (mutant_draining),
    .done (mutant_loop[0]), .busy (mutant_loop[1]), .bist_active (mutant_loop[2]), .bist_valid (mutant_loop[3]),
    .bist_write (mutant_loop[4]), .bist_addr (mutant_loop[12:5]), .bist_data (mutant_loop[13]),
    .bist_clear (mutant_loop[14]), .slice_bist_valid (mutant_loop[15]), .init_start (mutant_loop[16])
  );

  assign mutant_loop[17] = mutant_hold;
  assign mutant_loop[18] = mutant_draining;
  assign mutant_loop[19] = mutant_open;

  always @(*) begin
    assert (design_input == mutant_input);
    assert (design_loop == mutant_loop);
    if (DRAINED_COMPARE)
      assert (design_drained == mutant_drained);
  end

endmodule
