// Lemma for the proofs that read clock gates as enables: a register behind kcc_clock_gate, with the cell model,
// holds in every step what a register on the free-running clock holds that loads on enable or test enable.
module clock_gate_miter #(
  parameter TEST_ENABLE_USED = 1
) (
  input wire       clk,
  input wire       enable,
  input wire       test_enable,
  input wire [1:0] data
);

  wire gated_clk;

  kcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  reg [1:0] behind_gate = 2'd0;
  reg [1:0] with_enable = 2'd0;

  always @(posedge gated_clk) begin
    behind_gate <= data;
  end

  always @(posedge clk) begin
    if (enable || (TEST_ENABLE_USED && test_enable))
      with_enable <= data;
  end

  always @(*) begin
    assert (behind_gate == with_enable);
  end

endmodule
