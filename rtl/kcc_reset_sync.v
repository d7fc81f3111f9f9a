// Reset synchronizer followed by two plain flops, so both edges of the reset follow the clock.
module kcc_reset_sync (
  input  wire clk,
  input  wire rst_in_n,     // asynchronous, active low
  input  wire test_mode,
  output wire rst_out_n,    // synchronous, active low
  output wire early_n       // low from the fall of rst_in_n, released two edges before rst_out_n
);

  // ASYNCHRONOUS STAGE
  // These two flops have an asynchronous clear and stay off the scan chains.
  reg meta;
  reg released;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  wire released_or_bypass = test_mode ? rst_in_n : released;

  assign early_n = released_or_bypass;

  // SYNCHRONOUS STAGE
  // Two ordinary flops make the assertion synchronous as well as the release.
  reg hold1;
  reg hold2;

  always @(posedge clk) begin
    hold1 <= released_or_bypass;
    hold2 <= hold1;
  end

  assign rst_out_n = test_mode ? rst_in_n : hold2;

endmodule
