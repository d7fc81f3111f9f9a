// Miter for survivor 16 of the top's mutant run: the in-flight window with the clock pin of entry 1's state gate
// inverted, so that the entry takes the state half a cycle early, against the design. The lemma
// inverted_clock_gate shows that where a rising edge samples it, such a register holds the data while its gate is
// enabled and the enabled register otherwise, so the mutant is read as entry 1's state bypassed from state_value
// while its gate is enabled, and the model runs on one clock. The outputs are compared as the next rising edge
// samples them: the state read by the fetch forward in the first fetch cycle out of reset, the state of the
// leaving entry while leave_valid marks a write-back out of reset, and every other output always. A write-back in
// a reset cycle is dropped, because every reset starts the sweep, which rewrites every connection before ingress
// opens.
//
// The environment is the slice's pipeline around the window, as the terms, fetch and state-update stages register
// it: fetch_valid follows enter_fetch by one edge, update_write by three and state_write by four, the slots and
// connections travel with them, and every stage is cleared by the reset. invalidate comes only with that pipeline
// empty, as the sweep starts. scan_en is low.
module window_state_clock_miter #(
  parameter PIPELINE = 1
) (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         invalidate,
  input wire         enter_fetch,
  input wire [6:0]   enter_conn,
  input wire [566:0] state_value,
  input wire         weight_write,
  input wire [7:0]   weight_slot,
  input wire [47:0]  weight_values,
  input wire [23:0]  weight_reciprocal,
  input wire         free_fetch_valid,
  input wire         free_update_write,
  input wire [7:0]   free_update_slot,
  input wire [6:0]   free_update_conn,
  input wire         free_state_write,
  input wire [7:0]   free_state_slot
);

  localparam OTHER = 8 + 1 + 1 + 48 + 1 + 7 + 48 + 24 + 1 + 24;

  // PIPELINE AROUND THE WINDOW
  wire [7:0] fetch_slot;
  reg        terms_valid  = 1'b0;
  reg [6:0]  terms_conn   = 7'd0;
  reg        first_valid  = 1'b0;
  reg [7:0]  first_slot   = 8'd0;
  reg [6:0]  first_conn   = 7'd0;
  reg        second_valid = 1'b0;
  reg [7:0]  second_slot  = 8'd0;
  reg [6:0]  second_conn  = 7'd0;
  reg        update_valid = 1'b0;
  reg [7:0]  update_slot  = 8'd0;

  always @(posedge clk) begin
    terms_valid  <= enter_fetch & rst_n;
    first_valid  <= terms_valid & rst_n;
    second_valid <= first_valid & rst_n;
    update_valid <= second_valid & rst_n;
    if (enter_fetch)
      terms_conn <= enter_conn;
    if (terms_valid || !rst_n) begin
      first_slot <= fetch_slot;
      first_conn <= terms_conn;
    end
    if (first_valid || !rst_n) begin
      second_slot <= first_slot;
      second_conn <= first_conn;
    end
    if (second_valid || !rst_n)
      update_slot <= second_slot;
  end

  wire       fetch_valid  = PIPELINE ? terms_valid : free_fetch_valid;
  wire       update_write = PIPELINE ? second_valid : free_update_write;
  wire [7:0] update_slot_in = PIPELINE ? second_slot : free_update_slot;
  wire [6:0] update_conn  = PIPELINE ? second_conn : free_update_conn;
  wire       state_write  = PIPELINE ? update_valid : free_state_write;
  wire [7:0] state_slot   = PIPELINE ? update_slot : free_state_slot;

  // WINDOWS
  wire [OTHER-1:0] design_other, mutant_other;
  wire [566:0]     design_fetch_state, mutant_fetch_state, design_leave_state, mutant_leave_state;
  wire [7:0]       mutant_fetch_slot;
  wire             design_leave_valid;

  kcc_slice_window #(.FWD_DEPTH(8)) u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .invalidate (invalidate), .enter_fetch (enter_fetch),
    .enter_conn (enter_conn), .fetch_valid (fetch_valid), .update_write (update_write), .update_slot (update_slot_in),
    .update_conn (update_conn), .state_write (state_write), .state_slot (state_slot), .state_value (state_value),
    .weight_write (weight_write), .weight_slot (weight_slot), .weight_values (weight_values),
    .weight_reciprocal (weight_reciprocal),
    .fetch_slot (fetch_slot), .fetch_state (design_fetch_state), .leave_state (design_leave_state),
    .fetch_from_update (design_other[8]), .fetch_from_window (design_other[9]), .fetch_weights (design_other[57:10]),
    .leave_valid (design_leave_valid), .leave_conn (design_other[65:59]), .leave_weights (design_other[113:66]),
    .leave_reciprocal (design_other[137:114]), .lag_from_window (design_other[138]),
    .lag_reciprocal (design_other[162:139])
  );

  assign design_other[7:0] = fetch_slot;
  assign design_other[58]  = design_leave_valid;

  kcc_slice_window_mutant #(.FWD_DEPTH(8)) u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .invalidate (invalidate), .enter_fetch (enter_fetch),
    .enter_conn (enter_conn), .fetch_valid (fetch_valid), .update_write (update_write), .update_slot (update_slot_in),
    .update_conn (update_conn), .state_write (state_write), .state_slot (state_slot), .state_value (state_value),
    .weight_write (weight_write), .weight_slot (weight_slot), .weight_values (weight_values),
    .weight_reciprocal (weight_reciprocal),
    .fetch_slot (mutant_fetch_slot), .fetch_state (mutant_fetch_state), .leave_state (mutant_leave_state),
    .fetch_from_update (mutant_other[8]), .fetch_from_window (mutant_other[9]), .fetch_weights (mutant_other[57:10]),
    .leave_valid (mutant_other[58]), .leave_conn (mutant_other[65:59]), .leave_weights (mutant_other[113:66]),
    .leave_reciprocal (mutant_other[137:114]), .lag_from_window (mutant_other[138]),
    .lag_reciprocal (mutant_other[162:139])
  );

  assign mutant_other[7:0] = mutant_fetch_slot;

  // ENVIRONMENT AND CHECKS
  always @(*) begin
    assume (!scan_en);
    if (invalidate)
      assume (!(enter_fetch || terms_valid || first_valid || second_valid || update_valid));
    assert (design_other == mutant_other);
    if (fetch_valid && rst_n)
      assert (design_fetch_state == mutant_fetch_state);
    if (design_leave_valid && rst_n)
      assert (design_leave_state == mutant_leave_state);
  end

  share_check #(.WIDTH(8)) u_share_next_slot ();
  share_check #(.WIDTH(8)) u_share_entry_valid ();
  share_check #(.WIDTH(8)) u_share_entry_pending ();

endmodule
