// One health-table macro with its memory BIST collar.
module kcc_sp256x64 (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata,

  input  wire        bist_active,
  input  wire        bist_valid,
  input  wire        bist_write,
  input  wire [7:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_clear,
  output reg         bist_fail
);

  // PORT MUX
  wire        ram_ce    = bist_active ? bist_valid : ce;
  wire        ram_we    = bist_active ? bist_write : we;
  wire [7:0]  ram_addr  = bist_active ? bist_addr : addr;
  wire [63:0] ram_wdata = bist_active ? {64{bist_data}} : wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // COMPARE
  reg check_valid;
  reg check_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= bist_active & bist_valid & ~bist_write;
    end
  end

  always @(posedge clk) begin
    check_data <= bist_data;
  end

  wire mismatch = |(rdata ^ {64{check_data}});

  // Only bist_clear clears the fail bit, never the reset: the bit stays stable while done is still
  // set in the TAP's clock domain. It is undefined from power-up until the first run's clear.
  always @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_valid && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
