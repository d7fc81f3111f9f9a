// One fakeregfile_128x64 macro with its memory BIST collar.
module kcc_rf128x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        bist_active,
  input  wire        bist_valid,
  input  wire        bist_write,
  input  wire [6:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_clear,
  output reg         bist_fail
);

  // PORT MUX
  wire bist_read_now  = bist_active & bist_valid & ~bist_write;
  wire bist_write_now = bist_active & bist_valid & bist_write;

  wire       macro_ren   = bist_active ? bist_read_now : read_enable;
  wire [6:0] macro_raddr = bist_active ? bist_addr : read_address;
  wire       macro_wen   = bist_active ? bist_write_now : write_enable;
  wire [6:0] macro_waddr = bist_active ? bist_addr : write_address;
  wire [63:0] macro_wdata = bist_active ? {64{bist_data}} : write_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // COMPARE
  // The word of a BIST read is on read_data in the cycle after the read, so the background is kept one cycle.
  reg compare_pending;
  reg expected_bit;

  always @(posedge clk) begin
    expected_bit <= bist_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      compare_pending <= bist_read_now;
      if (bist_clear)
        bist_fail <= 1'b0;
      else if (compare_pending && (read_data != {64{expected_bit}}))
        bist_fail <= 1'b1;
    end
  end

endmodule
