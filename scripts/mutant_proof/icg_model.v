// Behavioural model of the ASAP7 clock gate cell for the mutant proofs.
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enabled = 1'b0;

  always @(*) begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
