// Miter for survivor 11 of the slice's mutant run: the state update with the RTT bound of the re-admitted word's
// terms taken from its minimum RTT alone, against the design. Every output is compared in every cycle. The
// mutant takes delay_hit and every register that feeds back into its own update from the design, and the share
// checks hold each to the mutant's own value in every cycle, so the proof rests on the two drop checks agreeing
// in every cycle whatever the inputs. The probes read the registered
// terms for a following event, and the invariant below is what makes the two drop checks agree: where the two
// bounds differ, the word left for the following event is a re-admitted one, with s = 0 and the RTT difference
// r - s equal to the sample r, which neither bound lies below.
module back_terms_miter #(
  parameter BOUND_INVARIANT = 1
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

  // PROBES
  wire [8:0]  design_bound;
  wire [8:0]  mutant_bound;
  wire [57:0] next_word;
  wire [8:0]  next_rtt_diff;

  always @(*) begin
    if (BOUND_INVARIANT)
      assert (design_bound == mutant_bound
              || (next_word[47:40] == 8'd0 && !next_rtt_diff[8] && next_rtt_diff <= design_bound
                  && design_bound <= mutant_bound));
    assert (design_valid == mutant_valid);
    assert (design_payload == mutant_payload);
  end

  share_check                u_share_delay_hit ();
  share_check #(.WIDTH(567)) u_share_update_state ();
  share_check #(.WIDTH(58))  u_share_next_word ();
  share_check                u_share_next_active ();
  share_check                u_share_next_other_active ();
  share_check #(.WIDTH(3))   u_share_next_removed_count ();
  share_check                u_share_next_rejoin_reached ();
  share_check #(.WIDTH(35))  u_share_next_decrease_sum ();
  share_check #(.WIDTH(35))  u_share_next_decrease_carry ();
  share_check #(.WIDTH(9))   u_share_next_ecn_diff ();
  share_check #(.WIDTH(9))   u_share_next_rtt_diff ();
  share_check                u_share_next_rtt_below ();

endmodule
