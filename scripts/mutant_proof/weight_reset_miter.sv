// Miter for survivor 29 of the top's mutant run: the in-flight window with entry 6's weights and reciprocal no
// longer loaded in reset, against the design. Each copy of the window sits in its own copy of the slice's fetch
// and state-update stages, wired as kcc_slice wires them, behind one terms stage and in front of one re-weight
// stage that the design's copy drives. The mutant's entry keeps stale values until its first weight write, and a
// fetch forward may select the entry before that write, so the weights are compared where the re-weight stage
// takes them, in the cycles that update_valid marks. The lagged reciprocal is compared where the fetch stage takes
// it (terms_valid and lag_from_window out of reset), the leaving weights and reciprocal while leave_valid marks a
// write-back.
//
// The register files, the inputs of the terms stage and the configuration are free. invalidate comes only with
// the pipeline empty, as the sweep starts it, and scan_en is low. The smoothed weights and reciprocal are cut to
// free values shared by both copies, because every load of them that a stage takes is marked by smooth_valid and
// comes from a re-weight stage that took the compared weights. The re-weight stage takes the other outputs of the
// state update from the design's copy, which carry no weights.
module weight_reset_miter #(
  parameter WINDOW_COMPARE = 0
) (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire [15:0]  ai_gain,
  input wire         in_valid,
  input wire [5:0]   in_op,
  input wire [6:0]   in_conn,
  input wire [2:0]   in_path,
  input wire [8:0]   in_group,
  input wire [19:0]  in_bytes,
  input wire [19:0]  in_marked,
  input wire [7:0]   in_rtt,
  input wire [19:0]  min_window,
  input wire [19:0]  init_window,
  input wire [1:0]   strike_limit,
  input wire [7:0]   delay_limit,
  input wire [7:0]   rejoin_events,
  input wire [2:0]   ecn_shift,
  input wire [2:0]   rtt_shift,
  input wire [2:0]   weight_shift,
  input wire [639:0] read_words,
  input wire         sweep_start,
  input wire         sweep_active
);

  // EVENT TERMS
  wire        read_valid;
  wire [6:0]  read_conn;
  wire        terms_valid;
  wire [5:0]  terms_op;
  wire [6:0]  terms_conn;
  wire [2:0]  terms_path;
  wire [8:0]  terms_group;
  wire [19:0] terms_bytes;
  wire [12:0] terms_units;
  wire [7:0]  terms_rtt;
  wire [23:0] terms_increase_base;
  wire [25:0] terms_increase_x3;
  wire [22:0] terms_bytes_x3;
  wire [22:0] terms_bytes_x5;
  wire [22:0] terms_bytes_x7;
  wire [7:0]  terms_fraction;
  wire        terms_busy;

  kcc_slice_terms u_terms (
    .clk (clk), .rst_n (rst_n), .ai_gain (ai_gain), .in_valid (in_valid), .in_op (in_op), .in_conn (in_conn),
    .in_path (in_path), .in_group (in_group), .in_bytes (in_bytes), .in_marked (in_marked), .in_rtt (in_rtt),
    .read_valid (read_valid), .read_conn (read_conn), .terms_valid (terms_valid), .terms_op (terms_op),
    .terms_conn (terms_conn), .terms_path (terms_path), .terms_group (terms_group), .terms_bytes (terms_bytes),
    .terms_units (terms_units), .terms_rtt (terms_rtt), .terms_increase_base (terms_increase_base),
    .terms_increase_x3 (terms_increase_x3), .terms_bytes_x3 (terms_bytes_x3), .terms_bytes_x5 (terms_bytes_x5),
    .terms_bytes_x7 (terms_bytes_x7), .terms_fraction (terms_fraction), .busy (terms_busy)
  );

  // RE-WEIGHT, DRIVEN BY THE DESIGN
  wire         update_valid;
  wire [5:0]   update_op;
  wire [6:0]   update_conn;
  wire [2:0]   update_path;
  wire [8:0]   update_group;
  wire [7:0]   update_slot;
  wire [566:0] update_state;
  wire [47:0]  design_update_weights;
  wire [15:0]  update_lag;
  wire         update_lag_small;
  wire         update_removed;
  wire         update_mask_changed;
  wire         smooth_valid;
  wire [6:0]   smooth_conn;
  wire [7:0]   smooth_slot;
  wire [47:0]  smooth_weights;
  wire [23:0]  smooth_reciprocal;
  wire         reweight_busy;

  kcc_slice_reweight #(.FWD_DEPTH(8)) u_reweight (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .weight_shift (weight_shift), .sweep_active (sweep_active),
    .init_window (init_window), .update_valid (update_valid), .update_op (update_op), .update_conn (update_conn),
    .update_path (update_path), .update_group (update_group), .update_slot (update_slot),
    .update_state (update_state), .update_weights (design_update_weights), .update_lag (update_lag),
    .update_lag_small (update_lag_small), .update_removed (update_removed),
    .update_mask_changed (update_mask_changed), .smooth_valid (smooth_valid), .smooth_op (), .smooth_conn (smooth_conn),
    .smooth_slot (smooth_slot), .smooth_path (), .smooth_group (), .smooth_sequence (), .smooth_removed (),
    .smooth_mask_changed (), .smooth_weights (smooth_weights), .smooth_reciprocal (smooth_reciprocal),
    .smooth_response (), .busy (reweight_busy)
  );

  // SWEEP START
  wire design_fetch_busy;
  wire pipeline_empty = ~in_valid & ~terms_busy & ~design_fetch_busy & ~update_valid & ~reweight_busy;
  wire invalidate     = sweep_start & pipeline_empty;

  // CHAINS
  wire        design_leave_valid, mutant_leave_valid;
  wire [71:0] design_leave, mutant_leave;
  wire        design_lag_from_window, mutant_lag_from_window;
  wire [23:0] design_lag, mutant_lag;
  wire [1:0]  design_from, mutant_from;
  wire [47:0] design_window_weights, mutant_window_weights;
  wire        mutant_update_valid;
  wire [47:0] mutant_update_weights;

  weight_chain #(.MUTANT(0)) u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .invalidate (invalidate), .min_window (min_window),
    .init_window (init_window), .strike_limit (strike_limit), .delay_limit (delay_limit),
    .rejoin_events (rejoin_events), .ecn_shift (ecn_shift), .rtt_shift (rtt_shift), .read_valid (read_valid),
    .read_conn (read_conn), .terms_valid (terms_valid), .terms_op (terms_op), .terms_conn (terms_conn),
    .terms_path (terms_path), .terms_group (terms_group), .terms_bytes (terms_bytes), .terms_units (terms_units),
    .terms_rtt (terms_rtt), .terms_increase_base (terms_increase_base), .terms_increase_x3 (terms_increase_x3),
    .terms_bytes_x3 (terms_bytes_x3), .terms_bytes_x5 (terms_bytes_x5), .terms_bytes_x7 (terms_bytes_x7),
    .terms_fraction (terms_fraction), .read_words (read_words), .smooth_valid (smooth_valid),
    .smooth_conn (smooth_conn), .smooth_slot (smooth_slot), .smooth_weights (smooth_weights),
    .smooth_reciprocal (smooth_reciprocal), .fetch_busy (design_fetch_busy), .update_valid (update_valid),
    .update_op (update_op), .update_conn (update_conn), .update_path (update_path), .update_group (update_group),
    .update_slot (update_slot), .update_state (update_state), .update_weights (design_update_weights),
    .update_lag (update_lag), .update_lag_small (update_lag_small), .update_removed (update_removed),
    .update_mask_changed (update_mask_changed), .leave_valid (design_leave_valid), .leave (design_leave),
    .lag_from_window (design_lag_from_window), .lag_reciprocal (design_lag), .from (design_from),
    .window_weights (design_window_weights)
  );

  weight_chain #(.MUTANT(1)) u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .invalidate (invalidate), .min_window (min_window),
    .init_window (init_window), .strike_limit (strike_limit), .delay_limit (delay_limit),
    .rejoin_events (rejoin_events), .ecn_shift (ecn_shift), .rtt_shift (rtt_shift), .read_valid (read_valid),
    .read_conn (read_conn), .terms_valid (terms_valid), .terms_op (terms_op), .terms_conn (terms_conn),
    .terms_path (terms_path), .terms_group (terms_group), .terms_bytes (terms_bytes), .terms_units (terms_units),
    .terms_rtt (terms_rtt), .terms_increase_base (terms_increase_base), .terms_increase_x3 (terms_increase_x3),
    .terms_bytes_x3 (terms_bytes_x3), .terms_bytes_x5 (terms_bytes_x5), .terms_bytes_x7 (terms_bytes_x7),
    .terms_fraction (terms_fraction), .read_words (read_words), .smooth_valid (smooth_valid),
    .smooth_conn (smooth_conn), .smooth_slot (smooth_slot), .smooth_weights (smooth_weights),
    .smooth_reciprocal (smooth_reciprocal), .fetch_busy (), .update_valid (mutant_update_valid),
    .update_op (), .update_conn (), .update_path (), .update_group (), .update_slot (), .update_state (),
    .update_weights (mutant_update_weights), .update_lag (), .update_lag_small (), .update_removed (),
    .update_mask_changed (), .leave_valid (mutant_leave_valid), .leave (mutant_leave),
    .lag_from_window (mutant_lag_from_window), .lag_reciprocal (mutant_lag), .from (mutant_from),
    .window_weights (mutant_window_weights)
  );

  // STALE ENTRY
  // Entry 6 of the mutant keeps its old values through a reset until the first weight write to its slot. The
  // probes read the entries and the stages that a stale read passes, and the assertions below follow such a read
  // until a smoothing forward replaces it. They are proved along with the checks.
  wire [47:0] design_entry_weights, mutant_entry_weights;
  wire [23:0] design_entry_reciprocal, mutant_entry_reciprocal;
  wire [47:0] design_first_weights, mutant_first_weights;
  wire [47:0] design_fetch_weights, mutant_fetch_weights;
  wire [7:0]  entry_valid;
  wire [6:0]  entry_conn;
  wire [7:0]  fetch_select;
  wire        first_valid;
  wire [6:0]  first_conn;
  wire        fetch_valid;
  wire [6:0]  fetch_conn;
  wire        valid_1;
  wire [7:0]  slot_1;
  wire [6:0]  conn_1;
  wire        valid_2;
  wire [7:0]  slot_2;
  wire [6:0]  conn_2;
  wire [7:0]  next_slot;
  wire [7:0]  window_slot;
  wire [7:0]  first_slot;
  wire [7:0]  fetch_slot;
  reg         stale = 1'b0;

  always @(posedge clk) begin
    stale <= (stale | ~rst_n) & ~(smooth_valid & smooth_slot[6]);
  end

  function in_stage;
    input       valid;
    input [7:0] slot;
    input [6:0] conn;
    input [6:0] expected;
    in_stage = valid & slot[6] & (conn == expected);
  endfunction

  function single;
    input [7:0] slot;
    single = (slot & (slot - 8'd1)) == 8'd0;
  endfunction

  // CHECKS
  // The checks are one assertion, so that each serves as a hypothesis for the others.
  wire entry_held    = stale || {design_entry_weights, design_entry_reciprocal}
                                == {mutant_entry_weights, mutant_entry_reciprocal};
  wire entry_flight  = !(stale && entry_valid[6])
                       || in_stage(update_valid, update_slot, update_conn, entry_conn)
                       || in_stage(valid_1, slot_1, conn_1, entry_conn) || in_stage(valid_2, slot_2, conn_2, entry_conn)
                       || in_stage(smooth_valid, smooth_slot, smooth_conn, entry_conn);
  wire stale_read    = !(terms_valid && rst_n && design_from == 2'b10 && fetch_select[6] && stale)
                       || in_stage(valid_1, slot_1, conn_1, terms_conn) || in_stage(valid_2, slot_2, conn_2, terms_conn)
                       || in_stage(smooth_valid, smooth_slot, smooth_conn, terms_conn);
  wire update_read   = !(terms_valid && rst_n && design_from[0]) || update_valid;
  wire first_stale   = !first_valid || design_first_weights == mutant_first_weights
                       || (stale && (in_stage(valid_2, slot_2, conn_2, first_conn)
                                     || in_stage(smooth_valid, smooth_slot, smooth_conn, first_conn)));
  wire second_stale  = !fetch_valid || design_fetch_weights == mutant_fetch_weights
                       || (stale && in_stage(smooth_valid, smooth_slot, smooth_conn, fetch_conn));
  wire slots_single  = single(next_slot) && single(window_slot) && single(first_slot) && single(fetch_slot)
                       && single(update_slot) && single(slot_1) && single(slot_2) && single(smooth_slot);
  wire helpers       = slots_single && entry_held && entry_flight && stale_read && update_read && first_stale && second_stale;

  wire weights_taken = update_valid == mutant_update_valid
                       && (!update_valid || design_update_weights == mutant_update_weights);
  wire leave_taken   = design_leave_valid == mutant_leave_valid && (!design_leave_valid || design_leave == mutant_leave);
  wire lag_taken     = !(terms_valid && rst_n)
                       || (design_lag_from_window == mutant_lag_from_window
                           && (!design_lag_from_window || design_lag == mutant_lag)
                           && (!WINDOW_COMPARE || design_from != 2'b10 || design_window_weights == mutant_window_weights));

  always @(*) begin
    assume (!scan_en);
    assert (helpers && weights_taken && leave_taken && lag_taken && design_from == mutant_from);
  end

  share_check #(.WIDTH(8)) u_share_window_u_window_next_slot ();
  share_check #(.WIDTH(8)) u_share_window_u_window_fetch_slot ();
  share_check #(.WIDTH(8)) u_share_window_u_window_entry_valid ();
  share_check #(.WIDTH(8)) u_share_window_u_window_entry_pending ();
  share_check #(.WIDTH(8)) u_share_window_u_window_fetch_select ();
  share_check              u_share_window_u_window_own_match ();
  share_check              u_share_window_u_window_previous_match ();
  share_check              u_share_window_u_window_fetch_from_update ();
  share_check              u_share_window_u_window_fetch_from_window ();

endmodule

// One copy of the window with the fetch and state-update stages around it.
module weight_chain #(
  parameter MUTANT = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         invalidate,
  input  wire [19:0]  min_window,
  input  wire [19:0]  init_window,
  input  wire [1:0]   strike_limit,
  input  wire [7:0]   delay_limit,
  input  wire [7:0]   rejoin_events,
  input  wire [2:0]   ecn_shift,
  input  wire [2:0]   rtt_shift,
  input  wire         read_valid,
  input  wire [6:0]   read_conn,
  input  wire         terms_valid,
  input  wire [5:0]   terms_op,
  input  wire [6:0]   terms_conn,
  input  wire [2:0]   terms_path,
  input  wire [8:0]   terms_group,
  input  wire [19:0]  terms_bytes,
  input  wire [12:0]  terms_units,
  input  wire [7:0]   terms_rtt,
  input  wire [23:0]  terms_increase_base,
  input  wire [25:0]  terms_increase_x3,
  input  wire [22:0]  terms_bytes_x3,
  input  wire [22:0]  terms_bytes_x5,
  input  wire [22:0]  terms_bytes_x7,
  input  wire [7:0]   terms_fraction,
  input  wire [639:0] read_words,
  input  wire         smooth_valid,
  input  wire [6:0]   smooth_conn,
  input  wire [7:0]   smooth_slot,
  input  wire [47:0]  smooth_weights,
  input  wire [23:0]  smooth_reciprocal,
  output wire         fetch_busy,
  output wire         update_valid,
  output wire [5:0]   update_op,
  output wire [6:0]   update_conn,
  output wire [2:0]   update_path,
  output wire [8:0]   update_group,
  output wire [7:0]   update_slot,
  output wire [566:0] update_state,
  output wire [47:0]  update_weights,
  output wire [15:0]  update_lag,
  output wire         update_lag_small,
  output wire         update_removed,
  output wire         update_mask_changed,
  output wire         leave_valid,
  output wire [71:0]  leave,
  output wire         lag_from_window,
  output wire [23:0]  lag_reciprocal,
  output wire [1:0]   from,
  output wire [47:0]  window_weights
);

  // WINDOW
  wire [7:0]   fetch_slot_first;
  wire         window_from_update;
  wire         window_from_window;
  wire [566:0] window_state;
  wire         first_valid;
  wire         fetch_valid;
  wire [6:0]   fetch_conn;
  wire [7:0]   fetch_slot;

  generate
    if (MUTANT) begin : window
      kcc_slice_window_mutant #(.FWD_DEPTH(8)) u_window (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .invalidate (invalidate), .enter_fetch (read_valid),
        .enter_conn (read_conn), .fetch_slot (fetch_slot_first), .fetch_valid (terms_valid),
        .fetch_from_update (window_from_update), .fetch_from_window (window_from_window),
        .fetch_state (window_state), .fetch_weights (window_weights), .lag_from_window (lag_from_window),
        .lag_reciprocal (lag_reciprocal), .leave_valid (leave_valid), .leave_conn (), .leave_state (),
        .leave_weights (leave[47:0]), .leave_reciprocal (leave[71:48]), .update_write (fetch_valid),
        .update_slot (fetch_slot), .update_conn (fetch_conn), .state_write (update_valid),
        .state_slot (update_slot), .state_value (update_state), .weight_write (smooth_valid),
        .weight_slot (smooth_slot), .weight_values (smooth_weights), .weight_reciprocal (smooth_reciprocal)
      );
    end else begin : window
      kcc_slice_window #(.FWD_DEPTH(8)) u_window (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .invalidate (invalidate), .enter_fetch (read_valid),
        .enter_conn (read_conn), .fetch_slot (fetch_slot_first), .fetch_valid (terms_valid),
        .fetch_from_update (window_from_update), .fetch_from_window (window_from_window),
        .fetch_state (window_state), .fetch_weights (window_weights), .lag_from_window (lag_from_window),
        .lag_reciprocal (lag_reciprocal), .leave_valid (leave_valid), .leave_conn (), .leave_state (),
        .leave_weights (leave[47:0]), .leave_reciprocal (leave[71:48]), .update_write (fetch_valid),
        .update_slot (fetch_slot), .update_conn (fetch_conn), .state_write (update_valid),
        .state_slot (update_slot), .state_value (update_state), .weight_write (smooth_valid),
        .weight_slot (smooth_slot), .weight_values (smooth_weights), .weight_reciprocal (smooth_reciprocal)
      );
    end
  endgenerate

  assign from = {window_from_window, window_from_update};

  // FETCH
  wire [5:0]   fetch_op;
  wire [2:0]   fetch_path;
  wire [8:0]   fetch_group;
  wire [12:0]  fetch_units;
  wire [7:0]   fetch_rtt;
  wire [15:0]  fetch_lag;
  wire [566:0] fetch_state;
  wire [47:0]  fetch_weights;
  wire [57:0]  fetch_path_word;
  wire         fetch_active;
  wire         fetch_other_active;
  wire [2:0]   fetch_removed_count;
  wire         fetch_rejoin_reached;
  wire [34:0]  fetch_decrease_sum;
  wire [34:0]  fetch_decrease_carry;
  wire [8:0]   fetch_ecn_diff;
  wire [8:0]   fetch_rtt_diff;
  wire         fetch_rtt_below;
  wire [8:0]   fetch_rtt_bound;
  wire         fetch_follows;
  wire         fetch_follows_bulk;
  wire [2:0]   second_path;
  wire [19:0]  second_bytes;
  wire [22:0]  second_bytes_x3;
  wire [22:0]  second_bytes_x5;
  wire [22:0]  second_bytes_x7;
  wire [7:0]   second_rtt;
  wire [7:0]   second_fraction;
  wire [19:0]  second_increase;

  kcc_slice_fetch #(.FWD_DEPTH(8)) u_fetch (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .rejoin_events (rejoin_events), .delay_limit (delay_limit),
    .terms_valid (terms_valid), .terms_op (terms_op), .terms_conn (terms_conn), .terms_path (terms_path),
    .terms_group (terms_group), .terms_bytes (terms_bytes), .terms_units (terms_units), .terms_rtt (terms_rtt),
    .terms_increase_base (terms_increase_base), .terms_increase_x3 (terms_increase_x3),
    .terms_bytes_x3 (terms_bytes_x3), .terms_bytes_x5 (terms_bytes_x5), .terms_bytes_x7 (terms_bytes_x7),
    .terms_fraction (terms_fraction), .terms_slot (fetch_slot_first), .conn_word_a (read_words[575:512]),
    .path_words (read_words[511:0]), .conn_word_b (read_words[639:576]), .from_update (window_from_update),
    .from_window (window_from_window), .window_state (window_state), .window_weights (window_weights),
    .lag_from_window (lag_from_window), .lag_window (lag_reciprocal), .update_state (update_state),
    .update_weights (update_weights), .smooth_valid (smooth_valid), .smooth_conn (smooth_conn),
    .smooth_weights (smooth_weights), .first_valid (first_valid), .fetch_valid (fetch_valid), .fetch_op (fetch_op),
    .fetch_conn (fetch_conn), .fetch_path (fetch_path), .fetch_group (fetch_group), .fetch_slot (fetch_slot),
    .fetch_units (fetch_units), .fetch_rtt (fetch_rtt), .fetch_lag (fetch_lag), .fetch_state (fetch_state),
    .fetch_weights (fetch_weights), .fetch_path_word (fetch_path_word), .fetch_active (fetch_active),
    .fetch_other_active (fetch_other_active), .fetch_removed_count (fetch_removed_count),
    .fetch_rejoin_reached (fetch_rejoin_reached), .fetch_decrease_sum (fetch_decrease_sum),
    .fetch_decrease_carry (fetch_decrease_carry), .fetch_ecn_diff (fetch_ecn_diff),
    .fetch_rtt_diff (fetch_rtt_diff), .fetch_rtt_below (fetch_rtt_below), .fetch_rtt_bound (fetch_rtt_bound),
    .fetch_follows (fetch_follows), .fetch_follows_bulk (fetch_follows_bulk), .second_path (second_path),
    .second_bytes (second_bytes), .second_bytes_x3 (second_bytes_x3), .second_bytes_x5 (second_bytes_x5),
    .second_bytes_x7 (second_bytes_x7), .second_rtt (second_rtt), .second_fraction (second_fraction),
    .second_increase (second_increase)
  );

  assign fetch_busy = first_valid | fetch_valid;

  // STATE UPDATE
  kcc_slice_update #(.FWD_DEPTH(8)) u_update (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .min_window (min_window), .init_window (init_window),
    .strike_limit (strike_limit), .delay_limit (delay_limit), .rejoin_events (rejoin_events),
    .ecn_shift (ecn_shift), .rtt_shift (rtt_shift), .fetch_valid (fetch_valid), .fetch_op (fetch_op),
    .fetch_conn (fetch_conn), .fetch_path (fetch_path), .fetch_group (fetch_group), .fetch_slot (fetch_slot),
    .fetch_units (fetch_units), .fetch_rtt (fetch_rtt), .fetch_lag (fetch_lag), .fetch_state (fetch_state),
    .fetch_weights (fetch_weights), .fetch_path_word (fetch_path_word), .fetch_active (fetch_active),
    .fetch_other_active (fetch_other_active), .fetch_removed_count (fetch_removed_count),
    .fetch_rejoin_reached (fetch_rejoin_reached), .fetch_decrease_sum (fetch_decrease_sum),
    .fetch_decrease_carry (fetch_decrease_carry), .fetch_ecn_diff (fetch_ecn_diff),
    .fetch_rtt_diff (fetch_rtt_diff), .fetch_rtt_below (fetch_rtt_below), .fetch_rtt_bound (fetch_rtt_bound),
    .fetch_follows (fetch_follows), .fetch_follows_bulk (fetch_follows_bulk), .second_path (second_path),
    .second_bytes (second_bytes), .second_bytes_x3 (second_bytes_x3), .second_bytes_x5 (second_bytes_x5),
    .second_bytes_x7 (second_bytes_x7), .second_rtt (second_rtt), .second_fraction (second_fraction),
    .second_increase (second_increase), .smooth_valid (smooth_valid), .smooth_conn (smooth_conn),
    .smooth_weights (smooth_weights), .update_valid (update_valid), .update_op (update_op),
    .update_conn (update_conn), .update_path (update_path), .update_group (update_group),
    .update_slot (update_slot), .update_state (update_state), .update_weights (update_weights),
    .update_lag (update_lag), .update_lag_small (update_lag_small), .update_removed (update_removed),
    .update_mask_changed (update_mask_changed)
  );

endmodule
