// APB slave in apb_clk, the bus half of the four-phase handshake with kcc_regs.
module kcc_apb (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_early_n,    // asynchronous assertion, ahead of rst_n

  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output wire        pready,
  output reg         pslverr,

  output reg         req,
  output reg  [9:0]  req_addr,       // held while req is high
  output reg  [31:0] req_wdata,
  output reg         req_write,
  input  wire        ack,            // core_clk level
  input  wire [31:0] ack_rdata,      // held by the core while ack is high
  input  wire        ack_err,
  input  wire        core_alive      // core_clk level
);

  localparam IDLE     = 2'd0;
  localparam WAIT     = 2'd1;
  localparam COMPLETE = 2'd2;

  // SYNCHRONIZERS
  wire acknowledged;
  wire alive;

  kcc_sync2 u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (acknowledged)
  );

  kcc_sync2 u_alive_sync (
    .clk (clk),
    .d   (core_alive),
    .q   (alive)
  );

  // ACCESS
  // The bus is latched in the setup phase, or in the access phase when the slave left reset
  // after the setup phase. A new request waits until the previous acknowledge has fallen.
  // The early reset blocks the latch in the two edges before the synchronous reset acts, so an
  // access set up in a short reset pulse is launched only once, after the reset.
  reg [1:0] state;
  reg [1:0] wait_count;
  reg       ready_q;

  wire latch_bus = (state == IDLE) & psel & rst_early_n;
  wire refuse    = latch_bus & ~alive;
  wire launch    = latch_bus & alive & ~acknowledged;

  // An answer is given only in the access phase, so pready never rises into a setup phase.
  wire access = psel & penable;

  // The synchronized alive flag is trusted only from the third wait cycle, once it shows the
  // core after it saw the request. An earlier low is a reset that ended before the request,
  // and the core will still answer it.
  wire lost   = (wait_count == 2'd2) & ~alive;
  wire answer = (state == WAIT) & access & (acknowledged | lost);

  always @(posedge clk) begin
    if (state != WAIT) begin
      wait_count <= 2'd0;
    end else if (wait_count != 2'd2) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (latch_bus) begin
      req_addr  <= paddr[11:2];
      req_wdata <= pwdata;
      req_write <= pwrite;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      req     <= 1'b0;
      ready_q <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          pslverr <= 1'b0;
          if (refuse) begin
            ready_q <= 1'b1;
            pslverr <= 1'b1;
            state   <= COMPLETE;
          end else if (launch) begin
            req   <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answer) begin
            req     <= 1'b0;
            ready_q <= 1'b1;
            pslverr <= acknowledged ? ack_err : 1'b1;
            state   <= COMPLETE;
          end
        end
        default: begin
          ready_q <= 1'b0;
          pslverr <= 1'b0;
          state   <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (refuse) begin
      prdata <= 32'd0;
    end else if (answer) begin
      prdata <= acknowledged ? ack_rdata : 32'd0;
    end
  end

  // The early reset takes pready low from the fall of apb_rst_n, before the synchronous reset acts.
  assign pready = ready_q & rst_early_n;

endmodule
