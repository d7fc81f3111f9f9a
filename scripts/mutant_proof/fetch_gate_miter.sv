// Miter for survivor 97 of the slice's mutant run: the fetch stage with its second register group clocked in
// every cycle, against the design. The valid flags, the follow flags and the second-cycle terms are compared in
// every cycle, the second register group in the cycles that fetch_valid marks, which are the only cycles in
// which the state update takes it outside reset. The mutant takes first_from_update from the design, and the
// share check holds it to its own value in every cycle.
module fetch_gate_miter #(
  parameter IDLE_COMPARE = 0
) (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire [7:0]   rejoin_events,
  input wire [7:0]   delay_limit,
  input wire         terms_valid,
  input wire [5:0]   terms_op,
  input wire [6:0]   terms_conn,
  input wire [2:0]   terms_path,
  input wire [8:0]   terms_group,
  input wire [19:0]  terms_bytes,
  input wire [12:0]  terms_units,
  input wire [7:0]   terms_rtt,
  input wire [23:0]  terms_increase_base,
  input wire [25:0]  terms_increase_x3,
  input wire [22:0]  terms_bytes_x3,
  input wire [22:0]  terms_bytes_x5,
  input wire [22:0]  terms_bytes_x7,
  input wire [7:0]   terms_fraction,
  input wire [7:0]   terms_slot,
  input wire [63:0]  conn_word_a,
  input wire [511:0] path_words,
  input wire [63:0]  conn_word_b,
  input wire         from_update,
  input wire         from_window,
  input wire [566:0] window_state,
  input wire [47:0]  window_weights,
  input wire         lag_from_window,
  input wire [23:0]  lag_window,
  input wire [566:0] update_state,
  input wire [47:0]  update_weights,
  input wire         smooth_valid,
  input wire [6:0]   smooth_conn,
  input wire [47:0]  smooth_weights
);

  localparam CONTROL = 2;
  localparam PAYLOAD = 6 + 7 + 3 + 9 + 8 + 13 + 8 + 16 + 567 + 48 + 58 + 1 + 1 + 3 + 1 + 35 + 35 + 9 + 9 + 1 + 9;
  localparam SECOND  = 2 + 3 + 20 + 23 + 23 + 23 + 8 + 8 + 20;

  wire [CONTROL-1:0] design_control, mutant_control;
  wire [PAYLOAD-1:0] design_payload, mutant_payload;
  wire [SECOND-1:0]  design_second, mutant_second;

  kcc_slice_fetch #(.FWD_DEPTH(8)) u_design (
    .*,
    .first_valid (design_control[0]), .fetch_valid (design_control[1]),
    .fetch_follows (design_second[0]), .fetch_follows_bulk (design_second[1]),
    .second_path (design_second[4:2]), .second_bytes (design_second[24:5]), .second_bytes_x3 (design_second[47:25]),
    .second_bytes_x5 (design_second[70:48]), .second_bytes_x7 (design_second[93:71]), .second_rtt (design_second[101:94]),
    .second_fraction (design_second[109:102]), .second_increase (design_second[129:110]),
    .fetch_op (design_payload[5:0]), .fetch_conn (design_payload[12:6]), .fetch_path (design_payload[15:13]),
    .fetch_group (design_payload[24:16]), .fetch_slot (design_payload[32:25]), .fetch_units (design_payload[45:33]),
    .fetch_rtt (design_payload[53:46]), .fetch_lag (design_payload[69:54]), .fetch_state (design_payload[636:70]),
    .fetch_weights (design_payload[684:637]), .fetch_path_word (design_payload[742:685]),
    .fetch_active (design_payload[743]), .fetch_other_active (design_payload[744]),
    .fetch_removed_count (design_payload[747:745]), .fetch_rejoin_reached (design_payload[748]),
    .fetch_decrease_sum (design_payload[783:749]), .fetch_decrease_carry (design_payload[818:784]),
    .fetch_ecn_diff (design_payload[827:819]), .fetch_rtt_diff (design_payload[836:828]),
    .fetch_rtt_below (design_payload[837]), .fetch_rtt_bound (design_payload[846:838])
  );

  kcc_slice_fetch_mutant #(.FWD_DEPTH(8)) u_mutant (
    .*,
    .first_valid (mutant_control[0]), .fetch_valid (mutant_control[1]),
    .fetch_follows (mutant_second[0]), .fetch_follows_bulk (mutant_second[1]),
    .second_path (mutant_second[4:2]), .second_bytes (mutant_second[24:5]), .second_bytes_x3 (mutant_second[47:25]),
    .second_bytes_x5 (mutant_second[70:48]), .second_bytes_x7 (mutant_second[93:71]), .second_rtt (mutant_second[101:94]),
    .second_fraction (mutant_second[109:102]), .second_increase (mutant_second[129:110]),
    .fetch_op (mutant_payload[5:0]), .fetch_conn (mutant_payload[12:6]), .fetch_path (mutant_payload[15:13]),
    .fetch_group (mutant_payload[24:16]), .fetch_slot (mutant_payload[32:25]), .fetch_units (mutant_payload[45:33]),
    .fetch_rtt (mutant_payload[53:46]), .fetch_lag (mutant_payload[69:54]), .fetch_state (mutant_payload[636:70]),
    .fetch_weights (mutant_payload[684:637]), .fetch_path_word (mutant_payload[742:685]),
    .fetch_active (mutant_payload[743]), .fetch_other_active (mutant_payload[744]),
    .fetch_removed_count (mutant_payload[747:745]), .fetch_rejoin_reached (mutant_payload[748]),
    .fetch_decrease_sum (mutant_payload[783:749]), .fetch_decrease_carry (mutant_payload[818:784]),
    .fetch_ecn_diff (mutant_payload[827:819]), .fetch_rtt_diff (mutant_payload[836:828]),
    .fetch_rtt_below (mutant_payload[837]), .fetch_rtt_bound (mutant_payload[846:838])
  );

  always @(*) begin
    assert (design_control == mutant_control);
    assert (design_second == mutant_second);
    if (design_control[1] || IDLE_COMPARE)
      assert (design_payload == mutant_payload);
  end

  share_check u_share_first_from_update ();

endmodule
