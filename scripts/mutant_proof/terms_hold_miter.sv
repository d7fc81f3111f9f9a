// Miter for survivor 9 of the slice's mutant run: the event terms with bit 0 of terms_bytes_x3 inverted on its
// hold path, against the design. The valid chain and the macro read are compared in every cycle, the event terms
// in the cycles that terms_valid marks, which are the only cycles in which the fetch stage takes them outside reset.
module terms_hold_miter #(
  parameter IDLE_COMPARE = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire [15:0] ai_gain,
  input wire        in_valid,
  input wire [5:0]  in_op,
  input wire [6:0]  in_conn,
  input wire [2:0]  in_path,
  input wire [8:0]  in_group,
  input wire [19:0] in_bytes,
  input wire [19:0] in_marked,
  input wire [7:0]  in_rtt
);

  localparam TERMS = 6 + 7 + 3 + 9 + 20 + 13 + 8 + 24 + 26 + 23 + 23 + 23 + 8;

  wire [9:0]       design_control, mutant_control;
  wire [TERMS-1:0] design_terms, mutant_terms;

  kcc_slice_terms u_design (
    .*,
    .read_valid (design_control[0]), .read_conn (design_control[7:1]), .terms_valid (design_control[8]),
    .busy (design_control[9]),
    .terms_op (design_terms[5:0]), .terms_conn (design_terms[12:6]), .terms_path (design_terms[15:13]),
    .terms_group (design_terms[24:16]), .terms_bytes (design_terms[44:25]), .terms_units (design_terms[57:45]),
    .terms_rtt (design_terms[65:58]), .terms_increase_base (design_terms[89:66]),
    .terms_increase_x3 (design_terms[115:90]), .terms_bytes_x3 (design_terms[138:116]),
    .terms_bytes_x5 (design_terms[161:139]), .terms_bytes_x7 (design_terms[184:162]),
    .terms_fraction (design_terms[192:185])
  );

  kcc_slice_terms_mutant u_mutant (
    .*,
    .read_valid (mutant_control[0]), .read_conn (mutant_control[7:1]), .terms_valid (mutant_control[8]),
    .busy (mutant_control[9]),
    .terms_op (mutant_terms[5:0]), .terms_conn (mutant_terms[12:6]), .terms_path (mutant_terms[15:13]),
    .terms_group (mutant_terms[24:16]), .terms_bytes (mutant_terms[44:25]), .terms_units (mutant_terms[57:45]),
    .terms_rtt (mutant_terms[65:58]), .terms_increase_base (mutant_terms[89:66]),
    .terms_increase_x3 (mutant_terms[115:90]), .terms_bytes_x3 (mutant_terms[138:116]),
    .terms_bytes_x5 (mutant_terms[161:139]), .terms_bytes_x7 (mutant_terms[184:162]),
    .terms_fraction (mutant_terms[192:185])
  );

  always @(*) begin
    assert (design_control == mutant_control);
    if (design_control[8] || IDLE_COMPARE)
      assert (design_terms == mutant_terms);
  end

endmodule
