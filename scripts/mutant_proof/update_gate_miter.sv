// Miter for survivor 28 of the slice's mutant run: the state update with its register group clocked in every
// cycle, against the design. update_valid is compared in every cycle and the register group in the cycles that it
// marks, which are the only cycles in which the window, the fetch forward and the re-weight stage take it outside
// reset. The environment is the fetch stage: an event follows the one ahead of it (fetch_follows or
// fetch_follows_bulk) only if that one was in fetch_valid, out of reset, one edge earlier.
//
// The mutant is abstracted so that the model stays small. At every edge that is not an event's edge (fetch_valid
// and rst_n) its register group loads a free value, which covers what it loads there. At an event's edge it
// loads from the design's loop select (the signals between its registers and the rest of the update), and the
// share checks hold the mutant's own loop select to the design's at those edges. The loop select reaches nothing
// but the register group, so the mutant's loads are covered at every edge.
module update_gate_miter #(
  parameter IDLE_COMPARE = 0,
  parameter FOLLOWS_AFTER_EVENT = 1
) (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire [19:0]  min_window,
  input wire [19:0]  init_window,
  input wire [1:0]   strike_limit,
  input wire [7:0]   delay_limit,
  input wire [7:0]   rejoin_events,
  input wire [2:0]   ecn_shift,
  input wire [2:0]   rtt_shift,
  input wire         fetch_valid,
  input wire [5:0]   fetch_op,
  input wire [6:0]   fetch_conn,
  input wire [2:0]   fetch_path,
  input wire [8:0]   fetch_group,
  input wire [7:0]   fetch_slot,
  input wire [12:0]  fetch_units,
  input wire [7:0]   fetch_rtt,
  input wire [15:0]  fetch_lag,
  input wire [566:0] fetch_state,
  input wire [47:0]  fetch_weights,
  input wire [57:0]  fetch_path_word,
  input wire         fetch_active,
  input wire         fetch_other_active,
  input wire [2:0]   fetch_removed_count,
  input wire         fetch_rejoin_reached,
  input wire [34:0]  fetch_decrease_sum,
  input wire [34:0]  fetch_decrease_carry,
  input wire [8:0]   fetch_ecn_diff,
  input wire [8:0]   fetch_rtt_diff,
  input wire         fetch_rtt_below,
  input wire [8:0]   fetch_rtt_bound,
  input wire         fetch_follows,
  input wire         fetch_follows_bulk,
  input wire [2:0]   second_path,
  input wire [19:0]  second_bytes,
  input wire [22:0]  second_bytes_x3,
  input wire [22:0]  second_bytes_x5,
  input wire [22:0]  second_bytes_x7,
  input wire [7:0]   second_rtt,
  input wire [7:0]   second_fraction,
  input wire [19:0]  second_increase,
  input wire         smooth_valid,
  input wire [6:0]   smooth_conn,
  input wire [47:0]  smooth_weights
);

  localparam PAYLOAD = 6 + 7 + 3 + 9 + 8 + 567 + 48 + 16 + 3;

  wire              design_valid, mutant_valid;
  wire [PAYLOAD-1:0] design_payload, mutant_payload;

  kcc_slice_update #(.FWD_DEPTH(8)) u_design (
    .*,
    .update_valid (design_valid), .update_op (design_payload[5:0]), .update_conn (design_payload[12:6]),
    .update_path (design_payload[15:13]), .update_group (design_payload[24:16]), .update_slot (design_payload[32:25]),
    .update_state (design_payload[599:33]), .update_weights (design_payload[647:600]), .update_lag (design_payload[663:648]),
    .update_lag_small (design_payload[664]), .update_removed (design_payload[665]), .update_mask_changed (design_payload[666])
  );

  kcc_slice_update_mutant #(.FWD_DEPTH(8)) u_mutant (
    .*,
    .update_valid (mutant_valid), .update_op (mutant_payload[5:0]), .update_conn (mutant_payload[12:6]),
    .update_path (mutant_payload[15:13]), .update_group (mutant_payload[24:16]), .update_slot (mutant_payload[32:25]),
    .update_state (mutant_payload[599:33]), .update_weights (mutant_payload[647:600]), .update_lag (mutant_payload[663:648]),
    .update_lag_small (mutant_payload[664]), .update_removed (mutant_payload[665]), .update_mask_changed (mutant_payload[666])
  );

  reg started = 1'b0;
  reg previous_valid = 1'b0;
  reg previous_rst_n = 1'b0;

  always @(posedge clk) begin
    previous_valid <= fetch_valid;
    previous_rst_n <= rst_n;
  end

  wire event_edge = fetch_valid & rst_n;

  share_check_when #(.WIDTH(58))  u_share_word (.enable (event_edge));
  share_check_when #(.WIDTH(464)) u_share_words (.enable (event_edge));
  share_check_when #(.WIDTH(23))  u_share_total (.enable (event_edge));
  share_check_when #(.WIDTH(8))   u_share_mask (.enable (event_edge));
  share_check_when #(.WIDTH(8))   u_share_rejoin (.enable (event_edge));
  share_check_when #(.WIDTH(64))  u_share_counters (.enable (event_edge));
  share_check_when                u_share_active (.enable (event_edge));
  share_check_when                u_share_other_active (.enable (event_edge));
  share_check_when #(.WIDTH(3))   u_share_removed_count (.enable (event_edge));
  share_check_when                u_share_rejoin_reached (.enable (event_edge));
  share_check_when #(.WIDTH(35))  u_share_decrease_sum (.enable (event_edge));
  share_check_when #(.WIDTH(35))  u_share_decrease_carry (.enable (event_edge));
  share_check_when #(.WIDTH(9))   u_share_ecn_signed (.enable (event_edge));
  share_check_when #(.WIDTH(9))   u_share_rtt_signed (.enable (event_edge));
  share_check_when                u_share_rtt_below (.enable (event_edge));
  share_check_when #(.WIDTH(9))   u_share_rtt_bound (.enable (event_edge));

  always @(*) begin
    if (FOLLOWS_AFTER_EVENT && fetch_valid && (fetch_follows || fetch_follows_bulk))
      assume (previous_valid && previous_rst_n);
    assert (design_valid == mutant_valid);
    if (design_valid || IDLE_COMPARE)
      assert (design_payload == mutant_payload);
  end

endmodule
