// Register file and command sequencer in core_clk, the core half of the APB handshake.
module kcc_regs (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         apb_req,           // apb_clk level, synchronized here
  input  wire [9:0]   apb_addr,          // word address, held while apb_req is high
  input  wire [31:0]  apb_wdata,
  input  wire         apb_write,
  output reg          apb_ack,
  output reg  [31:0]  apb_rdata,         // held while apb_ack is high
  output reg          apb_err,
  output reg          core_alive,        // a request has been seen low since reset

  input  wire         ingress_open,
  input  wire [3:0]   ingress_idle,
  output reg  [3:0]   lane_hold,         // lane closed while a CONN_CMD for its slice waits
  input  wire         initialising,
  input  wire         mbist_busy,

  output reg  [15:0]  cfg_ai_gain,
  output reg  [2:0]   cfg_ecn_shift,
  output reg  [2:0]   cfg_rtt_shift,
  output reg  [2:0]   cfg_weight_shift,
  output reg  [1:0]   cfg_strike_limit,
  output reg  [7:0]   cfg_delay_limit,
  output reg  [7:0]   cfg_rejoin_events,
  output reg  [19:0]  cfg_init_window,
  output reg  [19:0]  cfg_min_window,

  output reg          health_start,
  output reg          health_write,
  output reg  [8:0]   health_group,
  output wire [63:0]  health_wdata,
  input  wire         health_done,
  input  wire [63:0]  health_rdata,

  output reg  [3:0]   cmd_valid,
  output reg  [1:0]   cmd_op,
  output reg  [6:0]   cmd_conn,
  input  wire [3:0]   cmd_ready,
  input  wire [3:0]   rsp_valid,
  input  wire [255:0] rsp_data,          // slice s at [64s+63:64s]
  output wire         conn_idle,

  input  wire [3:0]   reserved_event
);

  // WORD ADDRESSES
  localparam A_ID              = 10'h000;
  localparam A_STATUS          = 10'h001;
  localparam A_AI_GAIN         = 10'h004;
  localparam A_SHIFTS          = 10'h005;
  localparam A_STRIKE_LIMIT    = 10'h006;
  localparam A_DELAY_LIMIT     = 10'h007;
  localparam A_REJOIN_EVENTS   = 10'h008;
  localparam A_INIT_WINDOW     = 10'h009;
  localparam A_MIN_WINDOW      = 10'h00A;
  localparam A_HEALTH_GROUP    = 10'h00C;
  localparam A_HEALTH_WDATA_LO = 10'h00D;
  localparam A_HEALTH_WDATA_HI = 10'h00E;
  localparam A_HEALTH_CMD      = 10'h00F;
  localparam A_HEALTH_RDATA_LO = 10'h010;
  localparam A_HEALTH_RDATA_HI = 10'h011;
  localparam A_CONN_CMD        = 10'h014;
  localparam A_CONN_RDATA_LO   = 10'h015;
  localparam A_CONN_RDATA_HI   = 10'h016;
  localparam A_RESERVED_COUNT0 = 10'h018;
  localparam A_RESERVED_COUNT1 = 10'h019;
  localparam A_RESERVED_COUNT2 = 10'h01A;
  localparam A_RESERVED_COUNT3 = 10'h01B;

  localparam IDLE        = 3'd0;
  localparam DECODE      = 3'd1;
  localparam HEALTH_WAIT = 3'd2;
  localparam CONN_TAKE   = 3'd3;
  localparam CONN_READ   = 3'd4;
  localparam FINISH      = 3'd5;
  localparam RESPOND     = 3'd6;
  localparam SETTLE      = 3'd7;

  // HANDSHAKE
  wire request;

  kcc_sync2 u_request_sync (
    .clk (clk),
    .d   (apb_req),
    .q   (request)
  );

  reg [2:0] state;
  reg       dropped;                 // the request fell before the access finished

  wire start = (state == IDLE) & request & core_alive;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else if (!request) begin
      core_alive <= 1'b1;
    end
  end

  // The APB buses are sampled once, on the synchronized request, and decoded from these copies.
  reg [9:0]  access_addr;
  reg [31:0] access_wdata;
  reg        access_write;

  always @(posedge clk) begin
    if (start) begin
      access_addr  <= apb_addr;
      access_wdata <= apb_wdata;
      access_write <= apb_write;
    end
  end

  // REGISTERS
  reg [31:0] health_wdata_lo;
  reg [31:0] health_wdata_hi;
  reg [63:0] health_result;
  reg [63:0] conn_result;
  reg [1:0]  conn_slice;
  wire [63:0] reserved_count;         // slice s at [16s+15:16s]

  assign health_wdata = {health_wdata_hi, health_wdata_lo};

  wire decoding = state == DECODE;
  wire writing  = decoding & access_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ai_gain       <= 16'h1000;
      cfg_ecn_shift     <= 3'd4;
      cfg_rtt_shift     <= 3'd3;
      cfg_weight_shift  <= 3'd2;
      cfg_strike_limit  <= 2'd3;
      cfg_delay_limit   <= 8'h28;
      cfg_rejoin_events <= 8'h40;
      cfg_init_window   <= 20'h10000;
      cfg_min_window    <= 20'h01000;
      health_group      <= 9'd0;
      health_wdata_lo   <= 32'd0;
      health_wdata_hi   <= 32'd0;
    end else if (writing) begin
      case (access_addr)
        A_AI_GAIN: begin
          cfg_ai_gain <= access_wdata[15:0];
        end
        A_SHIFTS: begin
          cfg_ecn_shift    <= access_wdata[2:0];
          cfg_rtt_shift    <= access_wdata[6:4];
          cfg_weight_shift <= access_wdata[10:8];
        end
        A_STRIKE_LIMIT: begin
          cfg_strike_limit <= access_wdata[1:0];
        end
        A_DELAY_LIMIT: begin
          cfg_delay_limit <= access_wdata[7:0];
        end
        A_REJOIN_EVENTS: begin
          cfg_rejoin_events <= access_wdata[7:0];
        end
        A_INIT_WINDOW: begin
          cfg_init_window <= access_wdata[19:0];
        end
        A_MIN_WINDOW: begin
          cfg_min_window <= access_wdata[19:0];
        end
        A_HEALTH_GROUP: begin
          health_group <= access_wdata[8:0];
        end
        A_HEALTH_WDATA_LO: begin
          health_wdata_lo <= access_wdata;
        end
        A_HEALTH_WDATA_HI: begin
          health_wdata_hi <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // READ SELECT
  // The address decode is registered in DECODE, four partial read words in SETTLE, and the read
  // data in FINISH, together with the acknowledge. The read sources lie across the die, and one
  // mux in one cycle missed setup by 257 ps on the placed top (register read select to the read
  // data, top placement report of the second full pass).
  localparam S_ID              = 0;
  localparam S_STATUS          = 1;
  localparam S_AI_GAIN         = 2;
  localparam S_SHIFTS          = 3;
  localparam S_STRIKE_LIMIT    = 4;
  localparam S_DELAY_LIMIT     = 5;
  localparam S_REJOIN_EVENTS   = 6;
  localparam S_INIT_WINDOW     = 7;
  localparam S_MIN_WINDOW      = 8;
  localparam S_HEALTH_GROUP    = 9;
  localparam S_HEALTH_WDATA_LO = 10;
  localparam S_HEALTH_WDATA_HI = 11;
  localparam S_HEALTH_RDATA_LO = 12;
  localparam S_HEALTH_RDATA_HI = 13;
  localparam S_CONN_RDATA_LO   = 14;
  localparam S_CONN_RDATA_HI   = 15;
  localparam S_RESERVED_COUNT0 = 16;
  localparam S_RESERVED_COUNT1 = 17;
  localparam S_RESERVED_COUNT2 = 18;
  localparam S_RESERVED_COUNT3 = 19;

  wire [19:0] read_decode;

  assign read_decode[S_ID]              = access_addr == A_ID;
  assign read_decode[S_STATUS]          = access_addr == A_STATUS;
  assign read_decode[S_AI_GAIN]         = access_addr == A_AI_GAIN;
  assign read_decode[S_SHIFTS]          = access_addr == A_SHIFTS;
  assign read_decode[S_STRIKE_LIMIT]    = access_addr == A_STRIKE_LIMIT;
  assign read_decode[S_DELAY_LIMIT]     = access_addr == A_DELAY_LIMIT;
  assign read_decode[S_REJOIN_EVENTS]   = access_addr == A_REJOIN_EVENTS;
  assign read_decode[S_INIT_WINDOW]     = access_addr == A_INIT_WINDOW;
  assign read_decode[S_MIN_WINDOW]      = access_addr == A_MIN_WINDOW;
  assign read_decode[S_HEALTH_GROUP]    = access_addr == A_HEALTH_GROUP;
  assign read_decode[S_HEALTH_WDATA_LO] = access_addr == A_HEALTH_WDATA_LO;
  assign read_decode[S_HEALTH_WDATA_HI] = access_addr == A_HEALTH_WDATA_HI;
  assign read_decode[S_HEALTH_RDATA_LO] = access_addr == A_HEALTH_RDATA_LO;
  assign read_decode[S_HEALTH_RDATA_HI] = access_addr == A_HEALTH_RDATA_HI;
  assign read_decode[S_CONN_RDATA_LO]   = access_addr == A_CONN_RDATA_LO;
  assign read_decode[S_CONN_RDATA_HI]   = access_addr == A_CONN_RDATA_HI;
  assign read_decode[S_RESERVED_COUNT0] = access_addr == A_RESERVED_COUNT0;
  assign read_decode[S_RESERVED_COUNT1] = access_addr == A_RESERVED_COUNT1;
  assign read_decode[S_RESERVED_COUNT2] = access_addr == A_RESERVED_COUNT2;
  assign read_decode[S_RESERVED_COUNT3] = access_addr == A_RESERVED_COUNT3;

  // The command registers are write-only and read as 0.
  wire mapped = (|read_decode) | (access_addr == A_HEALTH_CMD) | (access_addr == A_CONN_CMD);

  reg [19:0] read_select;

  always @(posedge clk) begin
    if (decoding) begin
      read_select <= access_write ? 20'd0 : read_decode;
    end
  end

  // READ MUX
  // Four partial words, each the OR of five sources, registered every cycle; SETTLE gives them
  // one cycle with the select and the results in place.
  wire [31:0] read_part0 =
      ({32{read_select[S_ID]}}              & 32'h4B43_4301)
    | ({32{read_select[S_STATUS]}}          & {29'd0, mbist_busy, initialising, ingress_open})
    | ({32{read_select[S_AI_GAIN]}}         & {16'd0, cfg_ai_gain})
    | ({32{read_select[S_SHIFTS]}}          & {21'd0, cfg_weight_shift, 1'b0, cfg_rtt_shift, 1'b0, cfg_ecn_shift})
    | ({32{read_select[S_STRIKE_LIMIT]}}    & {30'd0, cfg_strike_limit});
  wire [31:0] read_part1 =
      ({32{read_select[S_DELAY_LIMIT]}}     & {24'd0, cfg_delay_limit})
    | ({32{read_select[S_REJOIN_EVENTS]}}   & {24'd0, cfg_rejoin_events})
    | ({32{read_select[S_INIT_WINDOW]}}     & {12'd0, cfg_init_window})
    | ({32{read_select[S_MIN_WINDOW]}}      & {12'd0, cfg_min_window})
    | ({32{read_select[S_HEALTH_GROUP]}}    & {23'd0, health_group});
  wire [31:0] read_part2 =
      ({32{read_select[S_HEALTH_WDATA_LO]}} & health_wdata_lo)
    | ({32{read_select[S_HEALTH_WDATA_HI]}} & health_wdata_hi)
    | ({32{read_select[S_HEALTH_RDATA_LO]}} & health_result[31:0])
    | ({32{read_select[S_HEALTH_RDATA_HI]}} & health_result[63:32])
    | ({32{read_select[S_CONN_RDATA_LO]}}   & conn_result[31:0]);
  wire [31:0] read_part3 =
      ({32{read_select[S_CONN_RDATA_HI]}}   & conn_result[63:32])
    | ({32{read_select[S_RESERVED_COUNT0]}} & {16'd0, reserved_count[15:0]})
    | ({32{read_select[S_RESERVED_COUNT1]}} & {16'd0, reserved_count[31:16]})
    | ({32{read_select[S_RESERVED_COUNT2]}} & {16'd0, reserved_count[47:32]})
    | ({32{read_select[S_RESERVED_COUNT3]}} & {16'd0, reserved_count[63:48]});

  reg [31:0] read_part0_q;
  reg [31:0] read_part1_q;
  reg [31:0] read_part2_q;
  reg [31:0] read_part3_q;

  always @(posedge clk) begin
    read_part0_q <= read_part0;
    read_part1_q <= read_part1;
    read_part2_q <= read_part2;
    read_part3_q <= read_part3;
  end

  wire [31:0] read_value = read_part0_q | read_part1_q | read_part2_q | read_part3_q;

  // SEQUENCER
  wire health_command = writing & (access_addr == A_HEALTH_CMD);
  wire health_valid   = (access_wdata[1:0] == 2'd1) | (access_wdata[1:0] == 2'd2);
  wire conn_command   = writing & (access_addr == A_CONN_CMD);
  wire conn_valid     = access_wdata[1:0] != 2'd0;
  wire command_error  = (health_command & ~health_valid) | (conn_command & ~conn_valid);

  wire [3:0] slice_select = 4'b0001 << conn_slice;
  wire       conn_taken   = |(cmd_valid & cmd_ready);
  wire       conn_answer  = |(rsp_valid & slice_select);
  wire       lane_idle    = |(ingress_idle & slice_select);

  always @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      dropped      <= 1'b0;
      health_start <= 1'b0;
      cmd_valid    <= 4'd0;
      lane_hold    <= 4'd0;
    end else begin
      health_start <= 1'b0;
      if (state != IDLE && state != RESPOND && !request) begin
        dropped <= 1'b1;
      end
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (health_command && health_valid) begin
            health_start <= 1'b1;
            state        <= HEALTH_WAIT;
          end else if (conn_command && conn_valid) begin
            lane_hold <= 4'b0001 << access_wdata[9:8];
            state     <= CONN_TAKE;
          end else begin
            state <= SETTLE;
          end
        end
        HEALTH_WAIT: begin
          if (health_done) begin
            state <= SETTLE;
          end
        end
        // The command waits until its lane has handed every accepted event to the slice, so it
        // cannot overtake them. The lane stays closed until the slice has taken the command.
        CONN_TAKE: begin
          if (conn_taken) begin
            cmd_valid <= 4'd0;
            lane_hold <= 4'd0;
            state     <= (cmd_op == 2'd1) ? SETTLE : CONN_READ;
          end else if (ingress_open && lane_idle) begin
            cmd_valid <= slice_select;
          end
        end
        CONN_READ: begin
          if (conn_answer) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= FINISH;
        end
        FINISH: begin
          if (dropped || !request) begin
            state <= IDLE;
          end else begin
            state <= RESPOND;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // The core reset leaves the acknowledge high until the request falls, so an access that was
  // served just before the reset still completes normally on the bus.
  always @(posedge clk) begin
    if (!request) begin
      apb_ack <= 1'b0;
    end else if (rst_n && state == FINISH && !dropped) begin
      apb_ack <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (state == FINISH) begin
      apb_rdata <= read_value;
    end
  end

  always @(posedge clk) begin
    if (decoding) begin
      apb_err <= ~mapped | command_error;
    end
  end

  always @(posedge clk) begin
    if (decoding && health_command) begin
      health_write <= access_wdata[1:0] == 2'd2;
    end
  end

  always @(posedge clk) begin
    if (decoding && conn_command) begin
      cmd_op     <= access_wdata[1:0];
      conn_slice <= access_wdata[9:8];
      cmd_conn   <= access_wdata[22:16];
    end
  end

  assign conn_idle = ~((state == CONN_TAKE) & |cmd_valid) & (state != CONN_READ);

  // RESULTS
  always @(posedge clk) begin
    if (!rst_n) begin
      health_result <= 64'd0;
    end else if (state == HEALTH_WAIT && health_done && !health_write) begin
      health_result <= health_rdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      conn_result <= 64'd0;
    end else if (state == CONN_READ && conn_answer) begin
      conn_result <= rsp_data[64 * conn_slice +: 64];
    end
  end

  // RESERVED EVENT COUNTS
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : reserved
      reg [15:0] count;

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 16'd0;
        end else if (reserved_event[s] && !(&count)) begin
          count <= count + 16'd1;
        end
      end

      assign reserved_count[16 * s +: 16] = count;
    end
  endgenerate

endmodule
