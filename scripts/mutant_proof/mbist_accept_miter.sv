// Miter for survivor 111 of the top's mutant run: the BIST controller with 'state == IDLE' stuck at 1
// in its accept term, against the design, with every output of kcc_mbist compared in every cycle.
// The environment: a request from the TAP stays low for at least MIN_LOW core_clk cycles before it
// rises again. The TAP's MBIST control register changes only on the tck edge that leaves Update-DR
// (4 tck edges apart at least) or falls with trst_n, after which an instruction and a data scan come
// before it can rise; 4 tck periods of 40 ns span 144 core_clk periods of 1.111 ns. The reset is free.
module mbist_accept_miter #(
  parameter MIN_LOW = 12
) (
  input wire clk,
  input wire rst_n,
  input wire request_tck,
  input wire quiet
);

  wire [18:0] design_out;
  wire [18:0] mutant_out;

  kcc_mbist u_design (
    .clk (clk), .rst_n (rst_n), .request_tck (request_tck), .quiet (quiet),
    .done (design_out[0]), .busy (design_out[1]), .hold (design_out[2]), .draining (design_out[3]),
    .bist_active (design_out[4]), .bist_valid (design_out[5]), .bist_write (design_out[6]),
    .bist_addr (design_out[14:7]), .bist_data (design_out[15]), .bist_clear (design_out[16]),
    .slice_bist_valid (design_out[17]), .init_start (design_out[18])
  );

  kcc_mbist_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .request_tck (request_tck), .quiet (quiet),
    .done (mutant_out[0]), .busy (mutant_out[1]), .hold (mutant_out[2]), .draining (mutant_out[3]),
    .bist_active (mutant_out[4]), .bist_valid (mutant_out[5]), .bist_write (mutant_out[6]),
    .bist_addr (mutant_out[14:7]), .bist_data (mutant_out[15]), .bist_clear (mutant_out[16]),
    .slice_bist_valid (mutant_out[17]), .init_start (mutant_out[18])
  );

  // Cycles the request has stood at its level, saturating; the first rise may come at any time.
  reg       previous = 1'b0;
  reg [7:0] level_cycles = 8'hFF;

  always @(posedge clk) begin
    previous     <= request_tck;
    level_cycles <= (request_tck != previous) ? 8'd0 : (level_cycles == 8'hFF ? level_cycles : level_cycles + 8'd1);
  end

  always @(*) begin
    if (request_tck && !previous)
      assume (level_cycles >= MIN_LOW - 1);
    assert (design_out == mutant_out);
  end

endmodule
