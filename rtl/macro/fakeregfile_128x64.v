// Simulation model of the fakeregfile_128x64 register file macro.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // Read registers the word on rclk when ren_in is high and holds otherwise, a write stores wdata_in where wmask_in is 1, and a read of the word written on the same edge returns the old word.

  reg [63:0] memory [0:127];

  // FAULT INJECTION AND INSTANCE LIST
  reg [8*256-1:0] own_path;
  reg [8*256-1:0] fault_path;
  reg             stuck_bit0;

  // A netlist may name the instance \u_u_conn_b.u_macro where the RTL has u_conn_b.u_macro,
  // so paths are compared without backslashes, spaces and the u_ that begins each level.
  function [8*256-1:0] bare_path;
    input [8*256-1:0] path;
    integer   index;
    reg [7:0] character;
    reg       level_start;
    begin
      bare_path   = {8*256{1'b0}};
      level_start = 1'b1;
      index       = 255;
      while (index >= 0) begin
        character = path[8*index +: 8];
        if (level_start && index > 0 && character == "u" && path[8*index-8 +: 8] == "_") begin
          index = index - 2;
        end else begin
          if (character == ".") begin
            level_start = 1'b1;
            bare_path   = {bare_path[8*255-1:0], character};
          end else if (character != 8'd0 && character != "\\" && character != " ") begin
            level_start = 1'b0;
            bare_path   = {bare_path[8*255-1:0], character};
          end
          index = index - 1;
        end
      end
    end
  endfunction

  initial begin
    stuck_bit0 = 1'b0;
    fault_path = {8*256{1'b0}};
    $sformat(own_path, "%m");
    if ($value$plusargs("ram_fault=%s", fault_path))
      stuck_bit0 = (bare_path(fault_path) == bare_path(own_path));
    if ($test$plusargs("ram_list"))
      $display("%m");
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in] | {63'd0, stuck_bit0};
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
