`timescale 1ns/1ps

module kcc_tb;
  import kcc_model_pkg::*;

  localparam int LANES       = SLICES;
  // The port flops close on the third edge after core_rst_n falls: one edge into the synchronizer's plain
  // flops, one out of them, one into the port logic. The egress holds three notices (skid and pin register).
  localparam int RESET_GRACE = 3;     // core edges after core_rst_n falls on which a port may still transfer
  localparam int SWEEP_SLACK = 3;     // zero-mask notices that may still sit in the egress when ingress reopens
  localparam int CLOSE_DELAY = 16;    // core edges from the MBIST request until ingress must be closed
  localparam int HOLD_LIMIT  = 800;   // core edges an expected update may be missing at a ready lane
  localparam int APB_LIMIT   = 4000;  // apb_clk cycles an access may wait
  localparam int AT_ONCE     = 1;     // apb_clk wait cycles of an access refused during a core reset

  // CLOCKS
  logic core_clk = 0;
  logic apb_clk  = 0;
  logic tck      = 0;
  bit   tck_running = 1;
  real  core_period = 1.111;
  real  core_high;
  longint unsigned core_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.25;
    forever begin
      core_clk = 1;
      core_edge++;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  initial begin
    #3.3;
    forever begin
      apb_clk = 1;
      #5;
      apb_clk = 0;
      #5;
    end
  end

  // tck stays low while tck_running is clear.
  initial begin
    #7.7;
    forever begin
      if (tck_running)
        tck = 1;
      #20;
      tck = 0;
      #20;
    end
  end

  // PORTS
  // Power-on: core_rst_n starts high and falls at 0.1 ns, ahead of the first core edge, so that the
  // interface's "third core_clk edge after core_rst_n falls" has its falling edge. Held low from time
  // zero it never falls, and a netlist whose flops start at one then keeps its reset synchronizer
  // released until the first edge, one edge later than the interface allows (sign-off gatesim from
  // the all-ones start, wu0_valid high at core edge 3).
  logic              core_rst_n = 1;
  initial #0.1 core_rst_n = 0;
  logic              apb_rst_n  = 0;
  logic              trst_n     = 0;
  logic [LANES-1:0]  ev_valid   = '0;
  logic [127:0]      ev_data [LANES];
  wire  [LANES-1:0]  ev_ready;
  wire  [LANES-1:0]  wu_valid;
  wire  [63:0]       wu_data [LANES];
  logic [LANES-1:0]  wu_ready   = '1;
  wire               health_valid;
  wire  [16:0]       health_data;
  logic              health_ready = 1;
  logic              apb_psel    = 0;
  logic              apb_penable = 0;
  logic              apb_pwrite  = 0;
  logic [11:0]       apb_paddr   = '0;
  logic [31:0]       apb_pwdata  = '0;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  logic              tap_tms = 1;
  logic              tap_tdi = 0;
  wire               tap_tdo;
  logic              test_mode = 0;
  logic              scan_en   = 0;
  logic [20:0]       scan_in   = '0;
  wire  [20:0]       scan_out;

  initial
    for (int i = 0; i < LANES; i++)
      ev_data[i] = '0;

  kcc_top dut (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .tck             (tck),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .trst_n          (trst_n),
    .ev0_valid       (ev_valid[0]),
    .ev0_data        (ev_data[0]),
    .ev0_ready       (ev_ready[0]),
    .ev1_valid       (ev_valid[1]),
    .ev1_data        (ev_data[1]),
    .ev1_ready       (ev_ready[1]),
    .ev2_valid       (ev_valid[2]),
    .ev2_data        (ev_data[2]),
    .ev2_ready       (ev_ready[2]),
    .ev3_valid       (ev_valid[3]),
    .ev3_data        (ev_data[3]),
    .ev3_ready       (ev_ready[3]),
    .wu0_valid       (wu_valid[0]),
    .wu0_data        (wu_data[0]),
    .wu0_ready       (wu_ready[0]),
    .wu1_valid       (wu_valid[1]),
    .wu1_data        (wu_data[1]),
    .wu1_ready       (wu_ready[1]),
    .wu2_valid       (wu_valid[2]),
    .wu2_data        (wu_data[2]),
    .wu2_ready       (wu_ready[2]),
    .wu3_valid       (wu_valid[3]),
    .wu3_data        (wu_data[3]),
    .wu3_ready       (wu_ready[3]),
    .wu_health_valid (health_valid),
    .wu_health_data  (health_data),
    .wu_health_ready (health_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RANDOM NUMBERS
  // An own generator keeps every run repeatable whatever the simulator does to $urandom.
  class rng_t;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      return n == 0 ? 0 : int'((next() >> 16) % n);
    endfunction

    function int unsigned range(int unsigned lo, int unsigned hi);
      return hi <= lo ? lo : lo + below(hi - lo + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // MODELS AND SCOREBOARD STATE
  kcc_slice_model  slices[LANES];
  kcc_health_model health;
  kcc_regs_model   regs;
  rng_t            rng;

  typedef struct {
    bit [63:0]       data;
    longint unsigned edge_at;
    bit [127:0]      cause;
  } expect_t;

  typedef struct {
    bit [127:0]  data;
    int unsigned gap;
  } item_t;

  typedef struct {
    bit          on;
    int unsigned valid_pct;
    int unsigned send_pct;
    int unsigned loss_pct;
    int unsigned reserved_pct;
    int unsigned conn_lo;
    int unsigned conn_hi;
    bit [7:0]    paths;
    int unsigned group_lo;
    int unsigned group_hi;
    int unsigned bytes_lo;
    int unsigned bytes_hi;
    int unsigned mark_pct;
    int unsigned rtt_lo;
    int unsigned rtt_hi;
    int unsigned wide_rtt_pct;
    int unsigned burst_pct;
  } profile_t;

  expect_t         expected[LANES][$];
  item_t           script[LANES][$];
  profile_t        profile[LANES];
  int unsigned     idle_left[LANES];
  bit              offer_held[LANES];
  int unsigned     burst_left[LANES];
  bit [127:0]      burst_event[LANES];
  int unsigned     ready_pct[LANES];
  int unsigned     health_ready_pct = 100;
  longint unsigned accepted[LANES];
  longint unsigned updates_seen[LANES];
  longint unsigned notices_seen = 0;
  longint unsigned drops_expected[LANES];
  int unsigned     waiting_edges[LANES];
  bit              last_valid[LANES];
  bit              last_taken[LANES];
  bit [63:0]       last_data[LANES];
  bit              last_health_valid = 0;
  bit              last_health_taken = 0;
  bit [16:0]       last_health_data = '0;

  bit              judging = 0;
  bit              core_in_reset = 1;
  longint          reset_edge = 0;
  longint          closed_from = 0;
  bit              slice_sweep_pending = 0;
  bit              measure_latency = 0;
  longint unsigned max_latency = 0;
  int              optional_init_lane = -1;
  int unsigned     optional_init_conn = 0;
  int unsigned     optional_init_seen = 0;
  int              held_lane = -1;        // lane whose next updates must keep the order of a command and the events before it
  int unsigned     held_updates = 0;
  int              once_lane = -1;        // lane whose INIT of once_conn must leave once
  int unsigned     once_conn = 0;
  int unsigned     once_seen = 0;
  longint unsigned once_edge = 0;
  int              once_group = -1;       // group whose health write must be stored once
  bit              apb_watch = 0;
  string           test_name = "workload";
  int unsigned     seed = 1;
  int              fault_bit = -1;
  bit              trace = 0;

  // FAILURE
  function automatic void fail(string reason);
    $display("[%0.3f ns] core edge %0d: %s", $realtime, core_edge, reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string event_text(bit [127:0] data);
    event_t e;
    e = decode_event(data);
    return $sformatf("kind %0d conn %0d path %0d group %0d bytes %0d marked %0d rtt %0d",
                     e.kind, e.conn, e.path, e.group, e.bytes, e.marked, e.rtt);
  endfunction

  // STIMULUS
  function automatic bit [127:0] random_event(int lane);
    event_t   e;
    profile_t pr;
    int unsigned roll;
    pr = profile[lane];

    if (burst_left[lane] > 0) begin
      burst_left[lane]--;
      return burst_event[lane];
    end

    e.conn  = rng.range(pr.conn_lo, pr.conn_hi);
    e.group = rng.range(pr.group_lo, pr.group_hi);
    do
      e.path = rng.below(PATHS);
    while (!pr.paths[e.path]);
    e.bytes  = rng.range(pr.bytes_lo, pr.bytes_hi);
    e.marked = rng.below(1 << 20);
    e.rtt    = rng.below(1 << 16);

    if (pr.burst_pct > 0 && rng.chance(pr.burst_pct)) begin
      e.kind = KIND_LOSS;
      burst_event[lane] = encode_event(e, {rng.next(), rng.next()});
      burst_left[lane] = 2;
      return burst_event[lane];
    end

    roll = rng.below(100);
    if (roll < pr.send_pct)
      e.kind = KIND_SEND;
    else if (roll < pr.send_pct + pr.loss_pct)
      e.kind = KIND_LOSS;
    else if (roll < pr.send_pct + pr.loss_pct + pr.reserved_pct)
      e.kind = KIND_RESERVED;
    else
      e.kind = KIND_ACK;

    if (e.kind == KIND_ACK) begin
      if (!rng.chance(pr.mark_pct))
        e.marked = 0;
      else if (rng.chance(70))
        e.marked = rng.range(0, e.bytes);
      if (!rng.chance(pr.wide_rtt_pct))
        e.rtt = rng.range(pr.rtt_lo, pr.rtt_hi);
    end
    return encode_event(e, {rng.next(), rng.next()});
  endfunction

  function automatic bit next_offer(int lane, output bit [127:0] data);
    data = '0;
    if (idle_left[lane] > 0) begin
      idle_left[lane]--;
      return 0;
    end
    if (script[lane].size() > 0) begin
      if (script[lane][0].gap > 0) begin
        idle_left[lane] = script[lane][0].gap - 1;
        script[lane][0].gap = 0;
        return 0;
      end
      data = script[lane].pop_front().data;
      return 1;
    end
    if (profile[lane].on && rng.chance(profile[lane].valid_pct)) begin
      data = random_event(lane);
      return 1;
    end
    return 0;
  endfunction

  // Ingress may reopen just before the last zero-mask notices reach the pin.
  function automatic bit must_be_closed(longint unsigned at);
    return closed_from >= 0 && longint'(at) >= closed_from && (health.sweep_armed || health.sweep_next < GROUPS - SWEEP_SLACK);
  endfunction

  // EVENT ACCEPTED AT THE PIN
  function automatic void take_event(int lane, longint unsigned at);
    outcome_t out;
    expect_t  x;
    event_t   e;
    if (must_be_closed(at) && !core_in_reset)
      fail($sformatf("lane %0d accepted an event while ingress must be closed: %s", lane, event_text(ev_data[lane])));
    e = decode_event(ev_data[lane]);
    out = slices[lane].apply(e);
    accepted[lane]++;
    if (out.has_update) begin
      x.data = out.update;
      x.edge_at = at;
      x.cause = ev_data[lane];
      expected[lane].push_back(x);
    end
    if (out.has_drop) begin
      if (trace)
        $display("TRACE edge %0d lane %0d drop group %0d path %0d", at, lane, out.drop_group, out.drop_path);
      health.post_report(lane, out.drop_group, out.drop_path);
      drops_expected[lane]++;
    end
  endfunction

  function automatic bit is_init_update(bit [63:0] data, int unsigned conn);
    bit [63:0] u;
    u = '0;
    u[6:0] = conn[6:0];
    for (int q = 0; q < PATHS; q++)
      u[7 + 6 * q +: 6] = 6'd8;
    u[63] = 1'b1;
    return data == u;
  endfunction

  // UPDATE TAKEN AT THE PIN
  function automatic void take_update(int lane, longint unsigned at);
    expect_t x;
    bit [63:0] seen;
    seen = wu_data[lane];
    updates_seen[lane]++;

    // command order
    if (once_lane == lane && is_init_update(seen, once_conn)) begin
      once_seen++;
      if (once_seen > 1)
        fail($sformatf("INIT of slice %0d connection %0d begun in the first apb_clk cycle after a short apb_rst_n pulse was carried out twice, %0d core cycles apart",
                       lane, once_conn, at - once_edge));
      once_edge = at;
    end
    if (held_lane == lane && held_updates > 0) begin
      held_updates--;
      if (expected[lane].size() == 0 || seen !== expected[lane][0].data)
        fail($sformatf("lane %0d sent %s where %s was due: a connection command overtook events accepted on the lane before it",
                       lane, update_text(seen), expected[lane].size() == 0 ? "nothing" : update_text(expected[lane][0].data)));
    end

    if (expected[lane].size() == 0) begin
      if (optional_init_lane == lane && optional_init_seen == 0 && is_init_update(seen, optional_init_conn)) begin
        void'(slices[lane].init_command(optional_init_conn));
        optional_init_seen++;
        return;
      end
      fail($sformatf("lane %0d sent an update that no event asked for: %s", lane, update_text(seen)));
      return;
    end
    x = expected[lane].pop_front();
    if (seen !== x.data)
      fail($sformatf("lane %0d update mismatch for event (%s) accepted at edge %0d: expected %s, seen %s",
                     lane, event_text(x.cause), x.edge_at, update_text(x.data), update_text(seen)));
    if (measure_latency && at - x.edge_at > max_latency)
      max_latency = at - x.edge_at;
  endfunction

  function automatic void take_notice();
    string problem;
    bit    was_armed;
    notices_seen++;
    was_armed = health.sweep_armed;
    if (trace)
      $display("TRACE edge %0d notice group %0d mask %02h", core_edge + 1, health_data[8:0], health_data[16:9]);
    problem = health.notice(health_data[8:0], health_data[16:9]);
    if (problem != "" && once_group == int'(health_data[8:0]))
      fail($sformatf("health notice group %0d mask %02h follows its health write and drop report: the write begun in the first apb_clk cycle after a short apb_rst_n pulse was stored twice",
                     health_data[8:0], health_data[16:9]));
    if (problem != "")
      fail($sformatf("health notice group %0d mask %02h: %s", health_data[8:0], health_data[16:9], problem));
    if (was_armed && !health.sweep_armed && slice_sweep_pending) begin
      for (int s = 0; s < LANES; s++)
        slices[s].sweep();
      slice_sweep_pending = 0;
    end
  endfunction

  // ONE CORE CYCLE
  // Inputs change and outputs are read at the falling edge, so no race with the design's flops is possible.
  always @(negedge core_clk) begin
    longint unsigned at;
    bit [127:0] data;
    bit closing;
    at = core_edge + 1;

    if (core_in_reset && longint'(at) > reset_edge + RESET_GRACE)
      judging = 1;
    closing = core_in_reset && longint'(at) > reset_edge + RESET_GRACE;

    if (closed_from >= 0 && !health.sweep_running())
      closed_from = -1;

    for (int i = 0; i < LANES; i++) begin
      // ingress
      if (!offer_held[i]) begin
        if (next_offer(i, data)) begin
          ev_valid[i] = 1'b1;
          ev_data[i]  = data;
        end else begin
          ev_valid[i] = 1'b0;
        end
      end
      if (judging && ev_ready[i] !== 1'b0) begin
        if (closing)
          fail($sformatf("ev%0d_ready is high in core reset", i));
        if (must_be_closed(at))
          fail($sformatf("ev%0d_ready is high while ingress must be closed (sweep or memory BIST)", i));
      end
      if (judging && ev_valid[i] && ev_ready[i] === 1'b1) begin
        take_event(i, at);
        offer_held[i] = 0;
      end else begin
        offer_held[i] = ev_valid[i];
      end

      // egress
      wu_ready[i] = ready_pct[i] >= 100 ? 1'b1 : rng.chance(ready_pct[i]);
      if (judging) begin
        if (closing && wu_valid[i] !== 1'b0)
          fail($sformatf("wu%0d_valid is high in core reset", i));
        if (!core_in_reset && last_valid[i] && !last_taken[i] && (wu_valid[i] !== 1'b1 || wu_data[i] !== last_data[i]))
          fail($sformatf("wu%0d dropped or changed an update before it was taken", i));
        last_valid[i] = wu_valid[i] === 1'b1;
        last_data[i]  = wu_data[i];
        last_taken[i] = last_valid[i] && wu_ready[i];
        // A held notice port may stop the slice behind an accepted event, so only a free lane is timed.
        if (last_taken[i]) begin
          take_update(i, at);
          waiting_edges[i] = 0;
        end else if (expected[i].size() > 0 && ready_pct[i] >= 100 && health_ready_pct >= 100 && !core_in_reset) begin
          waiting_edges[i]++;
          if (waiting_edges[i] > HOLD_LIMIT)
            fail($sformatf("lane %0d: update for event (%s) never arrived", i, event_text(expected[i][0].cause)));
        end else begin
          waiting_edges[i] = 0;
        end
      end
    end

    health_ready = health_ready_pct >= 100 ? 1'b1 : rng.chance(health_ready_pct);
    if (judging) begin
      if (closing && health_valid !== 1'b0)
        fail("wu_health_valid is high in core reset");
      if (!core_in_reset && last_health_valid && !last_health_taken && (health_valid !== 1'b1 || health_data !== last_health_data))
        fail("wu_health dropped or changed a notice before it was taken");
      last_health_valid = health_valid === 1'b1;
      last_health_data  = health_data;
      last_health_taken = last_health_valid && health_ready;
      if (last_health_taken)
        take_notice();
    end
  end

  // WAITING
  task automatic edges(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic bit lanes_idle();
    for (int i = 0; i < LANES; i++)
      if (script[i].size() > 0 || offer_held[i] || ev_valid[i] || profile[i].on || burst_left[i] > 0 || expected[i].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit lane_quiet(int lane);
    return script[lane].size() == 0 && !offer_held[lane] && !ev_valid[lane] && !profile[lane].on && burst_left[lane] == 0;
  endfunction

  task automatic wait_lane_quiet(int lane);
    int n;
    n = 0;
    while (!lane_quiet(lane)) begin
      edges(1);
      if (++n > 20000)
        fail($sformatf("lane %0d never went quiet", lane));
    end
  endtask

  task automatic drain(string where);
    int n;
    for (int i = 0; i < LANES; i++) begin
      profile[i].on = 0;
      burst_left[i] = 0;
    end
    n = 0;
    while (!lanes_idle()) begin
      edges(1);
      if (++n > 40000)
        fail($sformatf("%s: lanes did not drain (%0d %0d %0d %0d updates outstanding)", where,
                       expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size()));
    end
    edges(8);
  endtask

  task automatic wait_sweep(string where);
    int n;
    n = 0;
    while (health.sweep_running()) begin
      edges(1);
      if (++n > 200000)
        fail($sformatf("%s: the zero-mask notice sweep did not complete (next group %0d)", where, health.sweep_next));
    end
    edges(4);
  endtask

  task automatic settle(string where);
    int n;
    drain(where);
    n = 0;
    while (health.settle() != 0) begin
      edges(1);
      if (++n > 5000)
        fail($sformatf("%s: %0d drop reports or health writes never gave their notice", where, health.waiting()));
    end
    edges(200);
    if (health.settle() != 0)
      fail($sformatf("%s: health actions left without a notice", where));
  endtask

  task automatic all_ready();
    for (int i = 0; i < LANES; i++)
      ready_pct[i] = 100;
    health_ready_pct = 100;
  endtask

  // APB
  longint unsigned apb_wait_cycles;

  task automatic apb(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err);
    int n;
    @(negedge apb_clk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    n = 0;
    forever begin
      #0.1;
      if (apb_pready === 1'b1)
        break;
      @(negedge apb_clk);
      if (++n > APB_LIMIT)
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", addr));
    end
    apb_wait_cycles = n;
    rdata = apb_prdata;
    err   = apb_pslverr;
    if (trace)
      $display("TRACE %0.3f ns APB %s 0x%03h data 0x%08h error %0b after %0d wait cycles", $realtime, write ? "write" : "read",
               addr, write ? wdata : rdata, err, n);
    @(negedge apb_clk);
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  task automatic apb_read_ok(bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb(0, addr, 0, data, err);
    if (err)
      fail($sformatf("APB read of 0x%03h completed with an error", addr));
  endtask

  task automatic apb_write_ok(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit err;
    apb(1, addr, data, unused, err);
    if (err)
      fail($sformatf("APB write of 0x%03h completed with an error", addr));
  endtask

  // Judged 10 ps after each edge, so that a pready gated by the reset pin has settled.
  always @(negedge apb_rst_n or posedge apb_clk or negedge apb_clk or posedge apb_pready) begin
    #0.01;
    if (apb_watch && apb_rst_n === 1'b0 && apb_pready !== 1'b0)
      fail("apb_pready is high while apb_rst_n is low");
  end

  function automatic bit [31:0] status_now();
    bit [31:0] s;
    s = '0;
    s[0] = !health.sweep_running();
    return s;
  endfunction

  task automatic check_register(bit [11:0] addr);
    bit [31:0] data, want;
    bit [11:0] a;
    a = {addr[11:2], 2'b00};
    apb_read_ok(addr, data);
    if (a >= ADDR_RESERVED0 && a < ADDR_RESERVED0 + 16)
      want = slices[(a - ADDR_RESERVED0) / 4].reserved_count;
    else if (a == ADDR_STATUS)
      want = status_now();
    else
      want = regs.read(addr);
    if (data !== want)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, want));
  endtask

  // Configuration changes only while every lane is idle, so that no accepted event can see either value.
  task automatic set_register(bit [11:0] addr, bit [31:0] data);
    if (!lanes_idle())
      fail("bench: configuration written while lanes are busy");
    apb_write_ok(addr, data);
    regs.write(addr, data);
    for (int s = 0; s < LANES; s++)
      slices[s].cfg = regs.slice_config();
    edges(16);
  endtask

  task automatic set_reset_config();
    set_register(ADDR_AI_GAIN, 32'h1000);
    set_register(ADDR_SHIFTS, 32'h234);
    set_register(ADDR_STRIKE_LIMIT, 3);
    set_register(ADDR_DELAY_LIMIT, 32'h28);
    set_register(ADDR_REJOIN, 32'h40);
    set_register(ADDR_INIT_WINDOW, 32'h1_0000);
    set_register(ADDR_MIN_WINDOW, 32'h1000);
  endtask

  // CONNECTION COMMANDS
  // The lane of the slice is kept quiet, so the command's place among the slice's events is known.
  task automatic conn_init(int slice, int unsigned conn);
    expect_t x;
    wait_lane_quiet(slice);
    x.data = slices[slice].init_command(conn);
    x.edge_at = core_edge;
    x.cause = '0;
    expected[slice].push_back(x);
    apb_write_ok(ADDR_CONN_CMD, {9'd0, conn[6:0], 6'd0, slice[1:0], 6'd0, OP_INIT[1:0]});
  endtask

  task automatic conn_fetch(int slice, int unsigned conn, bit second, output bit [63:0] seen, output bit [63:0] want);
    bit [31:0] lo, hi;
    wait_lane_quiet(slice);
    want = slices[slice].read_command(conn, second);
    apb_write_ok(ADDR_CONN_CMD, {9'd0, conn[6:0], 6'd0, slice[1:0], 6'd0, second ? OP_READ_B[1:0] : OP_READ_A[1:0]});
    apb_read_ok(ADDR_CONN_RLO, lo);
    apb_read_ok(ADDR_CONN_RHI, hi);
    regs.conn_rlo = want[31:0];
    regs.conn_rhi = want[63:32];
    seen = {hi, lo};
  endtask

  function automatic void conn_compare(int slice, int unsigned conn, bit second, bit [63:0] seen, bit [63:0] want);
    if (seen !== want)
      fail($sformatf("slice %0d connection %0d word %s reads %016h, expected %016h", slice, conn, second ? "B" : "A", seen, want));
  endfunction

  task automatic conn_read(int slice, int unsigned conn, bit second);
    bit [63:0] seen, want;
    conn_fetch(slice, conn, second, seen, want);
    conn_compare(slice, conn, second, seen, want);
  endtask

  // A command written while the lanes are closed waits for the sweeps and reads the state they leave.
  task automatic conn_read_closed(int slice, int unsigned conn);
    bit [63:0] want;
    bit [31:0] lo, hi;
    apb_write_ok(ADDR_CONN_CMD, {9'd0, conn[6:0], 6'd0, slice[1:0], 6'd0, OP_READ_B[1:0]});
    if (slice_sweep_pending || health.sweep_armed)
      fail($sformatf("connection read of slice %0d completed before the sweeps after memory BIST", slice));
    want = slices[slice].read_command(conn, 1);
    apb_read_ok(ADDR_CONN_RLO, lo);
    apb_read_ok(ADDR_CONN_RHI, hi);
    regs.conn_rlo = want[31:0];
    regs.conn_rhi = want[63:32];
    if ({hi, lo} !== want)
      fail($sformatf("slice %0d connection %0d word B read through memory BIST reads %016h, expected %016h",
                     slice, conn, {hi, lo}, want));
  endtask

  // The lane is stopped by a held wu<s>_ready with a SEND offered every cycle, until the events accepted at
  // the pin fill the slice's credit and the top's ingress. The command is written with nothing moving, and the
  // lane is released raise_ns later. Every event accepted before the write acts before the command.
  task automatic command_behind_held_events(int slice, int unsigned conn, int unsigned op, real raise_ns);
    bit [63:0] want;
    bit [31:0] lo, hi;
    longint unsigned first, count;
    int unsigned still;
    expect_t x;
    conn_init(slice, conn);
    drain("command behind held events");

    // fill the lane
    ready_pct[slice] = 0;
    for (int k = 0; k < 40; k++)
      push(slice, KIND_SEND, conn, k % PATHS, 90 + slice, 300, 0, 0, 0);
    first = accepted[slice];
    still = 0;
    while (still < 300) begin
      count = accepted[slice];
      edges(1);
      still = accepted[slice] == count ? still + 1 : 0;
    end
    count = accepted[slice] - first;

    // command with the lane stopped
    held_lane = slice;
    held_updates = expected[slice].size();
    if (op == OP_INIT) begin
      x.data = slices[slice].init_command(conn);
      x.edge_at = core_edge;
      x.cause = '0;
      expected[slice].push_back(x);
      held_updates++;
    end else begin
      want = slices[slice].read_command(conn, op == OP_READ_B);
    end
    fork
      apb_write_ok(ADDR_CONN_CMD, {9'd0, conn[6:0], 6'd0, slice[1:0], 6'd0, op[1:0]});
      begin
        #(raise_ns);
        ready_pct[slice] = 100;
      end
    join
    if (op != OP_INIT) begin
      apb_read_ok(ADDR_CONN_RLO, lo);
      apb_read_ok(ADDR_CONN_RHI, hi);
      regs.conn_rlo = want[31:0];
      regs.conn_rhi = want[63:32];
      if ({hi, lo} !== want)
        fail($sformatf("CONN_CMD %s of slice %0d connection %0d, written with %0d events accepted before it, reads %016h, expected %016h: the command overtook events accepted on the lane before it",
                       op == OP_READ_B ? "READ_B" : "READ_A", slice, conn, count, {hi, lo}, want));
    end
    drain("command behind held events");
    held_lane = -1;
    $display("backpressure: CONN_CMD op %0d on slice %0d behind %0d events accepted at the pin, lane released after %.0f ns",
             op, slice, count, raise_ns);
  endtask

  // HEALTH COMMANDS
  task automatic health_setup(int unsigned group, bit [63:0] word);
    apb_write_ok(ADDR_HEALTH_GROUP, group);
    apb_write_ok(ADDR_HEALTH_WLO, word[31:0]);
    apb_write_ok(ADDR_HEALTH_WHI, word[63:32]);
    regs.write(ADDR_HEALTH_GROUP, group);
    regs.write(ADDR_HEALTH_WLO, word[31:0]);
    regs.write(ADDR_HEALTH_WHI, word[63:32]);
  endtask

  task automatic health_command_write();
    bit [31:0] unused;
    bit [63:0] word;
    bit err;
    int n;
    word = {regs.health_whi, regs.health_wlo};
    health.post_write(regs.health_group, word);
    apb(1, ADDR_HEALTH_CMD, 32'd2, unused, err);
    if (err)
      fail($sformatf("health write of group %0d completed with an error", regs.health_group));
    if (health.sweep_running())
      fail($sformatf("health write of group %0d completed before the clear and notice sweeps ended", regs.health_group));
    health.write_completed();
    n = 0;
    while (health.apb_busy()) begin
      edges(1);
      if (++n > 4000)
        fail($sformatf("health write of group %0d gave no notice", regs.health_group));
    end
  endtask

  task automatic health_write(int unsigned group, bit [63:0] word);
    health_setup(group, word);
    health_command_write();
  endtask

  task automatic health_read(int unsigned group);
    bit [31:0] lo, hi;
    if (health.group_waiting(group))
      fail("bench: health read of a group with actions in flight");
    apb_write_ok(ADDR_HEALTH_GROUP, group);
    regs.write(ADDR_HEALTH_GROUP, group);
    apb_write_ok(ADDR_HEALTH_CMD, 32'd1);
    apb_read_ok(ADDR_HEALTH_RLO, lo);
    apb_read_ok(ADDR_HEALTH_RHI, hi);
    regs.health_rlo = lo;
    regs.health_rhi = hi;
    if ({hi, lo} !== health.words[group])
      fail($sformatf("health word of group %0d reads %016h, expected %016h", group, {hi, lo}, health.words[group]));
  endtask

  // TAP
  bit tap_at_reset = 1;  // in Test-Logic-Reset, so the next sequence first steps to Run-Test/Idle

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Starts and ends in Run-Test/Idle. Bits go in and come out least significant first.
  task automatic tap_shift(bit instruction, int n, bit [63:0] in, output bit [63:0] out);
    bit unused, tdo;
    out = '0;
    if (tap_at_reset) begin
      tap_step(0, 0, unused);
      tap_at_reset = 0;
    end
    tap_step(1, 0, unused);
    if (instruction)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int b = 0; b < n; b++) begin
      tap_step(b == n - 1, in[b], tdo);
      out[b] = tdo;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] out;
    tap_shift(1, 4, {60'd0, code}, out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %04b, expected 0001", out[3:0]));
  endtask

  task automatic check_idcode();
    bit [63:0] out;
    tap_shift(0, 32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", out[31:0], IDCODE_VALUE));
  endtask

  // MEMORY BIST
  bit mbist_requested = 0;

  task automatic mbist_request(bit value);
    bit [63:0] out;
    tap_instruction(4'h8);
    tap_shift(0, 1, {63'd0, value}, out);
    if (out[0] !== mbist_requested)
      fail($sformatf("MBIST_CTRL captured %0b, expected the request %0b", out[0], mbist_requested));
    mbist_requested = value;
  endtask

  task automatic mbist_status(output bit [43:0] status);
    bit [63:0] out;
    tap_instruction(4'h9);
    tap_shift(0, 44, 64'd0, out);
    status = out[43:0];
  endtask

  // Arms the model for the sweeps after a test. Reports in flight must be served before them.
  function automatic void expect_bist_sweeps(longint unsigned request_edge);
    health.arm_sweep();
    slice_sweep_pending = 1;
    closed_from = request_edge + CLOSE_DELAY;
  endfunction

  // The first status is captured well inside the March run, so it must show busy.
  task automatic wait_bist_done(output bit [43:0] status);
    int n;
    n = 0;
    mbist_status(status);
    if (status[43:42] !== 2'b10)
      fail($sformatf("MBIST_STAT shows done %0b busy %0b while memory BIST runs", status[42], status[43]));
    do begin
      mbist_status(status);
      if (++n > 60)
        fail("memory BIST never reported done");
    end while (!status[42]);
  endtask

  task automatic wait_bist_active();
    bit [31:0] s;
    int n;
    n = 0;
    do begin
      apb_read_ok(ADDR_STATUS, s);
      if (++n > 400)
        fail("STATUS never showed memory BIST active");
    end while (!s[2]);
    if (s[0])
      fail($sformatf("STATUS 0x%08h shows ingress open during memory BIST", s));
  endtask

  // A core reset clears done in the core at once, while the TAP's synchronizer still shows it for two more
  // tck edges. Each run ends in done with the request held, and core_rst_n then falls lead_ns[k] before the
  // Capture-DR edge of MBIST_STAT, so that the capture sweeps those edges.
  task automatic fail_bits_at_core_reset(bit [43:0] want);
    real lead_ns[6] = '{4.0, 9.5, 21.0, 43.0, 68.5, 97.0};
    bit [43:0] status;
    bit [63:0] out;
    int unsigned under_done;
    under_done = 0;
    foreach (lead_ns[k]) begin
      mbist_request(1);
      expect_bist_sweeps(core_edge);
      wait_bist_done(status);
      if (status !== want)
        fail($sformatf("MBIST_STAT reads %011h after the test, expected %011h", status, want));
      wait_sweep("memory BIST before a core reset");
      tap_instruction(4'h9);

      // capture on the third tck edge from here
      fork
        tap_shift(0, 44, 64'd0, out);
        begin
          #(120.0 - lead_ns[k]);
          core_rst_n = 0;
          reset_edge = core_edge;
          core_in_reset = 1;
          edges(16);
          #0.37;
          core_release();
        end
      join
      if (out[42]) begin
        under_done++;
        if (out[41:0] !== want[41:0])
          fail($sformatf("MBIST_STAT captured %.1f ns after core_rst_n fell reads done with fail bits %011h, expected %011h: the fail bits must stay stable while done is set",
                         lead_ns[k], out[41:0], want[41:0]));
      end
      wait_sweep("core reset under memory BIST done");
      mbist_request(0);
    end
    if (under_done < 2)
      fail($sformatf("bench: only %0d captures of MBIST_STAT met done after the core reset fell", under_done));
    $display("%s: %0d of %0d captures of MBIST_STAT after a core reset under done still showed done", test_name,
             under_done, $size(lead_ns));
  endtask

  // RESETS
  task automatic core_reset_pulse(int length);
    core_rst_n = 0;
    reset_edge = core_edge;
    core_in_reset = 1;
    edges(length);
    #0.37;
    core_release();
  endtask

  function automatic void core_release();
    core_rst_n = 1;
    for (int i = 0; i < LANES; i++) begin
      expected[i].delete();
      slices[i].core_reset();
      last_valid[i] = 0;
      waiting_edges[i] = 0;
    end
    last_health_valid = 0;
    regs.reset();
    health.core_reset();
    slice_sweep_pending = 0;
    core_in_reset = 0;
    closed_from = core_edge;
  endfunction

  // apb_rst_n falls phase ns after an apb_clk edge and rises width ns later, before the second edge after the
  // fall. The setup phase is driven just after the rise, so it meets the first edge after it while the
  // slave's synchronous reset is still on its way in.
  task automatic apb_write_after_short_reset(real phase, real width, bit [11:0] addr, bit [31:0] wdata, output bit err);
    int n;
    if (phase + width > 19.5)
      fail("bench: a short APB reset must rise before the second apb_clk edge after its fall");
    @(posedge apb_clk);
    #(phase);
    apb_rst_n = 0;
    #(width);
    apb_rst_n = 1;
    #0.2;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = 1;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    n = 0;
    forever begin
      #0.1;
      if (apb_pready === 1'b1)
        break;
      @(negedge apb_clk);
      if (++n > APB_LIMIT)
        fail($sformatf("APB write of 0x%03h begun after a short apb_rst_n pulse never completed", addr));
    end
    err = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  // A read of ID whose pready is due on the edge `late` cycles after the usual one, with apb_rst_n falling
  // lead ns before that edge and rising width ns after the fall. The master gives the access up at the first
  // falling edge in the reset, as a bus reset requires.
  task automatic apb_read_cut_by_short_reset(int unsigned usual, int late, real lead, real width);
    @(negedge apb_clk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = ADDR_ID;
    @(negedge apb_clk);
    apb_penable = 1;
    repeat (int'(usual) + late - 1)
      @(negedge apb_clk);
    #(5.0 - lead);
    apb_rst_n = 0;
    fork
      begin
        #(width);
        apb_rst_n = 1;
      end
      begin
        @(negedge apb_clk);
        apb_psel    = 0;
        apb_penable = 0;
      end
    join
  endtask

  // TRAFFIC PROFILES
  function automatic profile_t quiet_profile();
    profile_t p;
    p.on = 0;
    p.valid_pct = 100;
    p.send_pct = 0;
    p.loss_pct = 0;
    p.reserved_pct = 0;
    p.conn_lo = 0;
    p.conn_hi = CONNECTIONS - 1;
    p.paths = 8'hFF;
    p.group_lo = 0;
    p.group_hi = GROUPS - 1;
    p.bytes_lo = 512;
    p.bytes_hi = 9000;
    p.mark_pct = 20;
    p.rtt_lo = 20 * 256;
    p.rtt_hi = 40 * 256 + 255;
    p.wide_rtt_pct = 0;
    p.burst_pct = 0;
    return p;
  endfunction

  // ACKs that remove nothing: the smoothed RTT cannot pass the minimum by DELAY_LIMIT.
  function automatic profile_t ack_profile();
    profile_t p;
    p = quiet_profile();
    p.on = 1;
    return p;
  endfunction

  function automatic profile_t mixed_profile(int lane);
    profile_t p;
    p = quiet_profile();
    p.on = 1;
    p.valid_pct = 70;
    p.send_pct = 30;
    p.loss_pct = 12;
    p.reserved_pct = 3;
    p.conn_lo = 8 * lane;
    p.conn_hi = 8 * lane + 7;
    p.bytes_lo = 0;
    p.bytes_hi = (1 << 20) - 1;
    p.mark_pct = 30;
    p.wide_rtt_pct = 8;
    p.rtt_lo = 10 * 256;
    p.rtt_hi = 30 * 256;
    p.burst_pct = 2;
    return p;
  endfunction

  function automatic item_t make_item(int unsigned kind, int unsigned conn, int unsigned path, int unsigned group,
                                      int unsigned bytes, int unsigned marked, int unsigned rtt, int unsigned gap);
    event_t e;
    item_t  it;
    e.kind = kind;
    e.conn = conn;
    e.path = path;
    e.group = group;
    e.bytes = bytes;
    e.marked = marked;
    e.rtt = rtt;
    it.data = encode_event(e, {rng.next(), rng.next()});
    it.gap = gap;
    return it;
  endfunction

  task automatic push(int lane, int unsigned kind, int unsigned conn, int unsigned path, int unsigned group,
                      int unsigned bytes, int unsigned marked, int unsigned rtt, int unsigned gap);
    script[lane].push_back(make_item(kind, conn, path, group, bytes, marked, rtt, gap));
  endtask

  function automatic longint unsigned total_accepted();
    longint unsigned n;
    n = 0;
    for (int i = 0; i < LANES; i++)
      n += accepted[i];
    return n;
  endfunction

  // One event on every connection of every lane shows the state the sweep left.
  task automatic touch_every_connection(int unsigned kind);
    for (int i = 0; i < LANES; i++)
      for (int c = 0; c < CONNECTIONS; c++)
        push(i, kind, c, c % PATHS, rng.below(GROUPS), rng.range(100, 5000), 0, 25 * 256, 0);
    drain("touch every connection");
  endtask

  // START
  task automatic start();
    #40;
    trst_n = 1;
    tap_at_reset = 1;
    #15.3;
    apb_rst_n = 1;
    apb_watch = 1;
    #18.07;
    core_release();
    wait_sweep("start");
  endtask

  // TESTS
  task automatic test_workload();
    longint unsigned first, count_a, count_b;
    real rate_a, rate_b;
    int unsigned window;
    window = 2000;
    start();

    // isolated events for latency
    measure_latency = 1;
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i < LANES; i++)
        push(i, k % 3 == 2 ? KIND_SEND : KIND_ACK, rng.below(CONNECTIONS), rng.below(PATHS), rng.below(GROUPS),
             rng.range(64, 9000), 0, 25 * 256, 0);
      edges(40);
    end
    drain("latency");
    measure_latency = 0;

    // sustained ACKs
    for (int i = 0; i < LANES; i++)
      profile[i] = ack_profile();
    edges(300);
    first = total_accepted();
    edges(window);
    count_a = total_accepted() - first;
    rate_a = real'(count_a) / window;

    // sustained with removals, so that drop reports and notices flow
    for (int i = 0; i < LANES; i++)
      profile[i].burst_pct = 3;
    edges(100);
    first = total_accepted();
    edges(window);
    count_b = total_accepted() - first;
    rate_b = real'(count_b) / window;
    settle("workload");

    for (int s = 0; s < LANES; s++)
      if (health.notices_matched[s] == 0)
        fail($sformatf("slice %0d sent no drop report that gave a notice in the sustained run", s));
    $display("workload: %0d ACK events in %0d cycles (%.3f a cycle), %0d events with drop reports (%.3f a cycle), %0d notices",
             count_a, window, rate_a, count_b, rate_b, notices_seen);
    $display("FIGURE events_per_cycle %.3f", rate_a < rate_b ? rate_a : rate_b);
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  task automatic test_random();
    start();
    for (int i = 0; i < LANES; i++) begin
      profile[i] = mixed_profile(i);
      ready_pct[i] = 40 + 15 * i;
    end
    health_ready_pct = 45;
    edges(5000);
    for (int i = 0; i < LANES; i++)
      profile[i].on = 0;
    edges(300);
    all_ready();
    settle("random");
    for (int g = 0; g < 12; g++)
      health_read(rng.below(GROUPS));

    // limits of the configuration: no strike rule, no wait to rejoin, tiny and saturated windows, extreme shifts
    for (int corner = 0; corner < 4; corner++) begin
      case (corner)
        0: begin
          set_register(ADDR_STRIKE_LIMIT, 0);
          set_register(ADDR_REJOIN, 0);
          set_register(ADDR_SHIFTS, 32'h000);
          set_register(ADDR_DELAY_LIMIT, 0);
        end
        1: begin
          set_register(ADDR_STRIKE_LIMIT, 1);
          set_register(ADDR_REJOIN, 1);
          set_register(ADDR_SHIFTS, 32'h777);
          set_register(ADDR_AI_GAIN, 32'hFFFF);
          set_register(ADDR_INIT_WINDOW, 32'hF_FFFF);
          set_register(ADDR_MIN_WINDOW, 32'hF_FFFF);
        end
        2: begin
          set_register(ADDR_STRIKE_LIMIT, 2);
          set_register(ADDR_SHIFTS, 32'h516);
          set_register(ADDR_INIT_WINDOW, 16);
          set_register(ADDR_MIN_WINDOW, 1);
        end
        default: begin
          set_register(ADDR_DELAY_LIMIT, 255);
          set_register(ADDR_REJOIN, 255);
          set_register(ADDR_INIT_WINDOW, 32'h7_0000);
          set_register(ADDR_MIN_WINDOW, 32'h800);
        end
      endcase
      for (int i = 0; i < LANES; i++)
        for (int c = 8 * i; c < 8 * i + 8; c++)
          conn_init(i, c);
      for (int i = 0; i < LANES; i++) begin
        profile[i] = mixed_profile(i);
        ready_pct[i] = 70;
      end
      health_ready_pct = 70;
      edges(1200);
      all_ready();
      settle("configuration limits");
      for (int i = 0; i < LANES; i++) begin
        conn_read(i, 8 * i + corner, 0);
        conn_read(i, 8 * i + corner, 1);
      end
    end
    set_reset_config();
    $display("random: %0d %0d %0d %0d events, %0d notices", accepted[0], accepted[1], accepted[2], accepted[3], notices_seen);
  endtask

  // Windows that swing every event, so that a reciprocal off by one event shows in the weights.
  task automatic small_windows();
    set_register(ADDR_AI_GAIN, 32'h4000);
    set_register(ADDR_INIT_WINDOW, 32'd4096);
    set_register(ADDR_MIN_WINDOW, 32'd256);
  endtask

  task automatic test_trains();
    int unsigned conn;
    start();
    small_windows();
    for (int i = 0; i < LANES; i++)
      for (int c = 0; c < 16; c++)
        conn_init(i, c);
    drain("inits");

    // back to back on one connection
    for (int k = 0; k < 40; k++)
      push(0, k % 4 == 3 ? KIND_LOSS : KIND_ACK, 3, k % PATHS, 11, 2000 + 500 * k, 0, 20 * 256, 0);

    // the same with gaps around FWD_DEPTH
    for (int k = 0; k < 40; k++)
      push(1, k % 4 == 3 ? KIND_LOSS : KIND_ACK, 3, k % PATHS, 12, 2000 + 500 * k, 0, 20 * 256, rng.range(1, 2 * FWD_DEPTH));

    // two connections interleaved, so that the lag counts the other one's events
    for (int k = 0; k < 48; k++)
      push(2, k % 5 == 4 ? KIND_LOSS : KIND_ACK, 3 + k % 2, (k / 2) % PATHS, 13, 3000 + 97 * k, 0, 20 * 256, 0);

    // other connections between events of one, at FWD_DEPTH - 1, FWD_DEPTH and FWD_DEPTH + 1
    for (int k = 0; k < 30; k++) begin
      push(3, k % 3 == 2 ? KIND_LOSS : KIND_ACK, 5, k % PATHS, 14, 6000, 0, 20 * 256, 0);
      for (int f = 0; f < FWD_DEPTH - 2 + k % 3; f++)
        push(3, KIND_SEND, 6 + f % 4, f % PATHS, 14, 1500, 0, 0, 0);
    end
    drain("trains");
    conn_read(0, 3, 0);
    conn_read(1, 3, 0);
    conn_read(2, 4, 0);
    conn_read(3, 5, 0);

    // smoothing order with a faster weight step
    set_register(ADDR_SHIFTS, 32'h134);
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < 24; k++)
        push(i, k % 3 == 0 ? KIND_LOSS : KIND_ACK, 7, (k * 3) % PATHS, 15, 9000 - 300 * k, 0, 20 * 256, i == 1 ? k % 3 : 0);
    drain("smoothing");
    set_register(ADDR_SHIFTS, 32'h234);

    // two removals back to back on paths 2 and 6, both one strike short
    set_register(ADDR_REJOIN, 32'd20);
    conn = 10;
    for (int i = 0; i < LANES; i++) begin
      push(i, KIND_LOSS, conn, 2, 100 + i, 1000, 0, 0, 0);
      push(i, KIND_LOSS, conn, 2, 100 + i, 1000, 0, 0, 0);
      push(i, KIND_LOSS, conn, 6, 100 + i, 1000, 0, 0, 0);
      push(i, KIND_LOSS, conn, 6, 100 + i, 1000, 0, 0, 3);
      push(i, KIND_LOSS, conn, 2, 100 + i, 1000, 0, 0, i);
      push(i, KIND_LOSS, conn, 6, 100 + i, 1000, 0, 0, 0);
    end
    drain("back-to-back removals");
    for (int i = 0; i < LANES; i++) begin
      conn_read(i, conn, 0);
      conn_read(i, conn, 1);
      if (slices[i].conns[conn].mask != 8'hBB)
        fail("bench: the back-to-back losses did not remove paths 2 and 6 in the model");
    end

    // rejoin count under a back-to-back train, then re-admission on its last event
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < 19; k++)
        push(i, k % 2 ? KIND_SEND : KIND_ACK, conn, k % 2 ? 2 : 0, 100 + i, 800, 0, 20 * 256, 0);
    drain("rejoin train");
    for (int i = 0; i < LANES; i++)
      conn_read(i, conn, 0);
    for (int i = 0; i < LANES; i++)
      push(i, KIND_ACK, conn, 1, 100 + i, 800, 0, 20 * 256, 0);
    drain("re-admission");
    for (int i = 0; i < LANES; i++) begin
      conn_read(i, conn, 0);
      if (slices[i].conns[conn].mask != 8'hFF)
        fail("bench: the rejoin train did not re-admit in the model");
    end
    settle("trains");
    for (int i = 0; i < LANES; i++)
      health_read(100 + i);
  endtask

  task automatic test_storms();
    int unsigned group;
    start();
    set_register(ADDR_REJOIN, 32'd6);
    for (int i = 0; i < LANES; i++)
      ready_pct[i] = 85;
    health_ready_pct = 60;

    // loss storm of three losses in a row on one path of each connection
    for (int c = 0; c < 24; c++)
      for (int i = 0; i < LANES; i++) begin
        group = 16 + 4 * c + i;
        push(i, KIND_ACK, c, (c + 1) % PATHS, group, 3000, 0, 20 * 256, 0);
        push(i, KIND_LOSS, c, c % PATHS, group, 1500, 0, 0, 0);
        push(i, KIND_LOSS, c, c % PATHS, group, 1500, 0, 0, 0);
        push(i, KIND_LOSS, c, c % PATHS, group, 1500, 0, 0, c % 4);
      end
    drain("loss storm");

    // late ACKs, losses and sends on the removed paths change only in-flight bytes and the rejoin counter
    for (int c = 0; c < 24; c++)
      for (int i = 0; i < LANES; i++) begin
        push(i, KIND_SEND, c, c % PATHS, 16 + 4 * c + i, 4000, 0, 0, 0);
        push(i, KIND_ACK, c, c % PATHS, 16 + 4 * c + i, 2000, 2000, 60000, 0);
        push(i, KIND_LOSS, c, c % PATHS, 16 + 4 * c + i, 1000, 0, 0, 0);
      end
    drain("late events");
    for (int i = 0; i < LANES; i++) begin
      conn_read(i, 5, 0);
      conn_read(i, 5, 1);
    end

    // re-admission after REJOIN_EVENTS events, then removal of another path by delay
    for (int c = 0; c < 24; c++)
      for (int i = 0; i < LANES; i++) begin
        push(i, KIND_SEND, c, (c + 2) % PATHS, 200 + c, 3000, 0, 0, 0);
        push(i, KIND_SEND, c, (c + 3) % PATHS, 200 + c, 3000, 0, 0, 0);
        push(i, KIND_ACK, c, (c + 4) % PATHS, 200 + c, 3000, 0, 10 * 256, 0);
      end
    drain("rejoin");
    for (int c = 0; c < 24; c++)
      for (int i = 0; i < LANES; i++) begin
        push(i, KIND_ACK, c, (c + 5) % PATHS, 300 + 4 * c + i, 2500, 0, 8 * 256, 0);
        for (int k = 0; k < 6; k++)
          push(i, KIND_ACK, c, (c + 5) % PATHS, 300 + 4 * c + i, 2500, 100, 250 * 256, 0);
      end
    drain("delay storm");

    // mixed storm on few connections, so removals, re-admissions and hazards meet
    for (int i = 0; i < LANES; i++) begin
      profile[i] = mixed_profile(i);
      profile[i].loss_pct = 30;
      profile[i].wide_rtt_pct = 30;
      profile[i].conn_hi = profile[i].conn_lo + 3;
      profile[i].group_lo = 0;
      profile[i].group_hi = 15;
    end
    edges(2500);
    all_ready();
    settle("storms");
    for (int s = 0; s < LANES; s++)
      if (health.notices_matched[s] == 0)
        fail($sformatf("no notice came from the drop reports of slice %0d", s));
    for (int i = 0; i < LANES; i++) begin
      conn_read(i, 1, 0);
      conn_read(i, 1, 1);
    end
    for (int g = 16; g < 24; g++)
      health_read(g);
    health_read(300);
    health_read(303);
    $display("storms: %0d notices, reports served %0d %0d %0d %0d", notices_seen,
             health.reports_served[0], health.reports_served[1], health.reports_served[2], health.reports_served[3]);
  endtask

  // About 1% of the packets marked, each ACK covering 512 bytes, on a 64 KB path window with no increase.
  task automatic test_ecn();
    longint unsigned window_before, after;
    real dctcp, drop;
    int unsigned n;
    int unsigned marked[3] = '{5, 15, 26};
    bit [63:0] seen[3], want[3];
    longint fraction, acks, window, average, cut;
    start();
    set_register(ADDR_AI_GAIN, 0);

    // steady fraction in every ACK
    // With AI_GAIN at 0, a 512-byte ACK lowers the path window by exactly the average it finds, so the
    // average is read as the fall of W in word A. The words are compared with the model only after the
    // average and the cut have been judged, so that a wrong average is reported as such.
    conn_init(0, 10);
    drain("init");
    foreach (marked[i]) begin
      fraction = ecn_fraction(512, marked[i]);
      for (int k = 0; k < 16; k++)
        push(0, KIND_ACK, 10, 0, 40, 512, marked[i], 25 * 256, 0);
      conn_fetch(0, 10, 0, seen[0], want[0]);
      push(0, KIND_ACK, 10, 0, 40, 512, marked[i], 25 * 256, 0);
      conn_fetch(0, 10, 0, seen[1], want[1]);
      window = longint'(seen[1][22:0]) - 7 * 65536;
      acks = (window + 511) / 512;
      for (int k = 0; k < acks; k++)
        push(0, KIND_ACK, 10, 0, 40, 512, marked[i], 25 * 256, 0);
      conn_fetch(0, 10, 0, seen[2], want[2]);
      drain("steady marking");

      average = longint'(seen[0][22:0]) - longint'(seen[1][22:0]);
      cut = longint'(seen[1][22:0]) - longint'(seen[2][22:0]);
      dctcp = real'(window) * fraction / 512.0;
      $display("ecn: %0d of every 512 bytes marked (%.2f%%, e = %0d/256): average %0d/256 after 16 ACKs, path window %0d -> %0d bytes over %0d ACKs (%0d less), DCTCP figure %.0f less",
               marked[i], 100.0 * marked[i] / 512, fraction, average, window, window - cut, acks, cut, dctcp);
      if (average + 1 < fraction || average > fraction + 1)
        fail($sformatf("%0d of every 512 bytes marked (e = %0d/256) left the ECN average at %0d/256 after 16 ACKs",
                       marked[i], fraction, average));
      if (cut + acks < acks * fraction || cut > acks * (fraction + 1))
        fail($sformatf("%0d ACKs with %0d of every 512 bytes marked (e = %0d/256) cut the path window by %0d bytes, not %0d +- %0d",
                       acks, marked[i], fraction, cut, acks * fraction, acks));
      for (int j = 0; j < 3; j++)
        conn_compare(0, 10, 0, seen[j], want[j]);
    end

    // 1% of packets fully marked
    conn_init(0, 9);
    drain("init");
    n = 0;
    for (int w = 0; w < 3; w++) begin
      window_before = slices[0].conns[9].total - 7 * 65536;
      for (int k = 0; k < 65536 / 512; k++) begin
        push(0, KIND_ACK, 9, 0, 40, 512, n % 100 == 99 ? 512 : 0, 25 * 256, 0);
        n++;
      end
      drain("ecn window");
      conn_read(0, 9, 0);
      after = slices[0].conns[9].total - 7 * 65536;
      dctcp = window_before * (1.0 - 0.01 / 2);
      drop = 100.0 * (real'(window_before) - real'(after)) / window_before;
      $display("ecn: window %0d of ACKs at 1%% marking: path window %0d -> %0d bytes (%.2f%% less), DCTCP figure %.0f (0.50%% less)",
               w + 1, window_before, after, drop, dctcp);
      if (drop > 1.0 || after > window_before)
        fail($sformatf("one window of ACKs at 1%% marking took the window from %0d to %0d bytes", window_before, after));
    end
  endtask

  task automatic test_backpressure();
    longint unsigned taken_before[LANES];
    int unsigned hold;
    hold = 400;
    start();
    for (int i = 0; i < LANES; i++)
      profile[i] = ack_profile();
    edges(200);
    for (int held = 0; held < LANES; held++) begin
      ready_pct[held] = 0;
      edges(40);
      for (int i = 0; i < LANES; i++)
        taken_before[i] = accepted[i];
      edges(hold);
      for (int i = 0; i < LANES; i++)
        if (i != held && accepted[i] - taken_before[i] != hold)
          fail($sformatf("lane %0d took %0d events in %0d cycles while only wu%0d_ready was held", i, accepted[i] - taken_before[i], hold, held));
      ready_pct[held] = 100;
      edges(100);
    end

    // a drop storm against a held notice port
    for (int i = 0; i < LANES; i++)
      profile[i].burst_pct = 20;
    health_ready_pct = 0;
    edges(1500);
    health_ready_pct = 100;
    edges(300);
    health_ready_pct = 30;
    edges(600);
    all_ready();
    settle("backpressure");

    // connection commands behind events held at the pin
    command_behind_held_events(1, 33, OP_READ_B, 200);
    command_behind_held_events(2, 64, OP_INIT, 350);
    command_behind_held_events(0, 5, OP_READ_B, 600);
    command_behind_held_events(3, 127, OP_INIT, 550);
    command_behind_held_events(2, 64, OP_READ_B, 420);
    $display("backpressure: %0d %0d %0d %0d events, %0d notices", accepted[0], accepted[1], accepted[2], accepted[3], notices_seen);
  endtask

  task automatic test_apb();
    bit [31:0] data, unused;
    bit err;
    bit [11:0] unmapped[9];
    bit [11:0] writable[7];
    bit [31:0] pattern;
    unmapped = '{12'h008, 12'h00C, 12'h02C, 12'h048, 12'h04C, 12'h05C, 12'h070, 12'h400, 12'hFFC};
    writable = '{ADDR_AI_GAIN, ADDR_SHIFTS, ADDR_STRIKE_LIMIT, ADDR_DELAY_LIMIT, ADDR_REJOIN, ADDR_INIT_WINDOW, ADDR_MIN_WINDOW};
    start();

    // reset values
    for (bit [11:0] a = 0; a < 12'h070; a += 4)
      if (kcc_regs_model::mapped(a) && !kcc_regs_model::write_only(a))
        check_register(a);
    apb(0, ADDR_HEALTH_CMD, 0, data, err);
    if (err)
      fail("a read of HEALTH_CMD completed with an error");
    apb(0, ADDR_CONN_CMD, 0, data, err);
    if (err)
      fail("a read of CONN_CMD completed with an error");

    // read and write, with unused bits
    foreach (writable[k]) begin
      for (int v = 0; v < 3; v++) begin
        pattern = v == 0 ? 32'hFFFF_FFFF : v == 1 ? 32'h5A5A_A5A5 : rng.next();
        set_register(writable[k], pattern);
        check_register(writable[k]);
      end
    end
    apb_write_ok(ADDR_HEALTH_GROUP, 32'hFFFF_FFFF);
    regs.write(ADDR_HEALTH_GROUP, 32'hFFFF_FFFF);
    apb_write_ok(ADDR_HEALTH_WLO, 32'h1234_5678);
    regs.write(ADDR_HEALTH_WLO, 32'h1234_5678);
    apb_write_ok(ADDR_HEALTH_WHI, 32'h9ABC_DEF0);
    regs.write(ADDR_HEALTH_WHI, 32'h9ABC_DEF0);
    check_register(ADDR_HEALTH_GROUP);
    check_register(ADDR_HEALTH_WLO);
    check_register(ADDR_HEALTH_WHI);
    check_register(ADDR_AI_GAIN | 12'h003);
    set_reset_config();

    // read-only registers ignore writes
    foreach (unmapped[k]) begin
      apb(0, unmapped[k], 0, data, err);
      if (!err || data !== 0)
        fail($sformatf("read of unmapped 0x%03h gave error %0b data 0x%08h", unmapped[k], err, data));
      apb(1, unmapped[k], 32'hFFFF_FFFF, unused, err);
      if (!err)
        fail($sformatf("write of unmapped 0x%03h completed without an error", unmapped[k]));
    end
    for (bit [11:0] a = 0; a < 12'h070; a += 4)
      if (kcc_regs_model::mapped(a) && !kcc_regs_model::write_only(a) && a != ADDR_HEALTH_GROUP && a != ADDR_HEALTH_WLO && a != ADDR_HEALTH_WHI) begin
        bit writable_register;
        writable_register = 0;
        foreach (writable[k])
          if (writable[k] == a)
            writable_register = 1;
        if (!writable_register) begin
          apb(1, a, 32'hFFFF_FFFF, unused, err);
          if (err)
            fail($sformatf("write of read-only 0x%03h completed with an error", a));
        end
      end
    for (bit [11:0] a = 0; a < 12'h070; a += 4)
      if (kcc_regs_model::mapped(a) && !kcc_regs_model::write_only(a))
        check_register(a);

    // command codes that complete with an error
    apb(1, ADDR_HEALTH_CMD, 0, unused, err);
    if (!err)
      fail("HEALTH_CMD code 0 completed without an error");
    apb(1, ADDR_HEALTH_CMD, 3, unused, err);
    if (!err)
      fail("HEALTH_CMD code 3 completed without an error");
    apb(1, ADDR_CONN_CMD, {9'd0, 7'd5, 8'd0, 8'd0}, unused, err);
    if (!err)
      fail("CONN_CMD op 0 completed without an error");

    // reserved events
    for (int i = 0; i < LANES; i++)
      for (int k = 0; k < 3 + 2 * i; k++)
        push(i, KIND_RESERVED, k, 0, 0, 100, 0, 0, k % 2);
    drain("reserved");
    for (int s = 0; s < LANES; s++)
      check_register(ADDR_RESERVED0 + 4 * s);

    // health table access
    health_read(37);
    health_write(37, 64'h8001_0203_8405_0607);
    health_read(37);
    health_write(37, 64'h0001_0203_8405_0607);
    health_read(37);
    health_write(511, 64'hFFFF_FFFF_FFFF_FFFF);
    health_read(511);
    health_read(0);

    // a drop report and an APB write on one group, in either order
    for (int k = 0; k < 4; k++) begin
      health_setup(300 + k, 64'h0000_0000_0080_0000);
      for (int j = 0; j < 3; j++)
        push(2, KIND_LOSS, 20 + k, 3, 300 + k, 100, 0, 0, 0);
      edges(4 * k);
      health_command_write();
      settle("health race");
      health_read(300 + k);
    end

    // commands in order with events on the same connection
    for (int k = 0; k < 6; k++)
      push(1, k % 2 ? KIND_SEND : KIND_ACK, 9, k, 60, 1200, 0, 4 * 256, 0);
    conn_read(1, 9, 0);
    push(1, KIND_ACK, 9, 6, 60, 1200, 0, 4 * 256, 0);
    push(1, KIND_LOSS, 9, 7, 60, 1200, 0, 4 * 256, 0);
    conn_read(1, 9, 1);
    conn_read(1, 9, 0);

    // slot reuse, where a longer RTT after INIT must remove nothing
    set_register(ADDR_INIT_WINDOW, 32'd32768);
    conn_init(1, 9);
    conn_read(1, 9, 0);
    conn_read(1, 9, 1);
    for (int k = 0; k < 40; k++)
      push(1, KIND_ACK, 9, k % PATHS, 61, 1500, 0, 70 * 256 + 13 * k, k % 3);
    push(1, KIND_SEND, 9, 0, 61, 1500, 0, 0, 0);
    conn_read(1, 9, 0);
    conn_read(1, 9, 1);
    drain("slot reuse");
    if (slices[1].conns[9].mask != 8'hFF)
      fail("bench: the reused slot lost a path in the model");
    set_reset_config();
    check_register(ADDR_STATUS);
    check_register(ADDR_CONN_RLO);
    check_register(ADDR_CONN_RHI);
    check_register(ADDR_HEALTH_RLO);
    check_register(ADDR_HEALTH_RHI);
  endtask

  task automatic test_resets();
    bit [31:0] data, unused;
    bit err;
    longint unsigned taken_before[LANES];
    real short_phase[9] = '{1.5, 4.0, 6.5, 8.5, 2.5, 9.0, 1.5, 5.5, 8.0};
    real short_width[9] = '{5.5, 9.0, 12.0, 6.0, 14.5, 10.5, 9.5, 7.0, 11.0};
    int unsigned usual;
    start();

    // core reset in the middle of traffic
    for (int i = 0; i < LANES; i++)
      profile[i] = mixed_profile(i);
    edges(700);
    #0.21;
    core_rst_n = 0;
    reset_edge = core_edge;
    core_in_reset = 1;

    // once the reset has crossed to apb_clk, an access is refused at once
    edges(60);
    apb(0, ADDR_ID, 0, data, err);
    if (!err || apb_wait_cycles > AT_ONCE)
      fail($sformatf("an APB access during the core reset gave error %0b after %0d wait cycles", err, apb_wait_cycles));
    edges(20);
    health_ready_pct = 0;
    #0.43;
    core_release();

    // first cycle after the release: events on every lane, an access and a TAP shift
    for (int i = 0; i < LANES; i++) begin
      profile[i] = ack_profile();
      profile[i].conn_hi = 15;
    end
    fork
      begin
        apb(0, ADDR_ID, 0, data, err);
        if (!err && data !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the core reset gave 0x%08h", data));
      end
      check_idcode();
    join
    do
      apb(0, ADDR_STATUS, 0, data, err);
    while (err);
    if (data !== 32'h2)
      fail($sformatf("STATUS reads 0x%08h while the notice sweep is held, expected 0x00000002", data));
    health_ready_pct = 100;
    wait_sweep("core reset");
    drain("after core reset");

    // no word from before the reset, then a drop report and a health write in the first cycles
    touch_every_connection(KIND_SEND);
    core_reset_pulse(12);
    for (int i = 0; i < LANES; i++) begin
      push(i, KIND_LOSS, 40 + i, 1, 200, 100, 0, 0, 0);
      push(i, KIND_LOSS, 40 + i, 1, 200, 100, 0, 0, 0);
      push(i, KIND_LOSS, 40 + i, 1, 200, 100, 0, 0, 0);
    end
    do
      apb(1, ADDR_HEALTH_GROUP, 32'd202, unused, err);
    while (err);
    regs.write(ADDR_HEALTH_GROUP, 32'd202);
    apb_write_ok(ADDR_HEALTH_WLO, 32'h0);
    apb_write_ok(ADDR_HEALTH_WHI, 32'h0080_0000);
    regs.write(ADDR_HEALTH_WLO, 32'h0);
    regs.write(ADDR_HEALTH_WHI, 32'h0080_0000);
    if (!health.sweep_running())
      fail("bench: the health write after the core reset came too late to meet the sweeps");
    health_command_write();
    settle("after second core reset");
    health_read(200);
    health_read(202);
    touch_every_connection(KIND_ACK);

    // APB reset in the middle of an INIT command, with traffic on the other lanes
    for (int i = 0; i < 3; i++)
      profile[i] = mixed_profile(i);
    edges(100);
    optional_init_lane = 3;
    optional_init_conn = 17;
    optional_init_seen = 0;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = ADDR_CONN_CMD;
    apb_pwdata = {9'd0, 7'd17, 6'd0, 2'd3, 6'd0, OP_INIT[1:0]};
    @(negedge apb_clk);
    apb_penable = 1;
    @(negedge apb_clk);
    @(negedge apb_clk);
    #1.3;
    apb_rst_n = 0;
    for (int i = 0; i < LANES; i++)
      taken_before[i] = accepted[i];
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    repeat (6) begin
      @(negedge apb_clk);
      if (apb_pready !== 1'b0)
        fail("apb_pready is high in APB reset");
    end
    #2.1;
    apb_rst_n = 1;
    fork
      begin
        apb_read_ok(ADDR_ID, data);
        if (data !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the APB reset gave 0x%08h", data));
      end
      check_idcode();
    join
    for (int i = 0; i < 3; i++)
      if (accepted[i] == taken_before[i])
        fail($sformatf("lane %0d stopped during the APB reset", i));
    edges(600);
    drain("APB reset");
    $display("resets: the INIT cut by the APB reset was carried out %0d times", optional_init_seen);
    optional_init_lane = -1;
    conn_read(3, 17, 1);

    // accesses begun right after short APB resets, with traffic on lanes 0 to 2
    // A second store of the same word changes nothing, so each health write has a drop report on its group
    // timed to land between the write and any second store of it.
    for (int i = 0; i < 3; i++) begin
      profile[i] = ack_profile();
      profile[i].conn_hi = 99;
    end
    foreach (short_phase[k]) begin
      expect_t x;
      int unsigned group, conn, path;
      bit [63:0] word;
      wait_lane_quiet(3);
      if (k < 6) begin
        conn = 20 + k;
        x.data = slices[3].init_command(conn);
        x.edge_at = core_edge;
        x.cause = '0;
        expected[3].push_back(x);
        once_lane = 3;
        once_conn = conn;
        once_seen = 0;
        apb_write_after_short_reset(short_phase[k], short_width[k], ADDR_CONN_CMD,
                                    {9'd0, conn[6:0], 6'd0, 2'd3, 6'd0, OP_INIT[1:0]}, err);
        if (err)
          fail("INIT begun in the first apb_clk cycle after a short apb_rst_n pulse completed with an error");
        while (once_seen == 0)
          edges(1);
      end else begin
        group = 400 + k;
        conn = 100 + k;
        path = k % PATHS;
        word = '0;
        word[8 * ((path + 4) % PATHS) + 7] = 1'b1;
        health_setup(group, word);
        push(2, KIND_LOSS, conn, path, group, 1000, 0, 0, 0);
        push(2, KIND_LOSS, conn, path, group, 1000, 0, 0, 0);
        while (script[2].size() > 0)
          edges(1);
        health.post_write(group, word);
        once_group = group;
        fork
          apb_write_after_short_reset(short_phase[k], short_width[k], ADDR_HEALTH_CMD, 32'd2, err);
          begin
            @(posedge apb_rst_n);
            @(posedge apb_clk);
            edges(10);
            push(2, KIND_LOSS, conn, path, group, 1000, 0, 0, 0);
          end
        join
        if (err)
          fail("health write begun in the first apb_clk cycle after a short apb_rst_n pulse completed with an error");
        health.write_completed();
        while (health.group_waiting(group))
          edges(1);
      end
      edges(150);
      once_lane = -1;
      once_group = -1;
    end
    settle("short APB resets");
    for (int k = 6; k < 9; k++)
      health_read(400 + k);
    for (int k = 0; k < 6; k++)
      conn_read(3, 20 + k, 0);

    // reads that complete just as a short APB reset falls, under the pready watch
    apb_read_ok(ADDR_ID, data);
    usual = apb_wait_cycles;
    for (int late = -1; late <= 1; late++) begin
      apb_read_cut_by_short_reset(usual, late, 2.5 + late, 8.0 + 2 * late);
      repeat (8)
        @(negedge apb_clk);
      apb_read_ok(ADDR_ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("ID read after a short APB reset gave 0x%08h", data));
    end

    // TAP reset in the middle of traffic, then a shift in the first tck cycle
    for (int i = 0; i < LANES; i++)
      profile[i] = ack_profile();
    tap_instruction(4'hF);
    edges(50);
    for (int i = 0; i < LANES; i++)
      taken_before[i] = accepted[i];
    #3.7;
    trst_n = 0;
    edges(200);
    trst_n = 1;
    tap_at_reset = 1;
    for (int i = 0; i < LANES; i++)
      if (accepted[i] - taken_before[i] < 200)
        fail($sformatf("lane %0d slowed during the TAP reset", i));
    fork
      check_idcode();
      begin
        apb_read_ok(ADDR_ID, data);
        if (data !== ID_VALUE)
          fail("ID read after the TAP reset is wrong");
      end
    join
    tap_instruction(4'h1);
    settle("TAP reset");

    // core reset while an access is in flight
    // The reset falls 12 ns into the access, inside the window where the interface leaves the
    // outcome free. Either way the write must not be replayed once the core leaves reset.
    for (int i = 0; i < LANES; i++)
      profile[i] = mixed_profile(i);
    edges(300);
    fork
      begin
        apb(1, ADDR_HEALTH_GROUP, 32'd5, unused, err);
        $display("access in flight at the core reset completed with pslverr=%0d", err);
      end
      begin
        repeat (2) @(negedge apb_clk);
        #2.3;
        core_rst_n = 0;
        reset_edge = core_edge;
        core_in_reset = 1;
      end
    join
    edges(20);
    #0.43;
    core_release();
    wait_sweep("core reset with an access in flight");
    apb_read_ok(ADDR_HEALTH_GROUP, data);
    if (data !== 32'd0)
      fail("the access in flight at the core reset was replayed after it");
    settle("resets");

    // access set up just after the core reset falls
    // The setup phase starts 0.6 ns after the fall, while the slave still sees the core alive and sends
    // the request. The access must end with an error while the reset is held and must not take effect.
    @(posedge apb_clk);
    #4.4;
    core_rst_n = 0;
    reset_edge = core_edge;
    core_in_reset = 1;
    fork
      begin
        apb(1, ADDR_HEALTH_GROUP, 32'd9, unused, err);
        if (!err || !core_in_reset)
          fail($sformatf("an access begun after the core reset fell completed with pslverr=%0b, core reset still held %0b",
                         err, core_in_reset));
        if (apb_wait_cycles <= AT_ONCE)
          fail("bench: the access after the core reset fell was refused at once, so it never reached the core");
      end
      begin
        edges(200);
        #0.43;
        core_release();
      end
    join
    wait_sweep("access after the core reset fell");
    apb_read_ok(ADDR_HEALTH_GROUP, data);
    if (data !== 32'd0)
      fail("the access begun after the core reset fell took effect");
  endtask

  task automatic test_tap();
    bit [63:0] out;
    bit [43:0] status, want;
    if (fault_bit > 41)
      fail("tap takes +fault_bit=N for a macro (0 to 41) with +ram_fault=<its instance>, or neither");
    start();

    // TAP reset with tck stopped, then IDCODE on the first sequence
    tap_logic_reset();
    tap_instruction(4'hF);
    @(negedge tck);
    tck_running = 0;
    tap_tms = 0;
    #100;
    trst_n = 0;
    #150;
    trst_n = 1;
    tap_at_reset = 1;
    #100;
    tck_running = 1;
    check_idcode();

    // BYPASS for its own code and every unused one
    for (int code = 0; code < 16; code++)
      if (code != 1 && code != 8 && code != 9) begin
        tap_instruction(code);
        tap_shift(0, 12, 64'hA5B, out);
        if (out[11:0] !== 12'h4B6)
          fail($sformatf("BYPASS with code %0h shifted out %03h", code, out[11:0]));
      end

    // IDCODE by instruction, and after five TMS highs
    tap_instruction(4'h1);
    check_idcode();
    tap_instruction(4'h9);
    tap_logic_reset();
    check_idcode();

    // MBIST registers at rest
    tap_instruction(4'h8);
    tap_shift(0, 1, 64'd0, out);
    if (out[0] !== 1'b0)
      fail("MBIST_CTRL captured a request after reset");
    mbist_status(status);
    if (status[43:42] !== 2'b00)
      fail($sformatf("MBIST_STAT shows done %0b busy %0b with no request", status[42], status[43]));

    // memory BIST with nothing but the TAP
    mbist_request(1);
    expect_bist_sweeps(core_edge);
    wait_bist_done(status);
    want = '0;
    want[42] = 1;
    if (fault_bit >= 0)
      want[fault_bit] = 1;
    if (status !== want)
      fail($sformatf("MBIST_STAT reads %011h after the test, expected %011h", status, want));
    wait_sweep("memory BIST from the TAP");
    mbist_request(0);
    mbist_status(status);
    if (status[43:42] !== 2'b00)
      fail("MBIST_STAT still shows done or busy after the request was cleared");

    // fail bits under done at a core reset
    fail_bits_at_core_reset(want);

    tap_instruction(4'h1);
    check_idcode();
  endtask

  task automatic test_mbist(bit with_fault);
    bit [43:0] status, want;
    bit [31:0] data;
    bit [63:0] unused;
    int faulty_slice, faulty_table;
    int unsigned group_lo, group_hi, probe_group;
    faulty_slice = with_fault && fault_bit >= 2 ? (fault_bit - 2) / 10 : -1;
    faulty_table = with_fault && fault_bit < 2 ? fault_bit : -1;
    start();

    // groups clear of a faulty health table
    // The stuck bit corrupts every functional read of its macro as well, so drop reports and health
    // commands must keep to the groups of the other table.
    group_lo = faulty_table == 0 ? GROUPS / 2 : 0;
    group_hi = faulty_table == 1 ? GROUPS / 2 - 1 : GROUPS - 1;
    probe_group = group_lo + 77;

    // request in the middle of traffic
    for (int i = 0; i < LANES; i++)
      if (i != faulty_slice) begin
        profile[i] = mixed_profile(i);
        profile[i].valid_pct = 100;
        profile[i].group_lo = group_lo;
        profile[i].group_hi = group_hi;
        ready_pct[i] = 80;
      end
    health_ready_pct = 70;
    edges(600);
    mbist_request(1);
    expect_bist_sweeps(core_edge);
    wait_bist_active();
    health.post_write(probe_group, 64'h0000_0080_0000_0000);
    fork
      begin
        bit [31:0] unused32;
        bit err;
        apb_write_ok(ADDR_HEALTH_GROUP, probe_group);
        apb_write_ok(ADDR_HEALTH_WLO, 32'h0);
        apb_write_ok(ADDR_HEALTH_WHI, 32'h80);
        regs.write(ADDR_HEALTH_GROUP, probe_group);
        regs.write(ADDR_HEALTH_WLO, 32'h0);
        regs.write(ADDR_HEALTH_WHI, 32'h80);
        apb(1, ADDR_HEALTH_CMD, 2, unused32, err);
        if (err)
          fail("health write held by memory BIST completed with an error");
        if (health.sweep_running())
          fail("health write completed before the sweeps after memory BIST");
      end
      wait_bist_done(status);
    join
    want = '0;
    want[42] = 1;
    if (with_fault)
      want[fault_bit] = 1;
    if (status !== want)
      fail($sformatf("MBIST_STAT reads %011h after the test, expected %011h", status, want));
    for (int i = 0; i < LANES; i++)
      profile[i].on = 0;
    wait_sweep("after memory BIST");
    mbist_status(status);
    if (status !== want)
      fail($sformatf("MBIST_STAT reads %011h while the request stays set, expected %011h", status, want));
    mbist_request(0);
    mbist_status(status);
    if (status[43:42] !== 2'b00)
      fail("MBIST_STAT still shows done or busy after the request was cleared");
    all_ready();
    drain("memory BIST");
    health.write_completed();
    settle("memory BIST");
    health_read(probe_group);
    if (!with_fault) begin
      touch_every_connection(KIND_ACK);
      conn_read(0, 3, 0);
      conn_read(0, 3, 1);
    end else begin
      for (int i = 0; i < LANES; i++)
        if (i != faulty_slice)
          for (int c = 0; c < CONNECTIONS; c++)
            push(i, KIND_SEND, c, c % PATHS, group_lo, 700, 0, 0, 0);
      drain("after memory BIST");
      fail_bits_at_core_reset(want);
      $display("mbist_fail: fail bit %0d set alone", fault_bit);
      return;
    end

    // core reset in the middle of the test, with no restart after it
    mbist_request(1);
    expect_bist_sweeps(core_edge);
    wait_bist_active();
    core_reset_pulse(16);
    wait_sweep("core reset in memory BIST");
    apb_read_ok(ADDR_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("STATUS reads 0x%08h after a core reset during memory BIST, expected 0x00000001", data));
    mbist_status(status);
    if (status[43:42] !== 2'b00)
      fail($sformatf("memory BIST restarted after a core reset (done %0b busy %0b)", status[42], status[43]));
    touch_every_connection(KIND_SEND);
    mbist_request(0);

    // TAP reset in the middle of the test
    for (int i = 0; i < LANES; i++)
      profile[i] = ack_profile();
    edges(100);
    mbist_request(1);
    expect_bist_sweeps(core_edge);
    wait_bist_active();
    trst_n = 0;
    mbist_requested = 0;
    edges(30);
    trst_n = 1;
    tap_at_reset = 1;
    wait_sweep("TAP reset in memory BIST");
    drain("TAP reset in memory BIST");
    apb_read_ok(ADDR_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("STATUS reads 0x%08h after a TAP reset during memory BIST, expected 0x00000001", data));
    mbist_status(status);
    if (status[43:42] !== 2'b00)
      fail("MBIST_STAT shows done or busy after the TAP reset");
    touch_every_connection(KIND_ACK);

    // backed-up lane and a connection command during the drain
    // wu0_ready is held low over the request. Slice 0 then keeps a full queue and its ingress keeps
    // accepted events, and the drain must wait for both. Slice 1, with its lane quiet, gets a READ_B
    // meanwhile. The command must wait for the sweeps and read a zero word B.
    for (int i = 0; i < LANES; i++) begin
      profile[i] = mixed_profile(i);
      profile[i].valid_pct = 100;
    end
    profile[1].on = 0;
    ready_pct[0] = 0;
    wait_lane_quiet(1);
    edges(200);
    mbist_request(1);
    expect_bist_sweeps(core_edge);
    wait_bist_active();
    fork
      conn_read_closed(1, 9);
      begin
        edges(300);
        ready_pct[0] = 100;
      end
      wait_bist_done(status);
    join
    for (int i = 0; i < LANES; i++)
      profile[i].on = 0;
    wait_sweep("backed-up lane in memory BIST");
    mbist_request(0);
    drain("backed-up lane in memory BIST");
    settle("mbist");
  endtask

  // WATCHDOG
  initial begin
    #2_000_000;
    fail("watchdog: the test did not finish in 2 ms");
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    trace = $test$plusargs("trace");
    rng = new(seed);
    regs = new();
    health = new();
    health.arm_sweep();
    for (int i = 0; i < LANES; i++) begin
      slices[i] = new();
      profile[i] = quiet_profile();
      ready_pct[i] = 100;
      idle_left[i] = 0;
      offer_held[i] = 0;
      burst_left[i] = 0;
      accepted[i] = 0;
      updates_seen[i] = 0;
      drops_expected[i] = 0;
      waiting_edges[i] = 0;
      last_valid[i] = 0;
      last_taken[i] = 0;
      last_data[i] = '0;
    end

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "trains":       test_trains();
      "storms":       test_storms();
      "ecn":          test_ecn();
      "backpressure": test_backpressure();
      "apb":          test_apb();
      "resets":       test_resets();
      "tap":          test_tap();
      "mbist":        test_mbist(0);
      "mbist_fail": begin
        if (fault_bit < 0 || fault_bit > 41)
          fail("mbist_fail needs +fault_bit=N for a macro (0 to 41) and +ram_fault=<its instance>");
        test_mbist(1);
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end");
    if (health.settle() != 0)
      fail("drop reports or health writes left without a notice at the end");
    $display("%s: %0d events, %0d updates, %0d drop reports, %0d notices, %0d zero-mask sweeps", test_name, total_accepted(),
             updates_seen[0] + updates_seen[1] + updates_seen[2] + updates_seen[3],
             drops_expected[0] + drops_expected[1] + drops_expected[2] + drops_expected[3], notices_seen, health.sweeps_done);
    $display("BENCH PASS");
    $finish;
  end

endmodule
