// Lemma for survivor 16: a register behind kcc_clock_gate whose clock pin is inverted loads at the falling edge.
// Where a rising edge samples it (every low clock step), it holds what an enabled register on the rising edge
// holds after that edge, that is the data while the gate is enabled and the register otherwise, and at every high
// step it holds what the enabled register holds. Enable, test enable and data change only on rising edges, as
// the outputs of rising-edge registers do.
module inverted_gate_miter #(
  parameter BYPASS = 1
) (
  input wire       clk,
  input wire       enable,
  input wire       test_enable,
  input wire [1:0] data
);

  wire gated_clk;

  kcc_clock_gate u_gate (
    .clk         (~clk),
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
    if (enable || test_enable)
      with_enable <= data;
  end

  wire [1:0] sampled = (BYPASS && (enable || test_enable)) ? data : with_enable;

  // The clock starts high, so the latch of the cell model is open in the first step and the gated register sees the
  // same first enable as the rising-edge one. The first three steps are left out of the checks.
  reg [1:0] steps = 2'd0;
  reg       previous_clk = 1'b0;
  reg [3:0] previous_inputs = 4'd0;

  always @($global_clock) begin
    steps           <= (steps == 2'd3) ? steps : steps + 2'd1;
    previous_clk    <= clk;
    previous_inputs <= {enable, test_enable, data};
  end

  always @(*) begin
    if (steps == 2'd0)
      assume (clk);
    if (steps != 2'd0) begin
      assume (clk != previous_clk);
      if (!clk)
        assume ({enable, test_enable, data} == previous_inputs);
    end
    if (steps == 2'd3) begin
      if (!clk)
        assert (behind_gate == sampled);
      else
        assert (behind_gate == with_enable);
    end
  end

endmodule
