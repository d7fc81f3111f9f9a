// Simulation model of the fakeram_256x64 single-port macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  // Synchronous: a write stores wd_in, a read (ce_in & !we_in) registers the word on rd_out, rd_out holds otherwise.
  reg [63:0] memory [0:255];

  // FAULT INJECTION AND LISTING
  reg [1023:0] fault_path;
  reg [1023:0] own_path;
  reg          stuck_bit0;

  // A netlist may name the instance \u_u_health.u_table0.u_ram where the RTL has
  // u_health.u_table0.u_ram, so paths are compared without backslashes, spaces and the u_ that
  // begins each level.
  function [1023:0] bare_path;
    input [1023:0] path;
    integer   index;
    reg [7:0] character;
    reg       level_start;
    begin
      bare_path   = 1024'd0;
      level_start = 1'b1;
      index       = 127;
      while (index >= 0) begin
        character = path[8*index +: 8];
        if (level_start && index > 0 && character == "u" && path[8*index-8 +: 8] == "_") begin
          index = index - 2;
        end else begin
          if (character == ".") begin
            level_start = 1'b1;
            bare_path   = {bare_path[1015:0], character};
          end else if (character != 8'd0 && character != "\\" && character != " ") begin
            level_start = 1'b0;
            bare_path   = {bare_path[1015:0], character};
          end
          index = index - 1;
        end
      end
    end
  endfunction

  initial begin
    stuck_bit0 = 1'b0;
    $sformat(own_path, "%m");
    if ($value$plusargs("ram_fault=%s", fault_path)) begin
      stuck_bit0 = (bare_path(fault_path) == bare_path(own_path));
    end
    if ($test$plusargs("ram_list")) begin
      $display("%m");
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] | {63'b0, stuck_bit0};
      end
    end
  end

endmodule
