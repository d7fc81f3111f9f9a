// Miter for survivor 105 of the slice's mutant run: the in-flight window with previous_match loaded in every
// cycle, against the design. The lagged reciprocal and its select are compared in the first fetch cycle, which
// fetch_valid marks and in which alone the fetch stage takes them outside reset, and every other output in every
// cycle. The environment is the slice's terms stage: fetch_valid is enter_fetch one edge later, cleared by the
// reset. The mutant takes the window's other control registers from the design, with share checks.
module window_lag_miter #(
  parameter IDLE_COMPARE = 0,
  parameter FETCH_AFTER_ENTRY = 1
) (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         invalidate,
  input wire         enter_fetch,
  input wire [6:0]   enter_conn,
  input wire         fetch_valid,
  input wire         update_write,
  input wire [7:0]   update_slot,
  input wire [6:0]   update_conn,
  input wire         state_write,
  input wire [7:0]   state_slot,
  input wire [566:0] state_value,
  input wire         weight_write,
  input wire [7:0]   weight_slot,
  input wire [47:0]  weight_values,
  input wire [23:0]  weight_reciprocal
);

  localparam WINDOW = 8 + 1 + 1 + 567 + 48 + 1 + 7 + 567 + 48 + 24;

  wire [WINDOW-1:0] design_window, mutant_window;
  wire [24:0]       design_lag, mutant_lag;

  kcc_slice_window #(.FWD_DEPTH(8)) u_design (
    .*,
    .fetch_slot (design_window[7:0]), .fetch_from_update (design_window[8]), .fetch_from_window (design_window[9]),
    .fetch_state (design_window[576:10]), .fetch_weights (design_window[624:577]),
    .leave_valid (design_window[625]), .leave_conn (design_window[632:626]), .leave_state (design_window[1199:633]),
    .leave_weights (design_window[1247:1200]), .leave_reciprocal (design_window[1271:1248]),
    .lag_from_window (design_lag[0]), .lag_reciprocal (design_lag[24:1])
  );

  kcc_slice_window_mutant #(.FWD_DEPTH(8)) u_mutant (
    .*,
    .fetch_slot (mutant_window[7:0]), .fetch_from_update (mutant_window[8]), .fetch_from_window (mutant_window[9]),
    .fetch_state (mutant_window[576:10]), .fetch_weights (mutant_window[624:577]),
    .leave_valid (mutant_window[625]), .leave_conn (mutant_window[632:626]), .leave_state (mutant_window[1199:633]),
    .leave_weights (mutant_window[1247:1200]), .leave_reciprocal (mutant_window[1271:1248]),
    .lag_from_window (mutant_lag[0]), .lag_reciprocal (mutant_lag[24:1])
  );

  // TERMS STAGE
  reg entered = 1'b0;

  always @(posedge clk) begin
    entered <= enter_fetch & rst_n;
  end

  always @(*) begin
    if (FETCH_AFTER_ENTRY)
      assume (fetch_valid == entered);
    assert (design_window == mutant_window);
    if (fetch_valid || IDLE_COMPARE)
      assert (design_lag == mutant_lag);
  end

  share_check #(.WIDTH(8)) u_share_next_slot ();
  share_check #(.WIDTH(8)) u_share_fetch_slot ();
  share_check #(.WIDTH(8)) u_share_entry_valid ();
  share_check #(.WIDTH(8)) u_share_entry_pending ();
  share_check #(.WIDTH(8)) u_share_fetch_select ();
  share_check              u_share_fetch_from_update ();
  share_check              u_share_fetch_from_window ();
  share_check              u_share_own_match ();

endmodule
