// Port contract of the slice's drained flag, for survivor 106 of the slice's mutant run: while drained is high
// the slice offers no slot on either input (ev_ready and cmd_ready low), as the interface's port table states.
// kcc_slice wires the input stage's drained, ev_ready and cmd_ready straight to its ports. Every input of the
// stage is free, its reset among them.
module drained_closed_check (
  input wire        clk,
  input wire        rst_n,
  input wire        open,
  input wire        sweep_busy,
  input wire        ev_valid,
  input wire [76:0] ev_data,
  input wire        cmd_valid,
  input wire [1:0]  cmd_op,
  input wire [6:0]  cmd_conn,
  input wire        update_popped,
  input wire        drop_popped,
  input wire        leave_without_update,
  input wire        leave_without_drop
);

  wire        ev_ready, cmd_ready, drained, reserved_event, in_valid;
  wire [5:0]  in_op;
  wire [6:0]  in_conn;
  wire [2:0]  in_path;
  wire [8:0]  in_group;
  wire [19:0] in_bytes, in_marked;
  wire [7:0]  in_rtt;

  kcc_slice_input u_design (
    .clk (clk), .rst_n (rst_n), .open (open), .sweep_busy (sweep_busy),
    .ev_valid (ev_valid), .ev_data (ev_data), .ev_ready (ev_ready),
    .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_conn (cmd_conn), .cmd_ready (cmd_ready),
    .reserved_event (reserved_event), .drained (drained),
    .update_popped (update_popped), .drop_popped (drop_popped), .leave_without_update (leave_without_update),
    .leave_without_drop (leave_without_drop),
    .in_valid (in_valid), .in_op (in_op), .in_conn (in_conn), .in_path (in_path), .in_group (in_group),
    .in_bytes (in_bytes), .in_marked (in_marked), .in_rtt (in_rtt)
  );

  always @* begin
    assert (!drained || (!ev_ready && !cmd_ready));
  end

endmodule
