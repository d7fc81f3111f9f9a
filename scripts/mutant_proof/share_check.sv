// A signal that the mutant takes from the design, with its own value compared in every step.
module share_check #(
  parameter WIDTH = 1
) (
  input wire [WIDTH-1:0] design,
  input wire [WIDTH-1:0] mutant
);

  always @(*) begin
    assert (design == mutant);
  end

endmodule

// The same, for a signal that the mutant uses only in the cycles that enable marks.
module share_check_when #(
  parameter WIDTH = 1
) (
  input wire             enable,
  input wire [WIDTH-1:0] design,
  input wire [WIDTH-1:0] mutant
);

  always @(*) begin
    if (enable)
      assert (design == mutant);
  end

endmodule
