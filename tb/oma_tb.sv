`timescale 1ns/1ps

module oma_tb;

  import oma_pkg::*;
  import oma_model_pkg::*;
  import oma_agent_pkg::*;

  // CLOCKS
  real  period_ns;
  logic core_clk = 1'b0;
  logic coh_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic coh_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The coherence clock starts off the core clock's edges so that no edges coincide.
  initial begin
    #0.53;
    forever #0.5 coh_clk = ~coh_clk;
  end

  // DESIGN
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_ready;
  logic         ack_valid;
  logic [127:0] ack_data;
  logic         ack_ready = 1'b0;
  logic         snp_valid = 1'b0;
  logic [8:0]   snp_addr = '0;
  logic [511:0] snp_data = '0;
  logic         snp_credit;
  logic [15:0]  scan_out;

  oldmeldrum_ack dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .coh_clk    (coh_clk),
    .coh_rst_n  (coh_rst_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_ready   (rx_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (ack_ready),
    .snp_valid  (snp_valid),
    .snp_addr   (snp_addr),
    .snp_data   (snp_data),
    .snp_credit (snp_credit),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  int port_failures;

  oma_port_checks checks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .coh_clk    (coh_clk),
    .coh_rst_n  (coh_rst_n),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (ack_ready),
    .snp_credit (snp_credit),
    .failures   (port_failures)
  );

  // BENCH STATE
  oma_model       model = new();
  oma_snoop_agent agent = new();

  localparam int RESET_SETTLE = 4;       // cycles from a reset pin to its synchronized effect
  localparam int MODE_SEQ_FROM_NXT = 1;  // seq field holds an offset from rcv_nxt
  localparam int MODE_SEQ_FROM_EDGE = 2; // seq field holds an offset from the right edge
  localparam int MODE_TS_FROM_RECENT = 4;
  localparam int OPEN_ATTEMPTS = 12;     // refusals of one host OPEN before the bench gives up
  localparam int RETRY_WAIT = 48;        // cycles from a rewritten slot's line leaving the agent to the new OPEN

  typedef struct packed {
    logic [127:0] descriptor;
    logic [3:0]   mode;
  } rx_item_t;

  string           test_name;
  string           next_name;
  int              seed;
  logic [63:0]     rng;
  int              banks = 8;
  longint unsigned cycle = 0;
  bit              judging = 1'b0;
  bit              coh_judging = 1'b0;
  bit              replay_on_coh_reset = 1'b0;
  int              core_low = 0;
  int              coh_low = 0;
  int              core_resets = 0;
  int              coh_resets = 0;
  int              bench_failures = 0;

  rx_item_t        rx_queue[$];
  int              ack_policy = 1;        // 0 low, 1 high, 2 random
  int              ack_high_percent = 75;
  int              ack_burst = 0;

  // traffic generators
  int              generator = 0;         // 0 off, 1 random, 2 sustained, 3 virus
  int              rx_percent = 100;
  int              line_every = 0;        // core cycles between generated lines, 0 for none
  bit              virus_lines = 1'b0;
  int              open_list[$];
  int              traffic_list[$];
  int              sleepers[$];

  // host opens awaiting acceptance
  // Per-connection state is kept in full arrays, because Verilator creates an associative
  // entry when it reads one, even behind a false exists().
  bit              opening[CONNECTIONS];
  logic [127:0]    open_request[CONNECTIONS];
  int              open_attempts[CONNECTIONS];
  int              deferred[$];
  int              retry_conn[$];
  longint unsigned retry_due[$];
  longint unsigned open_retries = 0;
  logic [31:0]     refusals[$];           // pointer reported by each refusal of a host OPEN

  // right-edge watch of reopened connections
  bit              edge_armed[CONNECTIONS];  // live from the next accepted OPEN
  bit              edge_live[CONNECTIONS];
  int              edge_buffer[CONNECTIONS];
  int              edge_wscale[CONNECTIONS];
  longint unsigned edges_checked = 0;

  // last ACK of each connection, for directed checks
  logic [127:0]    ack_of[CONNECTIONS];
  int              acks_of[CONNECTIONS];
  int              delayed_of[CONNECTIONS];
  longint unsigned delayed_at[CONNECTIONS];
  bit              log_accepts = 1'b0;
  longint unsigned accept_cycles[$];
  longint unsigned bank_accepts[8];

  // measurements
  longint unsigned rx_accepted = 0;
  longint unsigned last_accept = 0;
  longint unsigned ack_count = 0;
  longint unsigned ack_first = 0;
  longint unsigned last_ack_first = 0;
  logic [127:0]    last_ack = '0;
  bit              ack_visible = 1'b0;
  bit              measure_interval = 1'b0;
  longint unsigned interval_max = 0;
  longint unsigned interval_events = 0;
  bit              count_window = 1'b0;
  longint unsigned window_rx = 0;
  longint unsigned window_acks = 0;
  longint unsigned window_cycles = 0;

  // RANDOM NUMBERS
  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) return 0;
    return rnd() % limit;
  endfunction

  function automatic void fail(string message);
    bench_failures++;
    $display("BENCH FAIL %s", message);
  endfunction

  // DESCRIPTORS
  function automatic logic [127:0] data_descriptor(int conn, logic [31:0] seq, int len, logic [31:0] tsval);
    logic [127:0] d;
    d = '0;
    d[127:124] = OP_DATA;
    d[123:112] = conn[11:0];
    d[111:80] = seq;
    d[79:64] = len[15:0];
    d[63:32] = tsval;
    return d;
  endfunction

  function automatic logic [127:0] open_descriptor(int conn, logic [31:0] seq, logic [31:0] tsval,
                                                   int buf_log2, int wscale);
    logic [127:0] d;
    d = '0;
    d[127:124] = OP_OPEN;
    d[123:112] = conn[11:0];
    d[111:80] = seq;
    d[63:32] = tsval;
    d[31:28] = buf_log2[3:0];
    d[27:24] = wscale[3:0];
    d[23:0] = 24'hA5C3F0;
    return d;
  endfunction

  function automatic logic [127:0] close_descriptor(int conn);
    logic [127:0] d;
    d = '0;
    d[127:124] = OP_CLOSE;
    d[123:112] = conn[11:0];
    return d;
  endfunction

  function automatic int connection(int index, int bank);
    return index * banks + bank;
  endfunction

  function automatic logic [127:0] register_descriptor(logic [3:0] op, int addr, logic [31:0] value);
    logic [127:0] d;
    d = '0;
    d[127:124] = op;
    d[119:112] = addr[7:0];
    d[63:32] = value;
    return d;
  endfunction

  // QUEUED EVENTS
  task automatic send(logic [127:0] d);
    rx_item_t item;
    release_opens();
    item.descriptor = d;
    item.mode = 0;
    rx_queue.push_back(item);
  endtask

  // Segment placed from the connection's state when it is driven
  task automatic send_relative(int conn, int offset, int len, int ts_offset, bit from_edge = 1'b0);
    rx_item_t item;
    release_opens();
    item.descriptor = data_descriptor(conn, offset, len, ts_offset);
    item.mode = (from_edge ? MODE_SEQ_FROM_EDGE : MODE_SEQ_FROM_NXT) | MODE_TS_FROM_RECENT;
    rx_queue.push_back(item);
  endtask

  // HOST OPENS
  // The host writes the slot with the first expected sequence, and the OPEN is released once
  // that line has left the agent and the FIFO has drained. A refused OPEN is sent again.
  function automatic void request_open(int conn, logic [31:0] seq, int buf_log2, int wscale, logic [31:0] tsval);
    bit       listed;
    rx_item_t item;
    // an open connection is closed before its slot is reused
    if (context_open(model.eager[conn].dack)) begin
      item.descriptor = close_descriptor(conn);
      item.mode = 0;
      rx_queue.push_back(item);
    end
    agent.write_pointer(conn, seq);
    listed = 1'b0;
    foreach (deferred[i])
      if (deferred[i] == conn) listed = 1'b1;
    if (!listed) deferred.push_back(conn);
    opening[conn] = 1'b1;
    open_request[conn] = open_descriptor(conn, seq, tsval, buf_log2, wscale);
    open_attempts[conn] = 0;
  endfunction

  // Open from the traffic generator, sent without waiting for the line like a refused one
  function automatic void schedule_open(int conn, logic [31:0] seq, int buf_log2, int wscale, logic [31:0] tsval);
    agent.write_pointer(conn, seq);
    opening[conn] = 1'b1;
    open_request[conn] = open_descriptor(conn, seq, tsval, buf_log2, wscale);
    open_attempts[conn] = 0;
    retry_conn.push_back(conn);
    retry_due.push_back(cycle + RETRY_WAIT);
  endfunction

  // Every connection of the open list, each once, from a new sequence
  task automatic reopen_all(bit at_once);
    bit seen[int];
    foreach (open_list[i])
      if (!seen.exists(open_list[i])) begin
        seen[open_list[i]] = 1'b1;
        request_open(open_list[i], rnd(), below(3), below(3), rnd());
      end
    release_opens(at_once);
  endtask

  // Connections of the open list that the traffic generator left closed
  task automatic reopen_closed();
    bit seen[int];
    foreach (open_list[i])
      if (!seen.exists(open_list[i])) begin
        seen[open_list[i]] = 1'b1;
        if (!context_open(model.eager[open_list[i]].dack))
          request_open(open_list[i], rnd(), below(3), below(3), rnd());
      end
    wait_drained();
  endtask

  task automatic open_connection(int conn, logic [31:0] seq, int buf_log2, int wscale);
    request_open(conn, seq, buf_log2, wscale, 32'h1000 + conn);
    open_list.push_back(conn);
  endtask

  function automatic bit slots_waiting();
    foreach (deferred[i])
      if (agent.queued[deferred[i] / 8]) return 1'b1;
    return 1'b0;
  endfunction

  // The waits are bounded and judge nothing, because an OPEN sent early is refused and sent again.
  task automatic release_opens(bit at_once = 1'b0, int limit = 4000);
    rx_item_t item;
    int       waited;
    if (deferred.size() == 0) return;
    if (!at_once) begin
      waited = 0;
      while (slots_waiting() && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
      waited = 0;
      while (agent.credits != 8 && waited < 64) begin
        @(negedge core_clk);
        waited++;
      end
      cycles(16);
    end
    foreach (deferred[i]) begin
      item.descriptor = open_request[deferred[i]];
      item.mode = 0;
      rx_queue.push_back(item);
    end
    deferred.delete();
  endtask

  // A refused host OPEN rewrites the slot and is sent again
  function automatic void open_answered(logic [127:0] a);
    int conn;
    conn = a[123:112];
    if (!opening[conn]) return;
    if (a[127:124] == KIND_OPEN_ACCEPTED) begin
      edge_live[conn] = edge_armed[conn];
      edge_armed[conn] = 1'b0;
      opening[conn] = 1'b0;
      return;
    end
    open_attempts[conn]++;
    open_retries++;
    refusals.push_back(a[111:80]);
    if (open_attempts[conn] > OPEN_ATTEMPTS) begin
      fail($sformatf("connection %0d: OPEN refused %0d times, last %s", conn, open_attempts[conn], describe(a)));
      opening[conn] = 1'b0;
      return;
    end
    agent.write_pointer(conn, open_request[conn][111:80]);
    retry_conn.push_back(conn);
    retry_due.push_back(cycle + RETRY_WAIT);
  endfunction

  // No ACK may advertise space beyond the pointer that the host last wrote
  function automatic void check_edge(logic [127:0] a);
    int          conn;
    logic [31:0] right_edge;
    logic [31:0] limit;
    conn = a[123:112];
    if (!edge_live[conn]) return;
    if (!(a[127:124] inside {KIND_IMMEDIATE, KIND_DELAYED, KIND_WINDOW_UPDATE})) return;
    right_edge = a[111:80] + (32'(a[79:64]) << edge_wscale[conn]);
    limit = agent.region[conn] + edge_buffer[conn];
    edges_checked++;
    if (int'(right_edge - limit) > 0)
      fail($sformatf("cycle %0d: connection %0d advertises right edge 0x%08h beyond 0x%08h (pointer 0x%08h + buffer %0d): %s",
                     cycle, conn, right_edge, limit, agent.region[conn], edge_buffer[conn], describe(a)));
  endfunction

  task automatic probe(int conn);
    send_relative(conn, -1, 1, 0);
  endtask

  task automatic register_write(int addr, logic [31:0] value);
    send(register_descriptor(OP_REG_WRITE, addr, value));
  endtask

  task automatic register_read(int addr);
    send(register_descriptor(OP_REG_READ, addr, 32'h0));
  endtask

  function automatic logic [127:0] resolved(rx_item_t item);
    logic [127:0] d;
    context_t     c;
    d = item.descriptor;
    c = model.eager[d[123:112]];
    if (item.mode & MODE_SEQ_FROM_NXT) d[111:80] = c.rcv_nxt + d[111:80];
    if (item.mode & MODE_SEQ_FROM_EDGE) d[111:80] = c.rcv_nxt + c.rcv_wnd + d[111:80];
    if (item.mode & MODE_TS_FROM_RECENT) d[63:32] = c.ts_recent + d[63:32];
    return d;
  endfunction

  // Random segment from the eager state of an open connection
  function automatic logic [127:0] random_segment(int conn, int style);
    context_t    c;
    logic [31:0] seq;
    logic [31:0] tsval;
    int          len;
    int          room;
    int          back;
    c = model.eager[conn];
    room = c.rcv_wnd;
    tsval = c.ts_recent + 1 + below(200);
    if (below(16) == 0) tsval = c.ts_recent - 1 - below(50);
    seq = c.rcv_nxt;
    case (style)
      0: len = model.mss;
      1: len = 1 + below(model.mss);
      2: begin
        back = 1 + below(3000);
        seq = c.rcv_nxt - back;
        len = 1 + below(back);
      end
      3: begin
        seq = c.rcv_nxt + 1 + below(4000);
        len = 1 + below(1460);
      end
      4: len = 0;
      5: begin
        back = 1 + below(400);
        seq = c.rcv_nxt - back;
        len = back + 1 + below(1200);
      end
      6: begin
        seq = c.rcv_nxt + c.rcv_wnd - below(300);
        len = 1 + below(1500);
      end
      default: begin
        seq = rnd();
        len = below(2000);
      end
    endcase
    if (style <= 1 && len > room && room > 0 && below(4) != 0) len = room;
    return data_descriptor(conn, seq, len, tsval);
  endfunction

  // Virus segment: starts before rcv_nxt and ends inside the window, so every event
  // carries new data and sends an immediate ACK.
  function automatic logic [127:0] virus_segment(int conn);
    context_t c;
    int       back;
    int       len;
    c = model.eager[conn];
    back = 1 + below(200);
    len = back + 1 + below(1200);
    if (len - back > int'(c.rcv_wnd)) len = back + 1;
    return data_descriptor(conn, c.rcv_nxt - back, len, c.ts_recent + 1 + below(1000));
  endfunction

  function automatic logic [127:0] generated_event();
    int conn;
    int pick;
    logic [31:0] value;
    case (generator)
      2: begin
        conn = below(CONNECTIONS);
        return random_segment(conn, (below(10) < 6) ? 0 : 1);
      end
      3: begin
        conn = traffic_list[below(traffic_list.size())];
        return virus_segment(conn);
      end
      default: begin
        pick = below(100);
        conn = open_list[below(open_list.size())];
        if (pick < 7 && opening[conn]) pick = 7;
        if (pick < 3) return close_descriptor(conn);
        if (pick < 5) begin
          schedule_open(conn, rnd(), below(12), below(16), rnd());
          return close_descriptor(conn);
        end
        // OPEN from the pointer held, accepted whatever the state once a line has set it, and
        // from another, refused
        if (pick < 6) return open_descriptor(conn, model.eager[conn].consumed, rnd(), below(12), below(16));
        if (pick < 7) return open_descriptor(conn, rnd(), rnd(), below(12), below(16));
        if (pick < 9) return register_descriptor(OP_REG_READ, below(6), 32'h0);
        if (pick < 11) return register_descriptor(4'(4 + below(4)), below(256), rnd());
        if (pick < 14) conn = below(CONNECTIONS);
        return random_segment(conn, below(8));
      end
    endcase
  endfunction

  // Application read of one connection for the line generators
  function automatic void application_read(int conn, int style);
    context_t c;
    int       unread;
    // the slot of a connection being opened holds its first sequence
    if (opening[conn]) return;
    c = model.eager[conn];
    unread = int'(c.rcv_nxt - c.consumed);
    if (unread < 0) unread = 0;
    case (style)
      0: agent.write_pointer(conn, c.rcv_nxt);
      1: agent.write_pointer(conn, c.consumed + below(unread + 1));
      2: agent.write_pointer(conn, c.consumed - 1 - below(1000));
      default: agent.write_pointer(conn, c.rcv_nxt + below(3000));
    endcase
  endfunction

  function automatic void generate_line();
    int line;
    int conn;
    int pick;
    case (generator)
      2: begin
        // with every line queued there is none to pick (a 4-bank build falls behind the load)
        if (agent.pending.size() >= LINES) return;
        line = below(LINES);
        while (agent.queued[line]) line = below(LINES);
        for (int k = 0; k < 8; k++)
          if (below(2) == 0) agent.write_pointer(8 * line + k, model.eager[8 * line + k].rcv_nxt);
        agent.mark(line);
      end
      default: begin
        conn = open_list[below(open_list.size())];
        pick = below(10);
        application_read(conn, (pick < 3) ? 0 : (pick < 8) ? 1 : (pick < 9) ? 2 : 3);
      end
    endcase
  endfunction

  // CORE SIDE: MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    bit       slot_free;
    rx_item_t item;

    cycle++;
    if (!core_rst_n) core_low++;
    else core_low = 0;

    if (judging && core_low <= RESET_SETTLE) begin
      // receive transfers
      if (rx_valid && rx_ready === 1'b1) begin
        model.accept_receive(rx_data, cycle, opening[rx_data[123:112]] && open_request[rx_data[123:112]] == rx_data);
        if (log_accepts) accept_cycles.push_back(cycle);
        if (rx_data[127:124] inside {OP_DATA, OP_OPEN, OP_CLOSE}) bank_accepts[rx_data[112 +: 3] % banks]++;
        if (measure_interval) begin
          if (interval_events != 0 && cycle - last_accept > interval_max) interval_max = cycle - last_accept;
          interval_events++;
        end
        rx_accepted++;
        last_accept = cycle;
        if (count_window) window_rx++;
      end

      // ACK transfers
      if (ack_valid === 1'b1 && !ack_visible) ack_first = cycle;
      if (ack_valid === 1'b1 && ack_ready) begin
        model.observe_ack(ack_data, cycle);
        if (ack_data[127:124] == KIND_DELAYED) begin
          delayed_of[ack_data[123:112]]++;
          delayed_at[ack_data[123:112]] = cycle;
        end
        if (ack_data[127:124] != KIND_REG_RESPONSE) begin
          ack_of[ack_data[123:112]] = ack_data;
          acks_of[ack_data[123:112]]++;
        end
        check_edge(ack_data);
        if (ack_data[127:124] inside {KIND_OPEN_ACCEPTED, KIND_OPEN_REFUSED}) open_answered(ack_data);
        ack_count++;
        last_ack_first = ack_first;
        last_ack = ack_data;
        ack_visible = 1'b0;
        if (count_window) window_acks++;
      end else begin
        ack_visible = (ack_valid === 1'b1);
      end
    end
    if (count_window) window_cycles++;

    // events accepted before the synchronized reset are lost with the core state
    if (core_low == RESET_SETTLE) begin
      model.reset_core();
      // host opens are dropped too, since each test reopens its connections after a core reset
      foreach (opening[i]) opening[i] = 1'b0;
      retry_conn.delete();
      retry_due.delete();
      if (judging) core_resets++;
      judging = 1'b1;
      ack_visible = 1'b0;
    end

    if (cycle % 256 == 0 && judging) model.check_overdue(cycle);

    // host OPEN sent again once the rewritten slot's line has left
    if (retry_conn.size() != 0 && cycle >= retry_due[0]) begin
      if (agent.queued[retry_conn[0] / 8]) begin
        retry_due[0] = cycle + RETRY_WAIT;
      end else begin
        if (opening[retry_conn[0]]) begin
          item.descriptor = open_request[retry_conn[0]];
          item.mode = 0;
          rx_queue.push_back(item);
        end
        void'(retry_conn.pop_front());
        void'(retry_due.pop_front());
      end
    end

    // receive driver
    slot_free = !rx_valid || (rx_ready === 1'b1 && judging && core_low <= RESET_SETTLE);
    if (slot_free) begin
      if (rx_queue.size() != 0) begin
        item = rx_queue.pop_front();
        rx_valid <= 1'b1;
        rx_data <= resolved(item);
      end else if (generator != 0 && judging && below(100) < rx_percent) begin
        rx_valid <= 1'b1;
        rx_data <= generated_event();
      end else begin
        rx_valid <= 1'b0;
      end
    end

    // line generator
    if (line_every != 0 && judging && cycle % line_every == 0) generate_line();

    // ACK sink
    case (ack_policy)
      0: ack_ready <= 1'b0;
      1: ack_ready <= 1'b1;
      default: begin
        if (ack_burst > 0) begin
          ack_burst--;
          ack_ready <= 1'b0;
        end else if (below(200) == 0) begin
          ack_burst = 10 + below(40);
          ack_ready <= 1'b0;
        end else begin
          ack_ready <= (below(100) < ack_high_percent);
        end
      end
    endcase
  end

  // COHERENCE SIDE: AGENT
  always @(posedge coh_clk) begin
    int line;
    logic [511:0] data;

    if (!coh_rst_n) begin
      coh_low++;
      agent.reset();
      snp_valid <= 1'b0;
      if (coh_low == 1) begin
        model.reset_coh();
        if (replay_on_coh_reset) agent.replay();
        if (coh_judging) coh_resets++;
      end
      if (coh_low == RESET_SETTLE) coh_judging = 1'b1;
    end else begin
      coh_low = 0;
      if (coh_judging && snp_credit === 1'b1)
        if (!agent.take_credit()) fail($sformatf("%t: the agent holds more than eight credits", $realtime));

      if (virus_lines && agent.pending.size() < 2) begin
        line = 2 * below(LINES / 2) + 1;
        for (int k = 0; k < 8; k++) begin
          agent.region[8 * line + k] = rnd();
          agent.unread[8 * line + k] = rnd();
        end
        agent.mark(line);
      end

      if (coh_judging && agent.ready()) begin
        line = agent.send();
        data = agent.line_data(line);
        model.accept_line(line[8:0], data, cycle);
        snp_valid <= 1'b1;
        snp_addr <= line[8:0];
        snp_data <= data;
      end else begin
        snp_valid <= 1'b0;
        snp_data <= '0;
      end
    end
  end

  // WAITS
  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (rx_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%t: rx_ready still low %0d cycles after reset", $realtime, limit));
        return;
      end
    end
  endtask

  // Quiet means nothing queued or held at the ports, all credits home and no ACK for 32 cycles
  task automatic wait_drained(int limit = 4000);
    int quiet;
    int waited;
    release_opens();
    ack_policy = 1;
    quiet = 0;
    waited = 0;
    while (quiet < 32) begin
      @(negedge core_clk);
      waited++;
      if (rx_queue.size() == 0 && !rx_valid && generator == 0 && agent.idle() && ack_valid !== 1'b1 &&
          retry_conn.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        fail($sformatf("%t: block not quiet after %0d cycles (queue %0d, rx_valid %b, credits %0d, lines waiting %0d)",
                       $realtime, limit, rx_queue.size(), rx_valid, agent.credits, agent.pending.size()));
        break;
      end
    end
    model.settle_all(cycle);
  endtask

  task automatic wait_acks(longint unsigned target, int limit);
    int waited;
    waited = 0;
    while (ack_count < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%t: ACK not seen within %0d cycles", $realtime, limit));
        return;
      end
    end
  endtask

  task automatic expect_state(int conn, logic [31:0] rcv_nxt, logic [21:0] rcv_wnd);
    context_t c;
    if (!model.connections[conn].settled_state(c))
      fail($sformatf("connection %0d: state not settled", conn));
    else if (c.rcv_nxt != rcv_nxt || c.rcv_wnd != rcv_wnd)
      fail($sformatf("connection %0d: model has rcv_nxt 0x%08h rcv_wnd %0d, hand calculation 0x%08h %0d",
                     conn, c.rcv_nxt, c.rcv_wnd, rcv_nxt, rcv_wnd));
  endtask

  task automatic probe_all();
    foreach (open_list[i]) probe(open_list[i]);
    wait_drained();
  endtask

  // RESETS
  task automatic core_reset_pulse(int length = 8);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // At least 8 coh_clk and 8 core_clk cycles
  task automatic coh_reset_pulse(bit with_core);
    coh_rst_n = 1'b0;
    if (with_core) core_rst_n = 1'b0;
    fork
      repeat (8) @(posedge coh_clk);
      repeat (8) @(posedge core_clk);
    join
    #0.1;
    coh_rst_n = 1'b1;
    if (with_core) core_rst_n = 1'b1;
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    coh_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    coh_rst_n = 1'b1;
    replay_on_coh_reset = 1'b1;
    wait_ready(1000);
    register_read(REG_ID);
    wait_drained();
    banks = last_ack[39:32];
    if (banks != 4 && banks != 8) begin
      fail($sformatf("ID register gives %0d banks", banks));
      banks = 8;
    end
  endtask

  // LATENCY
  task automatic test_latency();
    int  worst;
    int  best;
    int  latency;
    int  conn;
    bit  covered[8][16];
    longint unsigned acks_at_start;

    foreach (covered[b, p]) covered[b][p] = 1'b0;
    for (int b = 0; b < banks; b++) open_connection(b + 3 * banks, 32'h1000_0000 * b, 4, 2);
    wait_drained();

    // arrival stepped through both slot phases and all 16 cycles of the sweep period
    worst = 0;
    best = 1000;
    for (int b = 0; b < banks; b++) begin
      conn = b + 3 * banks;
      for (int phase = 0; phase < 16; phase++) begin
        if (phase % 4 == 3) begin
          send_relative(conn, 0, 200, 1);
          cycles(24);
        end
        while ((cycle + 2) % 16 != phase) @(negedge core_clk);
        acks_at_start = ack_count;
        if (phase % 4 == 3) send_relative(conn, 0, model.mss, 1);
        else if (phase % 4 == 1) send_relative(conn, 5000, 100, 1);
        else probe(conn);
        wait_acks(acks_at_start + 1, 100);
        latency = int'(last_ack_first - last_accept);
        if (last_ack[123:112] != conn || last_ack[127:124] != KIND_IMMEDIATE)
          fail($sformatf("latency case bank %0d phase %0d: unexpected ACK %s", b, phase, describe(last_ack)));
        covered[b % 8][last_accept % 16] = 1'b1;
        if (latency > worst) worst = latency;
        if (latency < best) best = latency;
        if (latency > 12)
          fail($sformatf("bank %0d arrival phase %0d: event to ACK %0d cycles", b, last_accept % 16, latency));
        cycles(4);
      end
    end
    for (int b = 0; b < banks; b++)
      for (int p = 0; p < 16; p++)
        if (!covered[b][p]) fail($sformatf("latency: bank %0d arrival phase %0d not reached", b, p));
    $display("latency: shortest %0d, longest %0d cycles", best, worst);
    $display("FIGURE ack_latency_cycles %0d", worst);
    wait_drained();
  endtask

  // SAME CONNECTION
  task automatic stream(int conn_a, int conn_b, int events);
    int style;
    int conn;
    int pick;
    for (int i = 0; i < events; i++) begin
      conn = (i % 2 == 0) ? conn_a : conn_b;
      pick = below(20);
      if (pick < 8) send_relative(conn, 0, model.mss, 1 + below(100));
      else if (pick < 12) send_relative(conn, 0, 1 + below(1000), 1 + below(100));
      else if (pick < 14) send_relative(conn, -1 - below(2000), 1, 1);
      else if (pick < 16) send_relative(conn, 1 + below(3000), 100, 1);
      else if (pick < 18) send_relative(conn, 0, 0, 1 + below(100));
      else send_relative(conn, -200, 300 + below(1000), 1);
    end
  endtask

  task automatic test_same_connection();
    int conn;
    int alias_conn;
    conn = 5;
    alias_conn = conn + 256 * banks;
    open_connection(conn, 32'hFFFF_0000, 9, 6);
    open_connection(alias_conn, 32'h7000_0000, 9, 3);
    wait_drained();

    // same-connection stream of 1,200 events
    interval_max = 0;
    interval_events = 0;
    measure_interval = 1'b1;
    stream(conn, conn, 1200);
    while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
    measure_interval = 1'b0;
    $display("same connection: %0d events, longest interval %0d cycles", interval_events, interval_max);
    $display("FIGURE same_connection_interval_cycles %0d", interval_max);
    if (interval_events < 1000) fail($sformatf("same-connection stream of %0d events only", interval_events));
    if (interval_max > 2) fail($sformatf("same-connection interval %0d cycles", interval_max));
    wait_drained();
    probe(conn);
    wait_drained();

    // indexes i and i+256 of one bank, back to back
    stream(conn, alias_conn, 400);
    wait_drained();
    probe(conn);
    probe(alias_conn);
    wait_drained();

    // pointer updates folded into a same-connection stream
    for (int round = 0; round < 40; round++) begin
      stream(conn, alias_conn, 10);
      cycles(3 + below(6));
      application_read(conn, 0);
      application_read(alias_conn, 1);
    end
    wait_drained();
    probe(conn);
    probe(alias_conn);
    wait_drained();

    busy_banks();
  endtask

  // BUSY BANKS
  // Two connections of one bank in turn, each update writing its deadline row (a small
  // segment arms the delayed ACK and a full-sized one sends it). Each update finds its row
  // still held by the one four cycles earlier, so it reads no deadline and the sweep keeps
  // its free cycles. The bank must then issue every other cycle.
  task automatic row_stream(int conn_a, int conn_b, int events);
    int conn;
    for (int i = 0; i < events; i++) begin
      conn = (i % 2 == 0) ? conn_a : conn_b;
      if (i % 4 < 2) send_relative(conn, 0, 100 + below(400), 1);
      else send_relative(conn, 0, model.mss, 1);
    end
  endtask

  task automatic busy_banks();
    int              first;
    int              other;
    int              line;
    int              lines;
    longint unsigned lines_before;
    longint unsigned delayed_before;
    longint unsigned start;

    // armed upper halves of every 16th deadline row, none of them due in this run
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 16; k++) open_connection(connection(259 + 16 * k, b), rnd(), 0, 0);
    wait_drained();
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 16; k++) send_relative(connection(259 + 16 * k, b), 0, 100, 1);
    wait_drained();

    // two connections in turn, one bank at a time
    for (int b = 0; b < banks; b++) begin
      first = connection(40, b);
      other = connection(41, b);
      open_connection(first, rnd(), 9, 0);
      open_connection(other, rnd(), 9, 0);
      wait_drained();
      interval_max = 0;
      interval_events = 0;
      measure_interval = 1'b1;
      row_stream(first, other, 200);
      while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
      measure_interval = 1'b0;
      if (interval_max > 2) fail($sformatf("bank %0d, two connections in turn: interval %0d cycles", b, interval_max));
      wait_drained();
    end

    // Lines of closed connections keep coming while one bank is kept full of receive events.
    // Receive and snoop events issue in turn, so that bank still takes a pointer every other
    // update and the lines keep flowing.
    line = 130;
    for (int b = 0; b < banks; b++) begin
      first = connection(42, b);
      open_connection(first, rnd(), 9, 0);
      wait_drained();
      lines_before = agent.lines_sent;
      for (int i = 0; i < 400; i++) begin
        if (rx_queue.size() < 4) probe(first);
        if (agent.pending.size() < 4) begin
          agent.mark(line);
          line = (line == 199) ? 130 : line + 1;
        end
        @(negedge core_clk);
      end
      lines = int'(agent.lines_sent - lines_before);
      $display("busy bank %0d: %0d lines in 400 cycles", b, lines);
      if (lines < 400 / 8) fail($sformatf("bank %0d busy with receive events: %0d lines in 400 cycles", b, lines));
      wait_drained();
    end

    // A delayed ACK falls due while another connection keeps its bank full. Timer events issue
    // first, so it must still leave within its window. Each bank's entry sits eight rows after
    // the last one, to keep the wait short when the banks sweep in step.
    register_write(REG_DACK_TIMEOUT, 0);
    for (int b = 0; b < banks; b++) begin
      open_connection(connection(64 + 8 * b, b), rnd(), 0, 0);
      open_connection(connection(66 + 8 * b, b), rnd(), 0, 0);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      first = connection(64 + 8 * b, b);
      other = connection(66 + 8 * b, b);
      delayed_before = model.delayed_acks;
      send_relative(first, 0, 100, 1);
      start = cycle;
      while (model.delayed_acks == delayed_before && cycle < start + model.tick_cycles() + 512) begin
        if (rx_queue.size() < 4) probe(other);
        @(negedge core_clk);
      end
      if (model.delayed_acks == delayed_before)
        fail($sformatf("bank %0d busy: no delayed ACK for connection %0d within a tick", b, first));
    end
    wait_drained();
    register_write(REG_DACK_TIMEOUT, DACK_TIMEOUT_RESET);
    wait_drained();
    probe_all();
  endtask

  // SUSTAINED LOAD
  task automatic test_sustained();
    longint unsigned lines_before;
    real rx_rate;
    real line_rate;
    realtime start_ns;
    realtime end_ns;
    for (int conn = 0; conn < CONNECTIONS; conn++)
      request_open(conn, rnd(), 4, 1 + conn % 3, rnd());
    release_opens(1'b0, 8000);
    wait_drained(8000);

    generator = 2;
    rx_percent = 100;
    line_every = 4;
    ack_policy = 1;
    cycles(1000);

    window_rx = 0;
    window_acks = 0;
    window_cycles = 0;
    lines_before = agent.lines_sent;
    count_window = 1'b1;
    start_ns = $realtime;
    cycles(10000);
    end_ns = $realtime;
    count_window = 1'b0;
    rx_rate = real'(window_rx) / real'(window_cycles);
    line_rate = real'(agent.lines_sent - lines_before) / real'(window_cycles);

    generator = 0;
    line_every = 0;
    $display("sustained: %0d cycles, %0d events, %0d lines, %0d ACKs", window_cycles, window_rx,
             agent.lines_sent - lines_before, window_acks);
    $display("FIGURE sustained_rx_events_per_cycle %0.4f", rx_rate);
    $display("FIGURE sustained_snoop_lines_per_cycle %0.4f", line_rate);
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", end_ns);
    if (rx_rate < 0.99) fail($sformatf("sustained receive rate %0.4f below 0.99", rx_rate));
    if (line_rate < 0.2475) fail($sformatf("sustained line rate %0.4f below 0.2475", line_rate));
    wait_drained(8000);
    for (int i = 0; i < 64; i++) probe(below(CONNECTIONS));
    wait_drained();
  endtask

  // POWER VIRUS
  task automatic test_virus();
    real start_ns;
    real end_ns;
    real ack_rate;
    int  conn;

    // traffic on lines 0 mod 8, armed deadlines on lines 4 mod 8, odd lines closed
    for (int line = 0; line < LINES; line += 4)
      for (int k = 0; k < 8; k++) begin
        conn = 8 * line + k;
        request_open(conn, rnd(), 4, below(4), rnd());
        if (line % 8 == 0) traffic_list.push_back(conn);
      end
    release_opens(1'b0, 8000);
    wait_drained(4000);
    for (int line = 4; line < LINES; line += 8)
      for (int k = 0; k < 8; k++) send_relative(8 * line + k, 0, 100 + below(500), 1);
    wait_drained(4000);

    generator = 3;
    rx_percent = 100;
    virus_lines = 1'b1;
    ack_policy = 1;
    cycles(300);

    window_rx = 0;
    window_acks = 0;
    window_cycles = 0;
    count_window = 1'b1;
    start_ns = $realtime;
    cycles(2500);
    end_ns = $realtime;
    count_window = 1'b0;
    generator = 0;
    virus_lines = 1'b0;

    ack_rate = real'(window_acks) / real'(window_cycles);
    $display("virus: %0d cycles, %0d events, %0d ACKs (%0.3f per cycle)", window_cycles, window_rx,
             window_acks, ack_rate);
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", end_ns);
    if (ack_rate < 0.95) fail($sformatf("virus window sends %0.3f ACKs per cycle, not one every cycle", ack_rate));
    wait_drained(8000);
  endtask

  // IDLE
  task automatic test_idle();
    real start_ns;
    real end_ns;
    longint unsigned acks_before;
    longint unsigned credits_before;
    for (int i = 0; i < 64; i++) open_connection(i * 61 % CONNECTIONS, rnd(), 4, 2);
    wait_drained();
    for (int i = 0; i < 32; i++) send_relative(open_list[i], 0, 100, 1);
    wait_drained();

    acks_before = ack_count;
    credits_before = agent.credits_seen;
    start_ns = $realtime;
    cycles(5200);
    end_ns = $realtime;
    if (ack_count != acks_before) fail("ACK sent while idle");
    if (agent.credits_seen != credits_before) fail("credit returned while idle");
    if (rx_ready !== 1'b1) fail("rx_ready low while idle");
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", end_ns);
    register_read(REG_STATUS);
    wait_drained();
  endtask

  // RANDOM MIXED TRAFFIC
  task automatic test_random();
    int conn;
    // ack_ready is held low in bursts here, which delays delayed ACKs beyond the bank's own queueing
    model.allowance = 512;
    register_write(REG_MSS, (seed % 2 == 0) ? 1000 : 1460);
    register_write(REG_DACK_TIMEOUT, 1 + seed % 2);
    for (int i = 0; i < 160; i++) begin
      conn = below(CONNECTIONS);
      open_connection(conn, rnd(), below(12), below(16));
      if (i % 8 == 0) open_connection((conn + 256 * banks) % CONNECTIONS, rnd(), below(12), below(16));
    end
    // connections the generator leaves alone, so that their delayed ACKs fire under load
    for (int i = 0; i < 32; i++) begin
      conn = (8 * i + 4 * 256 + i % banks) % CONNECTIONS;
      request_open(conn, rnd(), 2, 0, rnd());
      sleepers.push_back(conn);
    end
    wait_drained();

    for (int phase = 0; phase < 4; phase++) begin
      for (int i = 8 * phase; i < 8 * phase + 8; i++) send_relative(sleepers[i], 0, 1 + below(model.mss - 1), 1);
      generator = 1;
      rx_percent = 60 + 10 * phase;
      line_every = 4 + 2 * phase;
      ack_policy = 2;
      ack_high_percent = 60 + 10 * phase;
      cycles(3500);
      generator = 0;
      line_every = 0;
      wait_drained(6000);
    end
    foreach (sleepers[i]) probe(sleepers[i]);
    probe_all();
  endtask

  // CONFIGURATION
  // Both halves of one deadline row in every bank, armed in the same tick so that they fall
  // due together. Three rows are armed about 1,000 cycles apart, so that at least one pair is
  // armed well before its sweep visit, where a half sent a tick late falls outside its window.
  task automatic arm_row(int index);
    for (int b = 0; b < banks; b++) begin
      send_relative(connection(index, b), 0, 200, 1);
      send_relative(connection(index + 256, b), 0, 200, 1);
    end
  endtask

  task automatic test_config();
    int first;
    int conn;
    logic [31:0] reopen_seq;
    longint unsigned timer_start;

    // first snooped line after reset with one connection open
    first = 8;
    open_connection(first, 32'h0000_1000, 0, 0);
    send_relative(first, 0, 1500, 1);
    wait_drained();
    for (int k = 1; k < 8; k++) agent.region[first + k] = 32'h0000_2000 * k;
    agent.write_pointer(first, model.eager[first].rcv_nxt);
    wait_drained();
    if (model.window_updates != 1) fail($sformatf("first line: %0d window updates, one expected", model.window_updates));

    // registers at reset, writes and read-only addresses
    for (int addr = 0; addr < 6; addr++) register_read(addr);
    register_read(8'hFF);
    register_write(REG_MSS, 32'hABCD_05DC);
    register_write(REG_DACK_TIMEOUT, 32'hFFFF_FFFF);
    register_write(REG_TICK_LEN, 32'd5);
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'h0);
    register_write(8'h77, 32'h1234_5678);
    for (int addr = 0; addr < 6; addr++) register_read(addr);
    register_read(8'h77);
    register_write(REG_TICK_LEN, 32'h0001_0020);
    register_read(REG_TICK_LEN);
    register_write(REG_TICK_LEN, 32'd16);
    wait_drained();

    // MSS of 1000: the second full-sized segment and the update threshold
    register_write(REG_MSS, 1000);
    open_connection(40, 32'h4000_0000, 1, 0);
    send_relative(40, 0, 600, 1);
    send_relative(40, 0, 999, 1);
    send_relative(40, 0, 1000, 1);
    send_relative(40, 0, 1000, 1);
    wait_drained();
    agent.write_pointer(40, model.eager[40].consumed + 999);
    wait_drained();
    agent.write_pointer(40, model.eager[40].consumed + 1);
    wait_drained();
    register_write(REG_MSS, 1460);
    wait_drained();

    // OPEN and CLOSE behind queued events of the same connection
    conn = 3;
    open_connection(conn, 32'h3000_0000, 2, 1);
    open_connection(conn + banks, 32'h3100_0000, 2, 1);
    wait_drained();
    ack_policy = 0;
    for (int i = 0; i < 6; i++) probe(conn + banks);
    send_relative(conn, 0, 700, 5);
    send_relative(conn, 0, 1460, 5);
    probe(conn);
    send_relative(conn, 0, 300, 5);
    send_relative(conn, 0, 1460, 5);
    // The slot still holds the first sequence of the old connection, so the reopening OPEN
    // takes that sequence and is accepted whatever its place among the queued events.
    reopen_seq = agent.region[conn];
    send(close_descriptor(conn));
    send(data_descriptor(conn, 32'h0, 100, 32'h0));
    send(open_descriptor(conn, reopen_seq, 32'h77, 3, 2));
    send(data_descriptor(conn, reopen_seq - 10, 10, 32'h78));
    send(data_descriptor(conn, reopen_seq + 20, 10, 32'h78));
    cycles(60);
    wait_drained();

    // delayed ACKs with a timeout of two ticks
    register_write(REG_DACK_TIMEOUT, 2);
    wait_drained();
    for (int i = 0; i < 8; i++) open_connection(16 + i, 32'h1600_0000 + i, 0, 0);
    open_connection(19 + 256 * banks, 32'h1900_0000, 0, 0);
    for (int m = 0; m < 3; m++)
      for (int b = 0; b < banks; b++) begin
        open_connection(connection(180 + 4 * m, b), rnd(), 0, 0);
        open_connection(connection(436 + 4 * m, b), rnd(), 0, 0);
      end
    wait_drained();
    for (int i = 0; i < 8; i++) send_relative(16 + i, 0, 1460, 1);
    send_relative(19 + 256 * banks, 0, 200, 1);
    arm_row(180);
    wait_drained();
    // stale entry after a window update
    agent.write_pointer(17, model.eager[17].rcv_nxt);
    // re-armed after a window update
    agent.write_pointer(18, model.eager[18].rcv_nxt);
    // shared deadline row: the immediate ACK of 19 must leave 19+256 armed
    send_relative(19, 0, 1460, 1);
    // closed with a delayed ACK armed
    send(close_descriptor(20));
    // second small segment keeps the deadline
    cycles(1000);
    send_relative(21, 0, 500, 9);
    arm_row(184);
    wait_drained();
    cycles(1000);
    send_relative(18, 0, 300, 1);
    arm_row(188);
    wait_drained();
    timer_start = cycle;
    while (cycle < timer_start + 3 * 4096 + 2 * 64 + 200) begin
      cycles(256);
      for (int i = 0; i < 4; i++) probe(48 + i);
    end
    wait_drained();
    for (int i = 16; i < 24; i++)
      if (model.armed(i)) fail($sformatf("connection %0d still owes a delayed ACK", i));
    if (model.armed(19 + 256 * banks)) fail("shared deadline row: delayed ACK lost");
    for (int m = 0; m < 3; m++)
      for (int b = 0; b < banks; b++)
        for (int half = 0; half < 2; half++)
          if (model.armed(connection(180 + 4 * m + 256 * half, b)))
            fail($sformatf("row %0d of bank %0d: delayed ACK of half %0d lost", 180 + 4 * m, b, half));
    register_write(REG_DACK_TIMEOUT, 12000);
    wait_drained();
  endtask

  // WINDOW EDGE CASES
  task automatic test_window();
    int c;
    logic [31:0] edge_seq;

    // zero window, probes and a segment straddling the right edge
    c = 9;
    open_connection(c, 32'd1000, 0, 0);
    send_relative(c, 0, 1460, 1);
    send_relative(c, 0, 1460, 1);
    send_relative(c, 0, 1176, 1);
    wait_drained();
    expect_state(c, 32'd5096, 22'd0);
    send_relative(c, 0, 1, 1);
    send_relative(c, 0, 0, 1);
    send_relative(c, 5, 0, 1);
    wait_drained();
    expect_state(c, 32'd5096, 22'd0);
    agent.write_pointer(c, 32'd3000);
    wait_drained();
    expect_state(c, 32'd5096, 22'd2000);
    send_relative(c, 0, 2500, 1);
    wait_drained();
    expect_state(c, 32'd7096, 22'd0);
    agent.write_pointer(c, 32'd7096);
    wait_drained();
    expect_state(c, 32'd7096, 22'd4096);
    send_relative(c, -100, 4096 + 300, 1);
    send_relative(c, -100, 150, 1);
    send_relative(c, 100, 100, 1);
    send_relative(c, 0, 10, 1, 1'b1);
    send_relative(c, -1, 0, 1, 1'b1);
    send_relative(c, 0, 0, 1, 1'b1);
    send_relative(c, -10, 10, 1);
    send_relative(c, -50, 60, 1, 1'b1);
    wait_drained();
    expect_state(c, 32'd7146, 22'd4046);

    // timestamps across the wrap, scale and buffer clamps
    c = 10;
    request_open(c, 32'hFFFF_F000, 12, 15, 32'hFFFF_FFF0);
    open_list.push_back(c);
    send(data_descriptor(c, 32'hFFFF_F000, 16'h2000, 32'h10));
    send(data_descriptor(c, 32'h0000_1000, 1000, 32'h20));
    send(data_descriptor(c, 32'h0000_1000 + 1000, 1460, 32'h30));
    send_relative(c, -20, 10, 32'h40);
    send(data_descriptor(c, 32'h0000_1000 + 2460, 0, 32'h50));
    send(data_descriptor(c, 32'h0000_1000 + 2460, 0, 32'h45));
    wait_drained();
    if (model.eager[c].ts_recent != 32'h50) fail("model: timestamp echo rule");
    probe(c);
    open_connection(11, 32'h5555_5555, 9, 0);
    probe(11);
    wait_drained();

    // unread pointers, stale and ahead of rcv_nxt
    c = 12;
    open_connection(c, 32'd5000, 0, 0);
    send_relative(c, 0, 1000, 1);
    send_relative(c, 0, 1000, 1);
    wait_drained();
    agent.write_pointer(c, 32'd4000);
    wait_drained();
    agent.write_pointer(c, 32'd7000 + 32'd3000);
    wait_drained();
    probe(c);
    wait_drained();

    // stale pointer while consumed is ahead of rcv_nxt, which still recomputes the window
    c = 16;
    open_connection(c, 32'h0c10_8dcb, 0, 0);
    send_relative(c, 0, 1000, 1);
    wait_drained();
    agent.write_pointer(c, model.eager[c].rcv_nxt + 2000);
    wait_drained();
    send_relative(c, 0, 1000, 1);
    wait_drained();
    agent.write_pointer(c, model.eager[c].rcv_nxt);
    wait_drained();
    expect_state(c, 32'h0c10_959b, 22'd4096);

    // threshold at half the buffer when MSS is larger
    register_write(REG_MSS, 3000);
    c = 13;
    open_connection(c, 32'd0, 0, 0);
    send_relative(c, 0, 3000, 1);
    send_relative(c, 0, 1000, 1);
    wait_drained();
    agent.write_pointer(c, 32'd2047);
    wait_drained();
    expect_state(c, 32'd4000, 22'd96);
    agent.write_pointer(c, 32'd2048);
    wait_drained();
    expect_state(c, 32'd4000, 22'd2144);
    register_write(REG_MSS, 1460);

    // zero-length segments at the right edge of a window that is not a multiple of 4 KiB
    for (int b = 0; b < banks; b++) begin
      c = connection(40, b);
      open_connection(c, 32'h0100_0000 * b + 32'd77, 0, 0);
      send_relative(c, 0, 1000 + 10 * b, 1);
      send_relative(c, 0, 0, 1, 1'b1);
      send_relative(c, -1, 0, 1, 1'b1);
    end
    wait_drained();
    for (int b = 0; b < banks; b++)
      expect_state(connection(40, b), 32'h0100_0000 * b + 32'd1077 + 10 * b, 22'd3096 - 10 * b);

    // Consumed moves more than 2^31 ahead in two steps, so rcv_nxt - consumed reads as more
    // than the buffer. There is no free space, and the window stays where it was.
    for (int b = 0; b < banks; b++) open_connection(connection(41, b), 32'h2000_0000 * b + 32'd5, 0, 0);
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      c = connection(41, b);
      agent.write_pointer(c, model.eager[c].consumed + 32'h7FFF_FFFF);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      c = connection(41, b);
      agent.write_pointer(c, model.eager[c].rcv_nxt - 32'd5000);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      c = connection(41, b);
      expect_state(c, 32'h2000_0000 * b + 32'd5, 22'd4096);
      probe(c);
    end
    wait_drained();

    // closed connections and other operations
    c = 14;
    send(data_descriptor(c, 32'd0, 100, 32'd0));
    agent.write_pointer(c, 32'h1234);
    open_connection(15, 32'd0, 0, 0);
    send(close_descriptor(15));
    send(data_descriptor(15, 32'd0, 100, 32'd0));
    send(close_descriptor(15));
    for (int op = 0; op < 16; op++)
      if (op == 0 || (op >= 4 && op <= 7) || op >= 10) send(register_descriptor(4'(op), 14, 32'hFFFF_FFFF));
    wait_drained();
    open_connection(15, 32'd9, 0, 0);
    probe(15);
    probe(14);
    wait_drained();
    probe_all();
  endtask

  // RESETS
  // Core, coherence or both, asserted k core cycles after the agent sends a line that
  // moves the window of an open connection, which steps it across the line's journey.
  task automatic reset_during_line(int kind, int k);
    int conn;
    longint unsigned sent;
    conn = 64 + 8 * k + k % banks;
    open_connection(conn, 32'h2000_0000 + k, 0, 0);
    send_relative(conn, 0, 1460, 1);
    wait_drained();
    sent = agent.lines_sent;
    agent.write_pointer(conn, model.eager[conn].rcv_nxt);
    while (agent.lines_sent == sent) @(negedge core_clk);
    repeat (k) @(negedge core_clk);
    reset_pulse(kind);
    if (kind != 1) open_connection(conn, 32'h2100_0000 + k, 0, 0);
    wait_drained();
    probe(conn);
    wait_drained();
  endtask

  task automatic reset_pulse(int kind);
    case (kind)
      0: begin
        fork
          core_reset_pulse(8);
          begin
            cycles(7);
            register_read(REG_STATUS);
          end
        join
        wait_ready(400);
      end
      1: coh_reset_pulse(1'b0);
      default: begin
        fork
          coh_reset_pulse(1'b1);
          begin
            cycles(7);
            register_read(REG_STATUS);
          end
        join
        wait_ready(400);
      end
    endcase
  endtask

  // Banks stall behind full ACK queues, so lines back up into the FIFO. The first lines fill
  // the bank queues, so the line of the chosen connection goes fourth to land in the FIFO.
  task automatic fill_snoop_fifo(int conn);
    ack_policy = 0;
    for (int i = 0; i < 12 * banks; i++) probe(open_list[i % open_list.size()]);
    cycles(60);
    for (int i = 0; i < 24; i++) begin
      if (i == 3) application_read(conn, 0);
      application_read(open_list[i % open_list.size()], 0);
    end
    cycles(80);
    if (agent.credits != 0) fail($sformatf("snoop FIFO not full before reset (%0d credits held)", agent.credits));
  endtask

  task automatic test_reset(int kind);
    int zero_conn;
    model.allowance = 512;
    for (int i = 0; i < 48; i++) open_connection(8 * i + i % banks, rnd(), below(3), below(3));
    wait_drained();

    // reset in mid-traffic
    generator = 1;
    rx_percent = 80;
    line_every = 5;
    ack_policy = 2;
    cycles(400 + below(200));
    reset_pulse(kind);
    // reopened at once, so most OPENs meet their slot's line still on its way and are sent again
    if (kind != 1) reopen_all(1'b1);
    cycles(400);
    generator = 0;
    line_every = 0;
    wait_drained(6000);
    probe_all();
    reopen_closed();

    // core reset with a full snoop FIFO, or coherence reset with lines in it, one of them
    // reopening a zero window
    zero_conn = 1;
    open_connection(zero_conn, 32'h0FFF_0000, 0, 0);
    send_relative(zero_conn, 0, 4096, 1);
    wait_drained();
    if (model.eager[zero_conn].rcv_wnd != 0) fail("zero-window connection has a window");
    fill_snoop_fifo(zero_conn);
    reset_pulse(kind);
    ack_policy = 1;
    if (kind != 1) reopen_all(1'b0);
    wait_drained(6000);
    probe_all();

    // reset asserted in each cycle of a line's journey between the clocks
    for (int k = 0; k < 16; k++) reset_during_line(kind, k);
    probe_all();
    if (core_resets != ((kind == 1) ? 0 : 18) || coh_resets != ((kind == 0) ? 0 : 18))
      fail($sformatf("%0d core and %0d coherence resets seen", core_resets, coh_resets));
  endtask

  // REOPEN OVER OLD POINTERS
  // The connection is reopened 1 MiB below the pointer that its slot held, while a line with the
  // old pointer is still on its way. An OPEN applied before the new line must be refused and is
  // sent again. Every ACK after the open is held to the pointer that the host last wrote, so a
  // block that took the old pointer advertises space that does not exist.
  int reopen_first_tries;

  task automatic expect_ack(int conn, int count_before, logic [3:0] kind, logic [31:0] ack, int window);
    if (acks_of[conn] != count_before + 1)
      fail($sformatf("connection %0d: %0d ACKs where one was expected", conn, acks_of[conn] - count_before));
    else if (ack_of[conn][127:124] != kind || ack_of[conn][111:80] != ack || int'(ack_of[conn][79:64]) != window)
      fail($sformatf("connection %0d: sent %s, expected kind %0d ack 0x%08h window %0d", conn,
                     describe(ack_of[conn]), kind, ack, window));
  endtask

  // Fills the 64 KiB buffer with in-order segments while the application reads nothing, then
  // reads everything. The window field is 0 when full and 65,535 after the read.
  task automatic fill_and_read(int conn, logic [31:0] seq);
    int count;
    for (int sent = 0; sent < 65536; sent += 1460)
      send_relative(conn, 0, (65536 - sent < 1460) ? 65536 - sent : 1460, 1);
    probe(conn);
    wait_drained();
    expect_state(conn, seq + 32'd65536, 22'd0);
    if (ack_of[conn][79:64] != 16'd0 || ack_of[conn][111:80] != seq + 32'd65536)
      fail($sformatf("connection %0d: full buffer answered with %s", conn, describe(ack_of[conn])));
    count = acks_of[conn];
    agent.write_pointer(conn, seq + 32'd65536);
    wait_drained();
    expect_ack(conn, count, KIND_WINDOW_UPDATE, seq + 32'd65536, 65535);
  endtask

  // One reopen: an old line is sent, then the connection is closed, its slot rewritten and the
  // OPEN sent after delay cycles. With hold_probes above 0 the bank is first stalled behind that
  // many probes, so the lines, the CLOSE and the OPEN all wait in it.
  task automatic reopen_round(int conn, logic [31:0] old_pointer, int delay, int hold_probes, output int refused_old);
    logic [31:0] seq;
    int          refusals_before;
    int          waited;
    seq = old_pointer - 32'h0010_0000;
    if (model.eager[conn].consumed != old_pointer || agent.region[conn] != old_pointer)
      fail($sformatf("reopen: connection %0d does not start from pointer 0x%08h", conn, old_pointer));
    refusals_before = refusals.size();

    if (hold_probes != 0) begin
      ack_policy = 0;
      for (int i = 0; i < hold_probes; i++) probe(connection(3 + i % 4, 0));
      cycles(40);
    end

    // the old pointer leaves with a write to a neighbouring slot of the line
    agent.write_pointer(conn + 1, rnd());
    while (agent.queued[conn / 8]) @(negedge core_clk);

    edge_live[conn] = 1'b0;
    edge_armed[conn] = 1'b1;
    edge_buffer[conn] = 65536;
    edge_wscale[conn] = 0;
    request_open(conn, seq, 4, 0, 32'h5000_0000 + delay);
    cycles(delay);
    release_opens(1'b1);
    if (hold_probes != 0) begin
      cycles(40);
      ack_policy = 1;
    end

    waited = 0;
    while (opening[conn] && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (opening[conn]) fail($sformatf("reopen: connection %0d not open after %0d cycles", conn, waited));
    wait_drained();
    if (!context_open(model.eager[conn].dack) || model.eager[conn].rcv_nxt != seq)
      fail($sformatf("reopen: connection %0d not open at 0x%08h", conn, seq));

    refused_old = 0;
    for (int i = refusals_before; i < refusals.size(); i++)
      if (refusals[i] == old_pointer) refused_old++;
    if (refusals.size() == refusals_before) reopen_first_tries++;
    fill_and_read(conn, seq);
  endtask

  // The old line and others wait in the snoop FIFO behind a stalled bank when the core reset
  // arrives, and the OPEN is sent as soon as rx_ready rises.
  task automatic reopen_after_core_reset(int conn, logic [31:0] old_pointer, int fillers, int delay,
                                         output int refused_old);
    logic [31:0] seq;
    int          refusals_before;
    int          waited;
    seq = old_pointer - 32'h0010_0000;
    refusals_before = refusals.size();

    ack_policy = 0;
    for (int i = 0; i < 12; i++) probe(connection(3 + i % 4, 0));
    cycles(60);
    for (int i = 0; i < fillers; i++) agent.mark(300 + i);
    agent.write_pointer(conn + 1, rnd());
    for (int i = 0; i < 8; i++) agent.mark(320 + i);
    cycles(80);
    if (agent.queued[conn / 8]) fail("reopen: the old line never left the agent");
    if (agent.credits != 0) fail($sformatf("reopen: snoop FIFO not full before the core reset (%0d credits held)", agent.credits));

    core_reset_pulse(8);
    ack_policy = 1;
    edge_live[conn] = 1'b0;
    edge_armed[conn] = 1'b1;
    edge_buffer[conn] = 65536;
    edge_wscale[conn] = 0;
    request_open(conn, seq, 4, 0, 32'h6000_0000 + delay);
    // with no delay the OPEN waits on rx_valid and transfers in the first cycle of rx_ready
    if (delay == 0) release_opens(1'b1);
    wait_ready(400);
    cycles(delay);
    release_opens(1'b1);

    waited = 0;
    while (opening[conn] && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (opening[conn]) fail($sformatf("reopen: connection %0d not open %0d cycles after the core reset", conn, waited));
    wait_drained();
    refused_old = 0;
    for (int i = refusals_before; i < refusals.size(); i++)
      if (refusals[i] == old_pointer) refused_old++;
    if (refusals.size() == refusals_before) reopen_first_tries++;
    fill_and_read(conn, seq);
    for (int i = 0; i < 4; i++) open_connection(connection(3 + i, 0), rnd(), 0, 0);
    wait_drained();
  endtask

  task automatic test_reopen();
    int          conn;
    logic [31:0] pointer;
    int          refused_old;
    int          rounds;
    int          old_seen;
    int          reset_old_seen;

    conn = 8;
    pointer = 32'h4010_0000;
    reopen_first_tries = 0;
    for (int i = 0; i < 4; i++) open_connection(connection(3 + i, 0), rnd(), 0, 0);
    open_connection(conn, pointer - 32'd65536, 4, 0);
    wait_drained();
    fill_and_read(conn, pointer - 32'd65536);

    // old line racing the new one, OPEN stepped behind them, then with the bank stalled
    rounds = 0;
    old_seen = 0;
    for (int delay = 0; delay < 12; delay++) begin
      reopen_round(conn, pointer, delay, 0, refused_old);
      old_seen += refused_old;
      pointer = pointer - 32'h0010_0000 + 32'd65536;
      rounds++;
    end
    for (int probes = 4; probes < 10; probes++) begin
      reopen_round(conn, pointer, 0, probes, refused_old);
      old_seen += refused_old;
      pointer = pointer - 32'h0010_0000 + 32'd65536;
      rounds++;
    end

    // old lines kept in the snoop FIFO through a core reset
    reset_old_seen = 0;
    for (int i = 0; i < 4; i++) begin
      reopen_after_core_reset(conn, pointer, 3 + i % 2, i, refused_old);
      reset_old_seen += refused_old;
      pointer = pointer - 32'h0010_0000 + 32'd65536;
      rounds++;
    end

    $display("reopen: %0d reopens, %0d accepted at the first OPEN, %0d refusals (%0d reporting the old pointer, %0d of them after a core reset), %0d ACKs held to the host's pointer",
             rounds, reopen_first_tries, refusals.size(), old_seen + reset_old_seen, reset_old_seen, edges_checked);
    if (refusals.size() == 0) fail("reopen: no OPEN was refused, so the refusal and retry were not exercised");
    if (old_seen + reset_old_seen == 0) fail("reopen: no OPEN met the old pointer");
    if (edges_checked < 100) fail($sformatf("reopen: only %0d ACKs checked against the host's pointer", edges_checked));
  endtask

  // SHARED DEADLINE ROW
  // Each round pre-arms one half of a deadline row in every bank, then sends the other half's
  // connection an out-of-order segment (A, which reads the row and writes no deadline) and, in
  // the next cycle, an in-order one (B, which arms and takes the row from A in flight). A's
  // arrival is stepped through the 16 cycles of the sweep period in both orientations.
  task automatic test_deadline_share();
    localparam int ROUNDS = 32;
    int              row;
    int              armed_first;
    int              pair;
    int              phase;
    int              back_to_back;
    int              checked;
    longint unsigned armed_at[int];
    longint unsigned last_arm;
    longint unsigned low;
    longint unsigned high;
    longint unsigned elapsed;
    bit              covered[2][8][16];
    int              missing;

    foreach (covered[o, b, p]) covered[o][b][p] = 1'b0;
    register_write(REG_DACK_TIMEOUT, 2);
    for (int r = 0; r < ROUNDS; r++)
      for (int b = 0; b < banks; b++) begin
        row = (r * 37) % 256;
        open_connection(connection(row, b), rnd(), 2, 0);
        open_connection(connection(row + 256, b), rnd(), 2, 0);
      end
    wait_drained();

    back_to_back = 0;
    for (int r = 0; r < ROUNDS; r++) begin
      row = (r * 37) % 256;

      // the other half armed first (connection 2048 in the first round)
      for (int b = 0; b < banks; b++) begin
        armed_first = connection((r % 2 == 0) ? row + 256 : row, b);
        send_relative(armed_first, 0, 200, 1);
      end
      log_accepts = 1'b1;
      accept_cycles.delete();
      wait_drained();
      if (accept_cycles.size() != banks) fail($sformatf("shared row %0d: %0d arming segments accepted", row, accept_cycles.size()));
      for (int b = 0; b < banks && b < accept_cycles.size(); b++)
        armed_at[connection((r % 2 == 0) ? row + 256 : row, b)] = accept_cycles[b];

      for (int b = 0; b < banks; b++) begin
        pair = connection((r % 2 == 0) ? row : row + 256, b);
        phase = (r / 2 + 5 * b) % 16;
        while ((cycle + 2) % 16 != phase) @(negedge core_clk);
        accept_cycles.delete();
        send_relative(pair, 1000 + below(2000), 100, 1);
        send_relative(pair, 0, 200, 1);
        while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
        if (accept_cycles.size() != 2 || accept_cycles[1] != accept_cycles[0] + 1) begin
          fail($sformatf("shared row %0d bank %0d: A and B not accepted in consecutive cycles", row, b));
          continue;
        end
        back_to_back++;
        covered[r % 2][b][accept_cycles[0] % 16] = 1'b1;
        armed_at[pair] = accept_cycles[1];
        cycles(6);
      end
      log_accepts = 1'b0;
      wait_drained();
    end
    last_arm = cycle;

    // every delayed ACK within DACK_TIMEOUT - 1 to DACK_TIMEOUT + 1 ticks, plus the bank's queueing
    while (cycle < last_arm + 3 * model.tick_cycles() + 512) cycles(256);
    wait_drained();
    low = (2 - 1) * model.tick_cycles();
    high = (2 + 1) * model.tick_cycles() + 64;
    checked = 0;
    foreach (armed_at[conn]) begin
      if (delayed_of[conn] != 1) begin
        fail($sformatf("connection %0d (row %0d of bank %0d): %0d delayed ACKs, one expected", conn,
                       (conn / banks) % 256, conn % banks, delayed_of[conn]));
        continue;
      end
      elapsed = delayed_at[conn] - armed_at[conn];
      if (elapsed < low || elapsed > high)
        fail($sformatf("connection %0d: delayed ACK %0d cycles after the segment that armed it", conn, elapsed));
      checked++;
    end
    missing = 0;
    foreach (covered[o, b, p])
      if (b < banks && !covered[o][b][p]) missing++;
    if (missing != 0) fail($sformatf("shared deadline row: %0d of %0d sweep phases not reached", missing, 2 * banks * 16));
    $display("deadline_share: %0d A/B pairs back to back, %0d sweep phases of %0d reached, %0d delayed ACKs on time",
             back_to_back, 2 * banks * 16 - missing, 2 * banks * 16, checked);
    if (checked != 2 * ROUNDS * banks) fail($sformatf("shared deadline row: %0d delayed ACKs checked of %0d", checked, 2 * ROUNDS * banks));
    register_write(REG_DACK_TIMEOUT, DACK_TIMEOUT_RESET);
    wait_drained();
  endtask

  // WINDOW FIELD LIMIT
  // Buffers whose free space, shifted by the scale, reaches 2^16. The field must read 65,535.
  task automatic test_window_limit();
    int          conn;
    int          count;
    int          buffer;
    int          buf_log2;
    int          wscale;
    logic [31:0] seq;
    int          expected;
    int          fields;
    int          settings[4][2] = '{'{4, 0}, '{9, 5}, '{5, 1}, '{5, 0}};

    fields = 0;
    foreach (settings[k]) begin
      buf_log2 = settings[k][0];
      wscale = settings[k][1];
      conn = connection(200 + k, k % banks);
      seq = 32'h7000_0000 + 32'h0100_0000 * k;
      buffer = 4096 << buf_log2;
      open_connection(conn, seq, buf_log2, wscale);
      wait_drained();

      // full buffer advertised
      count = acks_of[conn];
      probe(conn);
      wait_drained();
      expect_ack(conn, count, KIND_IMMEDIATE, seq, 65535);
      fields++;

      // two full-sized segments, then the application reads both and the edge moves by 2,920
      count = acks_of[conn];
      send_relative(conn, 0, 1460, 1);
      send_relative(conn, 0, 1460, 1);
      wait_drained();
      expected = (buffer - 2920) >> wscale;
      if (expected > 65535) expected = 65535;
      expect_ack(conn, count, KIND_IMMEDIATE, seq + 32'd2920, expected);
      fields++;
      count = acks_of[conn];
      agent.write_pointer(conn, seq + 32'd2920);
      wait_drained();
      expect_ack(conn, count, KIND_WINDOW_UPDATE, seq + 32'd2920, 65535);
      fields++;
      count = acks_of[conn];
      probe(conn);
      wait_drained();
      expect_ack(conn, count, KIND_IMMEDIATE, seq + 32'd2920, 65535);
      fields++;
      $display("window_limit: buffer %0d bytes, scale %0d: window field %0d after the read",
               buffer, wscale, ack_of[conn][79:64]);
    end
    $display("window_limit: %0d window fields checked", fields);
  endtask

  // WAKE ON SWEEP
  // Each bank is left idle long enough for its clock to stop, then takes one event whose arrival
  // is stepped through every cycle of the sweep row period and a few cycles either side, so that
  // one arrival meets the row strobe that wakes the bank. Segments that arm a delayed ACK,
  // segments that send an immediate ACK and snooped lines that move the window take turns.
  localparam int WAKE_IDLE = 128;        // quiet cycles before each stepped arrival
  localparam int WAKE_MARGIN = 4;        // offsets stepped beyond one period on each side
  localparam int WAKE_LINE = 5;          // line of the pointer connections, one per bank

  function automatic int sweep_period();
    return (banks == 8) ? int'(model.tick_len) : int'(model.tick_len) / 2;
  endfunction

  // One segment to each bank in consecutive cycles, the first accepted in the given phase
  task automatic wake_send(int index, int len, int phase, int period, output longint unsigned accepted[8]);
    foreach (accepted[b]) accepted[b] = 0;
    while ((cycle + 2) % period != phase) @(negedge core_clk);
    accept_cycles.delete();
    log_accepts = 1'b1;
    for (int b = 0; b < banks; b++) send_relative(connection(index, b), 0, len, 1);
    while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
    log_accepts = 1'b0;
    if (accept_cycles.size() != banks)
      fail($sformatf("wake_on_sweep: %0d of %0d segments to index %0d accepted", accept_cycles.size(), banks, index));
    for (int b = 0; b < banks && b < accept_cycles.size(); b++) accepted[b] = accept_cycles[b];
  endtask

  task automatic test_wake_on_sweep();
    int              period;
    int              offsets;
    int              phase;
    int              conn;
    int              rounds;
    int              missing;
    int              checked;
    int              waited;
    int              count_before[8];
    longint unsigned accepted[8];
    longint unsigned armed_at[int];
    longint unsigned lines_before;
    longint unsigned last_arm;
    longint unsigned low;
    longint unsigned high;
    longint unsigned elapsed;
    bit              covered[3][8][64];

    register_write(REG_TICK_LEN, 16);
    register_write(REG_DACK_TIMEOUT, 2);
    wait_drained();
    period = sweep_period();
    offsets = period + 2 * WAKE_MARGIN;
    foreach (covered[k, b, p]) covered[k][b][p] = 1'b0;

    // one connection per bank and offset to arm, one per bank for immediate ACKs, one line of pointers
    for (int o = 0; o < offsets; o++)
      for (int b = 0; b < banks; b++) open_connection(connection(64 + o, b), rnd(), 0, 0);
    for (int b = 0; b < banks; b++) open_connection(connection(20, b), rnd(), 4, 0);
    for (int k = 0; k < 8; k++) open_connection(8 * WAKE_LINE + k, rnd(), 0, 0);
    wait_drained();

    // delayed ACK armed on arrival
    for (int o = 0; o < offsets; o++) begin
      phase = (o + period - WAKE_MARGIN) % period;
      for (int b = 0; b < banks; b++) count_before[b] = acks_of[connection(64 + o, b)];
      cycles(WAKE_IDLE);
      wake_send(64 + o, 200, phase, period, accepted);
      wait_drained();
      for (int b = 0; b < banks; b++) begin
        conn = connection(64 + o, b);
        armed_at[conn] = accepted[b];
        covered[0][b][accepted[b] % period] = 1'b1;
        if (acks_of[conn] != count_before[b])
          fail($sformatf("wake_on_sweep: connection %0d sent %s for a segment that arms a delayed ACK", conn,
                         describe(ack_of[conn])));
      end
    end
    last_arm = cycle;

    // immediate ACK on arrival, from a full-sized segment that finds a delayed ACK armed
    for (int o = 0; o < offsets; o++) begin
      phase = (o + period - WAKE_MARGIN) % period;
      for (int b = 0; b < banks; b++) send_relative(connection(20, b), 0, 100, 1);
      wait_drained();
      for (int b = 0; b < banks; b++) count_before[b] = acks_of[connection(20, b)];
      cycles(WAKE_IDLE);
      wake_send(20, model.mss, phase, period, accepted);
      wait_drained();
      for (int b = 0; b < banks; b++) begin
        conn = connection(20, b);
        covered[1][b][accepted[b] % period] = 1'b1;
        if (acks_of[conn] != count_before[b] + 1 || ack_of[conn][127:124] != KIND_IMMEDIATE)
          fail($sformatf("wake_on_sweep: connection %0d: %0d ACKs, last %s, where one immediate ACK was expected",
                         conn, acks_of[conn] - count_before[b], describe(ack_of[conn])));
      end
    end

    // Window update on arrival of a snooped line. The line leaves the agent on a coh_clk edge,
    // so its phase is taken from the cycle in which it left, and rounds go on until every phase
    // has been reached.
    rounds = 0;
    missing = period;
    while ((rounds < offsets || missing != 0) && rounds < 4 * offsets) begin
      phase = (rounds + period - WAKE_MARGIN) % period;
      for (int k = 0; k < 8; k++) begin
        send_relative(8 * WAKE_LINE + k, 0, model.mss, 1);
        send_relative(8 * WAKE_LINE + k, 0, model.mss, 1);
      end
      wait_drained();
      for (int k = 0; k < 8; k++) count_before[k] = acks_of[8 * WAKE_LINE + k];
      cycles(WAKE_IDLE);
      while (cycle % period != phase) @(negedge core_clk);
      lines_before = agent.lines_sent;
      for (int k = 0; k < 8; k++) agent.region[8 * WAKE_LINE + k] = model.eager[8 * WAKE_LINE + k].rcv_nxt;
      agent.mark(WAKE_LINE);
      waited = 0;
      while (agent.lines_sent == lines_before && waited < 64) begin
        @(negedge core_clk);
        waited++;
      end
      if (agent.lines_sent == lines_before) begin
        fail("wake_on_sweep: pointer line not sent within 64 cycles");
      end else begin
        for (int b = 0; b < banks; b++) covered[2][b][cycle % period] = 1'b1;
      end
      wait_drained();
      for (int k = 0; k < 8; k++) begin
        conn = 8 * WAKE_LINE + k;
        if (acks_of[conn] != count_before[k] + 1 || ack_of[conn][127:124] != KIND_WINDOW_UPDATE)
          fail($sformatf("wake_on_sweep: connection %0d: %0d ACKs, last %s, where one window update was expected",
                         conn, acks_of[conn] - count_before[k], describe(ack_of[conn])));
      end
      missing = 0;
      for (int p = 0; p < period; p++)
        if (!covered[2][0][p]) missing++;
      rounds++;
    end

    // every armed delayed ACK once, within DACK_TIMEOUT - 1 to DACK_TIMEOUT + 1 ticks plus the bank's queueing
    while (cycle < last_arm + 3 * model.tick_cycles() + 512) cycles(256);
    wait_drained();
    low = (2 - 1) * model.tick_cycles();
    high = (2 + 1) * model.tick_cycles() + 64;
    checked = 0;
    foreach (armed_at[c]) begin
      if (delayed_of[c] != 1) begin
        fail($sformatf("wake_on_sweep: connection %0d (bank %0d): %0d delayed ACKs, one expected", c, c % banks,
                       delayed_of[c]));
        continue;
      end
      elapsed = delayed_at[c] - armed_at[c];
      if (elapsed < low || elapsed > high)
        fail($sformatf("wake_on_sweep: connection %0d: delayed ACK %0d cycles after the segment that armed it", c, elapsed));
      checked++;
    end
    for (int b = 0; b < banks; b++)
      if (delayed_of[connection(20, b)] != 0)
        fail($sformatf("wake_on_sweep: connection %0d sent a delayed ACK after its immediate ACK", connection(20, b)));
    for (int k = 0; k < 8; k++)
      if (delayed_of[8 * WAKE_LINE + k] != 0)
        fail($sformatf("wake_on_sweep: connection %0d sent a delayed ACK after its immediate ACK", 8 * WAKE_LINE + k));

    missing = 0;
    foreach (covered[k, b, p])
      if (b < banks && p < period && !covered[k][b][p]) missing++;
    if (missing != 0) fail($sformatf("wake_on_sweep: %0d of %0d arrival phases not reached", missing, 3 * banks * period));
    $display("wake_on_sweep: sweep period %0d cycles, %0d arrival phases of %0d reached, %0d pointer lines, %0d delayed ACKs on time",
             period, 3 * banks * period - missing, 3 * banks * period, rounds, checked);
    if (checked != offsets * banks) fail($sformatf("wake_on_sweep: %0d delayed ACKs checked of %0d", checked, offsets * banks));
    register_write(REG_DACK_TIMEOUT, DACK_TIMEOUT_RESET);
    probe_all();
  endtask

  // QUICK-ACK MODE
  // Connections of the quick-ACK cases take 64 KiB buffers, so no window limits a segment.
  task automatic quickack_write(logic [31:0] value);
    register_write(REG_ACK_CTRL, value);
  endtask

  task automatic expect_acks(string what, int conn, int count_before, int count, logic [3:0] kind);
    if (acks_of[conn] != count_before + count)
      fail($sformatf("%s: connection %0d sent %0d ACKs, %0d expected (last %s)", what, conn,
                     acks_of[conn] - count_before, count, describe(ack_of[conn])));
    else if (count != 0 && ack_of[conn][127:124] != kind)
      fail($sformatf("%s: connection %0d sent %s, kind %0d expected", what, conn, describe(ack_of[conn]), kind));
  endtask

  task automatic expect_armed(string what, int conn, bit armed);
    if (model.armed(conn) != armed)
      fail($sformatf("%s: connection %0d %s a delayed ACK", what, conn, armed ? "does not owe" : "still owes"));
  endtask

  task automatic expect_register(int addr, logic [31:0] value);
    longint unsigned responses_before;
    responses_before = model.responses;
    register_read(addr);
    wait_drained();
    if (model.responses != responses_before + 1 || last_ack[127:124] != KIND_REG_RESPONSE || last_ack[119:112] != addr[7:0]
        || last_ack[63:32] != value)
      fail($sformatf("register 0x%02h: read %s, value 0x%08h expected", addr, describe(last_ack), value));
  endtask

  // ACK_CTRL written alone, with no MSS or timeout write since the reset, and in-order segments
  // right behind the write. A bank copy that loads only when MSS or the timeout changes misses
  // it. Connection 30 of each bank is open, 31 armed.
  task automatic quickack_write_alone();
    int counts[2][8];
    for (int b = 0; b < banks; b++) begin
      open_connection(connection(30, b), rnd(), 4, 0);
      open_connection(connection(31, b), rnd(), 4, 0);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) send_relative(connection(31, b), 0, 300, 1);
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      expect_armed("write alone, before", connection(31, b), 1'b1);
      counts[0][b] = acks_of[connection(30, b)];
      counts[1][b] = acks_of[connection(31, b)];
    end

    quickack_write(32'h1);
    for (int b = 0; b < banks; b++) begin
      send_relative(connection(30, b), 0, 300, 1);
      send_relative(connection(31, b), 0, 300, 1);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      expect_acks("write alone, dack 01", connection(30, b), counts[0][b], 1, KIND_IMMEDIATE);
      expect_acks("write alone, dack 10", connection(31, b), counts[1][b], 1, KIND_IMMEDIATE);
      expect_armed("write alone, dack 01", connection(30, b), 1'b0);
      expect_armed("write alone, dack 10", connection(31, b), 1'b0);
    end
  endtask

  // Short and zero-length segments, and the deadline entries. Per bank, with the bit set: a
  // short segment on an armed connection (40), a zero-length one on another (41), an in-order
  // one on an open connection (42) and one of MSS - 1 bytes on an armed connection (43). The
  // other halves of the deadline rows of 40 and 42 are armed, and must still leave on time. The
  // same holds the other way round for 44, armed in the low half of a row whose high half (300)
  // is sent at once. The timer then sends the delayed ACKs of 41, 44 and the other halves, and
  // nothing for 40, 42, 43 and 300.
  task automatic quickack_short_segments();
    int counts[4][8];
    int high_half[8];
    quickack_write(32'h0);
    for (int b = 0; b < banks; b++)
      foreach (counts[k]) begin
        open_connection(connection(40 + k, b), rnd(), 4, 0);
        if (k % 2 == 0) open_connection(connection(296 + k, b), rnd(), 4, 0);
      end
    for (int b = 0; b < banks; b++) begin
      open_connection(connection(44, b), rnd(), 4, 0);
      open_connection(connection(300, b), rnd(), 4, 0);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      send_relative(connection(40, b), 0, 200, 1);
      send_relative(connection(41, b), 0, 200, 1);
      send_relative(connection(43, b), 0, 200, 1);
      send_relative(connection(296, b), 0, 200, 1);
      send_relative(connection(298, b), 0, 200, 1);
      send_relative(connection(44, b), 0, 200, 1);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      foreach (counts[k]) counts[k][b] = acks_of[connection(40 + k, b)];
      high_half[b] = acks_of[connection(300, b)];
    end

    quickack_write(32'h1);
    for (int b = 0; b < banks; b++) begin
      send_relative(connection(40, b), 0, 536, 1);
      send_relative(connection(41, b), 0, 0, 1);
      send_relative(connection(42, b), 0, 100, 1);
      send_relative(connection(43, b), 0, model.mss - 1, 1);
      send_relative(connection(300, b), 0, 100, 1);
    end
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      expect_acks("short segment, dack 10", connection(40, b), counts[0][b], 1, KIND_IMMEDIATE);
      expect_acks("zero length, dack 10", connection(41, b), counts[1][b], 0, KIND_IMMEDIATE);
      expect_acks("in order, dack 01", connection(42, b), counts[2][b], 1, KIND_IMMEDIATE);
      expect_acks("MSS - 1, dack 10", connection(43, b), counts[3][b], 1, KIND_IMMEDIATE);
      expect_armed("zero length, dack 10", connection(41, b), 1'b1);
      expect_armed("other half of a row", connection(296, b), 1'b1);
      expect_armed("other half of a row", connection(298, b), 1'b1);
      expect_acks("in order, high half", connection(300, b), high_half[b], 1, KIND_IMMEDIATE);
      expect_armed("in order, high half", connection(300, b), 1'b0);
      expect_armed("low half of a row", connection(44, b), 1'b1);
    end
  endtask

  // Set and cleared with ack_ready low, so the writes find events queued in the banks and
  // delayed ACKs armed. Per bank, 50 to 53 are armed first, 54 and 55 open, 56 to 59 fill the
  // ACK queue. Events queued at a write may see either value, which the model allows.
  task automatic quickack_toggle();
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 10; k++) open_connection(connection(50 + k, b), rnd(), 4, 0);
    quickack_write(32'h0);
    wait_drained();
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 4; k++) send_relative(connection(50 + k, b), 0, 100 + 50 * k, 1);
    wait_drained();

    ack_policy = 0;
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 6; k++) probe(connection(56 + k % 4, b));
    for (int b = 0; b < banks; b++) send_relative(connection(54, b), 0, 300, 1);
    quickack_write(32'h1);
    for (int b = 0; b < banks; b++) begin
      send_relative(connection(50, b), 0, 300, 1);
      send_relative(connection(55, b), 0, 300, 1);
    end
    quickack_write(32'h0);
    for (int b = 0; b < banks; b++) begin
      send_relative(connection(51, b), 0, 300, 1);
      send_relative(connection(55, b), 0, 300, 1);
      send_relative(connection(54, b), 0, 0, 1);
    end
    cycles(100);
    quickack_write(32'h1);
    for (int b = 0; b < banks; b++) send_relative(connection(52, b), 0, 300, 1);
    cycles(100);
    ack_policy = 2;
    ack_high_percent = 50;
    cycles(400);
    wait_drained();

    // bit set, then segments behind a write that clears it
    for (int b = 0; b < banks; b++) send_relative(connection(54, b), 0, 300, 1);
    quickack_write(32'h0);
    for (int b = 0; b < banks; b++) send_relative(connection(55, b), 0, 300, 1);
    wait_drained();
  endtask

  // Core reset clears the bit, a coherence reset alone keeps it
  task automatic quickack_resets();
    int conn;
    int count;
    quickack_write(32'h1);
    wait_drained();
    coh_reset_pulse(1'b0);
    wait_drained(6000);
    expect_register(REG_ACK_CTRL, 32'h1);
    conn = connection(30, 1 % banks);
    count = acks_of[conn];
    send_relative(conn, 0, 300, 1);
    wait_drained();
    expect_acks("after a coherence reset", conn, count, 1, KIND_IMMEDIATE);

    core_reset_pulse(8);
    wait_ready(400);
    expect_register(REG_ACK_CTRL, 32'h0);
    open_list.delete();
    open_connection(conn, rnd(), 4, 0);
    wait_drained();
    count = acks_of[conn];
    send_relative(conn, 0, 300, 1);
    wait_drained();
    expect_acks("after a core reset", conn, count, 0, KIND_IMMEDIATE);
    expect_armed("after a core reset", conn, 1'b1);

    quickack_write(32'h1);
    wait_drained();
    coh_reset_pulse(1'b1);
    wait_ready(400);
    expect_register(REG_ACK_CTRL, 32'h0);
  endtask

  task automatic test_quickack();
    longint unsigned armed_at;

    quickack_write_alone();

    // read-back, tsval[0] alone
    expect_register(REG_ACK_CTRL, 32'h1);
    quickack_write(32'hFFFF_FFFE);
    expect_register(REG_ACK_CTRL, 32'h0);
    quickack_write(32'h8000_0001);
    expect_register(REG_ACK_CTRL, 32'h1);
    for (int addr = 0; addr < 7; addr++) register_read(addr);
    register_write(REG_MSS, 1000);
    register_read(REG_ACK_CTRL);
    register_read(REG_MSS);
    quickack_write(32'h0000_0002);
    register_read(REG_ACK_CTRL);
    register_write(REG_MSS, 1460);
    register_read(REG_MSS);
    wait_drained();

    // ack_ready is held low in the toggle case, which delays delayed ACKs beyond the bank's own queueing
    model.allowance = 512;
    register_write(REG_DACK_TIMEOUT, 2);
    quickack_short_segments();
    quickack_toggle();
    armed_at = cycle;

    // every delayed ACK by the timer within its window, none for a connection answered at once
    while (cycle < armed_at + 3 * model.tick_cycles() + 512) cycles(256);
    wait_drained();
    for (int b = 0; b < banks; b++) begin
      for (int k = 0; k < 4; k++)
        if (delayed_of[connection(40 + k, b)] != ((k == 1) ? 1 : 0))
          fail($sformatf("connection %0d: %0d delayed ACKs, %0d expected", connection(40 + k, b),
                         delayed_of[connection(40 + k, b)], (k == 1) ? 1 : 0));
      for (int k = 0; k < 2; k++)
        if (delayed_of[connection(296 + 2 * k, b)] != 1)
          fail($sformatf("connection %0d: other half of a deadline row sent %0d delayed ACKs", connection(296 + 2 * k, b),
                         delayed_of[connection(296 + 2 * k, b)]));
      if (delayed_of[connection(53, b)] != 1)
        fail($sformatf("connection %0d: armed before the writes, %0d delayed ACKs", connection(53, b),
                       delayed_of[connection(53, b)]));
      if (delayed_of[connection(44, b)] != 1 || delayed_of[connection(300, b)] != 0)
        fail($sformatf("row of connections %0d and %0d: %0d and %0d delayed ACKs, 1 and 0 expected", connection(44, b),
                       connection(300, b), delayed_of[connection(44, b)], delayed_of[connection(300, b)]));
      expect_armed("after the timer", connection(44, b), 1'b0);
      for (int k = 0; k < 10; k++) expect_armed("after the timer", connection(50 + k, b), 1'b0);
    end
    probe_all();

    quickack_resets();
    register_write(REG_DACK_TIMEOUT, DACK_TIMEOUT_RESET);
    wait_drained();
  endtask

  // Deadline entries of segments sent at once, in an idle bank with a timeout of 0. Rows 100
  // and 110 of bank 2 each pair a connection sent at once (quick) with one that a clear bit
  // arms (armed), the quick one in the low half of row 100 and in the high half of row 110.
  // The armed one's delayed ACK must leave exactly one tick after that of the visit before.
  // An entry of the quick one left valid would put a second timer event in its row's visit,
  // and in one of the two rows that event issues first and holds the delayed ACK back.
  task automatic quickack_entry_cleared();
    int              bank;
    int              quick[2];
    int              armed[2];
    int              count[2];
    int              sent[2];
    longint unsigned first[2];
    longint unsigned start;
    longint unsigned elapsed;
    int              conn;

    bank = 2 % banks;
    quick[0] = connection(100, bank);
    armed[0] = connection(100 + 256, bank);
    quick[1] = connection(110 + 256, bank);
    armed[1] = connection(110, bank);
    foreach (quick[k]) begin
      open_connection(quick[k], rnd(), 4, 0);
      open_connection(armed[k], rnd(), 4, 0);
    end
    quickack_write(32'h0);
    wait_drained();

    // visit with the armed entry alone
    foreach (armed[k]) begin
      count[k] = delayed_of[armed[k]];
      send_relative(armed[k], 0, 200, 1);
    end
    start = cycle;
    while ((delayed_of[armed[0]] == count[0] || delayed_of[armed[1]] == count[1])
           && cycle < start + model.tick_cycles() + 256)
      @(negedge core_clk);
    foreach (armed[k]) begin
      if (delayed_of[armed[k]] != count[k] + 1)
        fail($sformatf("quick-ACK entry: connection %0d sent %0d delayed ACKs in a tick, one expected", armed[k],
                       delayed_of[armed[k]] - count[k]));
      first[k] = delayed_at[armed[k]];
      count[k] = delayed_of[armed[k]];
    end

    // next visit, the quick one sent at once in between
    quickack_write(32'h1);
    foreach (quick[k]) begin
      sent[k] = acks_of[quick[k]];
      send_relative(quick[k], 0, 200, 1);
    end
    wait_drained();
    foreach (quick[k]) begin
      expect_acks("quick-ACK entry, sent at once", quick[k], sent[k], 1, KIND_IMMEDIATE);
      expect_armed("quick-ACK entry, sent at once", quick[k], 1'b0);
    end
    quickack_write(32'h0);
    foreach (armed[k]) send_relative(armed[k], 0, 200, 1);
    wait_drained();
    foreach (armed[k]) expect_armed("quick-ACK entry, armed", armed[k], 1'b1);
    start = cycle;
    while ((delayed_of[armed[0]] == count[0] || delayed_of[armed[1]] == count[1])
           && cycle < start + model.tick_cycles() + 256)
      @(negedge core_clk);
    foreach (armed[k]) begin
      conn = armed[k];
      elapsed = delayed_at[conn] - first[k];
      $display("quickack entry: row %0d, delayed ACKs of connection %0d %0d cycles apart", (conn / banks) % 256,
               conn, elapsed);
      if (delayed_of[conn] != count[k] + 1)
        fail($sformatf("quick-ACK entry: connection %0d sent %0d delayed ACKs in a tick, one expected", conn,
                       delayed_of[conn] - count[k]));
      else if (elapsed != model.tick_cycles())
        fail($sformatf("quick-ACK entry: delayed ACKs of connection %0d %0d cycles apart, one tick is %0d", conn,
                       elapsed, model.tick_cycles()));
    end
    wait_drained();
  endtask

  // Stale entries past an immediate ACK, bit clear, in the same bank and with the same timeout.
  // Rows 120 and 130 each pair a connection whose window update left its entry valid with dack 01
  // (stale) with one that arms (armed), stale in the low half of row 120 and the high half of row
  // 130. The stale one's out-of-order segment and the armed one's segment are accepted back to
  // back, so the arm takes the row from write-back. The stale entry must survive, and its timer
  // event then holds back the delayed ACK of row 120 by one issue slot. Each row gets its own two
  // visits, since the setup must fit between them.
  task automatic stale_entry_kept();
    int              bank;
    int              stale[2];
    int              armed[2];
    int              count;
    int              sent;
    longint unsigned first;
    longint unsigned start;
    longint unsigned elapsed;
    longint unsigned expected;

    bank = 2 % banks;
    stale[0] = connection(120, bank);
    armed[0] = connection(120 + 256, bank);
    stale[1] = connection(130 + 256, bank);
    armed[1] = connection(130, bank);
    foreach (stale[k]) begin
      open_connection(stale[k], rnd(), 4, 0);
      open_connection(armed[k], rnd(), 4, 0);
    end
    quickack_write(32'h0);
    wait_drained();

    foreach (stale[k]) begin
      // visit with the armed entry alone
      count = delayed_of[armed[k]];
      send_relative(armed[k], 0, 200, 1);
      start = cycle;
      while (delayed_of[armed[k]] == count && cycle < start + model.tick_cycles() + 256) @(negedge core_clk);
      if (delayed_of[armed[k]] != count + 1) begin
        fail($sformatf("stale entry: connection %0d sent %0d delayed ACKs in a tick, one expected", armed[k],
                       delayed_of[armed[k]] - count));
        continue;
      end
      first = delayed_at[armed[k]];
      count = delayed_of[armed[k]];

      // stale entry before the next visit
      send_relative(stale[k], 0, model.mss, 1);
      wait_drained();
      expect_armed("stale entry, full segment", stale[k], 1'b1);
      sent = acks_of[stale[k]];
      agent.write_pointer(stale[k], model.eager[stale[k]].rcv_nxt);
      wait_drained();
      expect_acks("stale entry, pointer", stale[k], sent, 1, KIND_WINDOW_UPDATE);
      expect_armed("stale entry, pointer", stale[k], 1'b0);

      // out-of-order segment, then the other half's arm from write-back
      sent = acks_of[stale[k]];
      log_accepts = 1'b1;
      accept_cycles.delete();
      send_relative(stale[k], 1000, 100, 1);
      send_relative(armed[k], 0, 200, 1);
      wait_drained();
      log_accepts = 1'b0;
      if (accept_cycles.size() != 2 || accept_cycles[1] != accept_cycles[0] + 1)
        fail($sformatf("stale entry: row of connection %0d not taken back to back", stale[k]));
      expect_acks("stale entry, out of order", stale[k], sent, 1, KIND_IMMEDIATE);
      expect_armed("stale entry, armed", armed[k], 1'b1);

      start = cycle;
      while (delayed_of[armed[k]] == count && cycle < start + model.tick_cycles() + 256) @(negedge core_clk);
      elapsed = delayed_at[armed[k]] - first;
      expected = model.tick_cycles() + ((k == 0) ? 2 : 0);
      $display("stale entry: row %0d, delayed ACKs of connection %0d %0d cycles apart", (armed[k] / banks) % 256,
               armed[k], elapsed);
      if (delayed_of[armed[k]] != count + 1)
        fail($sformatf("stale entry: connection %0d sent %0d delayed ACKs in a tick, one expected", armed[k],
                       delayed_of[armed[k]] - count));
      else if (elapsed != expected)
        fail($sformatf("stale entry: delayed ACKs of connection %0d %0d cycles apart, %0d expected", armed[k],
                       elapsed, expected));
    end
    wait_drained();
  endtask

  // Latency with the bit set: in-order segments on open and on armed connections, out-of-order
  // segments and probes, arrival stepped through both slot phases and the sweep period.
  task automatic test_quickack_latency();
    int  worst;
    int  best;
    int  latency;
    int  conn;
    int  alias_conn;
    bit  covered[8][16];
    longint unsigned acks_at_start;

    foreach (covered[b, p]) covered[b][p] = 1'b0;
    for (int b = 0; b < banks; b++) begin
      open_connection(b + 3 * banks, 32'h1000_0000 * b, 4, 2);
      for (int k = 0; k < 4; k++) open_connection(connection(10 + k, b), rnd(), 4, 0);
    end
    wait_drained();
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 4; k++) send_relative(connection(10 + k, b), 0, 200, 1);
    wait_drained();
    quickack_write(32'h1);
    wait_drained();

    worst = 0;
    best = 1000;
    for (int b = 0; b < banks; b++) begin
      for (int phase = 0; phase < 16; phase++) begin
        conn = (phase % 4 == 3) ? connection(10 + phase / 4, b) : b + 3 * banks;
        while ((cycle + 2) % 16 != phase) @(negedge core_clk);
        acks_at_start = ack_count;
        case (phase % 4)
          1: send_relative(conn, 5000, 100, 1);
          2: probe(conn);
          default: send_relative(conn, 0, 200, 1);
        endcase
        wait_acks(acks_at_start + 1, 100);
        latency = int'(last_ack_first - last_accept);
        if (last_ack[123:112] != conn || last_ack[127:124] != KIND_IMMEDIATE)
          fail($sformatf("quick-ACK latency bank %0d phase %0d: unexpected ACK %s", b, phase, describe(last_ack)));
        covered[b % 8][last_accept % 16] = 1'b1;
        if (latency > worst) worst = latency;
        if (latency < best) best = latency;
        if (latency > 12)
          fail($sformatf("quick-ACK bank %0d arrival phase %0d: event to ACK %0d cycles", b, last_accept % 16, latency));
        cycles(4);
      end
    end
    for (int b = 0; b < banks; b++)
      for (int p = 0; p < 16; p++)
        if (!covered[b][p]) fail($sformatf("quick-ACK latency: bank %0d arrival phase %0d not reached", b, p));
    $display("quickack latency: shortest %0d, longest %0d cycles", best, worst);
    $display("FIGURE quickack_ack_latency_cycles %0d", worst);
    wait_drained();

    // same-connection stream, then indexes i and i+256 of one bank
    conn = 5;
    alias_conn = conn + 256 * banks;
    open_connection(conn, 32'hFFFF_0000, 9, 6);
    open_connection(alias_conn, 32'h7000_0000, 9, 3);
    wait_drained();
    interval_max = 0;
    interval_events = 0;
    measure_interval = 1'b1;
    stream(conn, conn, 1200);
    while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
    measure_interval = 1'b0;
    $display("quickack same connection: %0d events, longest interval %0d cycles", interval_events, interval_max);
    $display("FIGURE quickack_same_connection_interval_cycles %0d", interval_max);
    if (interval_events < 1000) fail($sformatf("quick-ACK same-connection stream of %0d events only", interval_events));
    if (interval_max > 2) fail($sformatf("quick-ACK same-connection interval %0d cycles", interval_max));
    wait_drained();
    stream(conn, alias_conn, 400);
    wait_drained();
    probe(conn);
    probe(alias_conn);
    wait_drained();

    // In-order segments over 64 deadline rows of one bank, with a timeout of 0, so a connection
    // left armed would send a delayed ACK at once and the model would flag it. Each segment still
    // writes its row, with the entry invalid, as an arming segment does. The writes take the
    // sweep's free cycles and it may claim one, so the interval is only reported here.
    register_write(REG_DACK_TIMEOUT, 0);
    for (int k = 0; k < 64; k++) open_connection(connection(64 + 4 * k, 1), rnd(), 4, 0);
    wait_drained();
    interval_max = 0;
    interval_events = 0;
    measure_interval = 1'b1;
    for (int i = 0; i < 1200; i++) send_relative(connection(64 + 4 * (i % 64), 1), 0, 100 + below(300), 1);
    while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
    measure_interval = 1'b0;
    $display("quickack rows: %0d events over 64 deadline rows of bank 1, longest interval %0d cycles",
             interval_events, interval_max);
    wait_drained();
    quickack_entry_cleared();
    stale_entry_kept();
    register_write(REG_DACK_TIMEOUT, DACK_TIMEOUT_RESET);
    quickack_write(32'h0);
    wait_drained();
  endtask

  // Sustained load with the bit set. The rates are recorded with ack_ready high, then ack_ready
  // is held low for long stretches, and every bank must take events again after each one.
  localparam int QUICKACK_STRETCHES = 4;
  localparam int QUICKACK_LOW = 600;
  localparam int QUICKACK_HIGH = 400;

  // The ACK port holds the banks back in this mode, so lines back up in the agent. The line
  // generator waits for a line that is not queued, and it pauses while half the region waits.
  task automatic held_load(int length);
    repeat (length) begin
      line_every = (agent.pending.size() < LINES / 2) ? 4 : 0;
      @(negedge core_clk);
    end
    line_every = 4;
  endtask

  task automatic test_quickack_sustained();
    longint unsigned lines_before;
    longint unsigned accepts_before[8];
    real rx_rate;
    real line_rate;
    for (int conn = 0; conn < CONNECTIONS; conn++)
      request_open(conn, rnd(), 4, 1 + conn % 3, rnd());
    release_opens(1'b0, 8000);
    wait_drained(8000);
    quickack_write(32'h1);
    wait_drained();

    generator = 2;
    rx_percent = 100;
    ack_policy = 1;
    held_load(500);
    window_rx = 0;
    window_acks = 0;
    window_cycles = 0;
    lines_before = agent.lines_sent;
    count_window = 1'b1;
    held_load(5000);
    count_window = 1'b0;
    rx_rate = real'(window_rx) / real'(window_cycles);
    line_rate = real'(agent.lines_sent - lines_before) / real'(window_cycles);
    $display("quickack sustained: %0d cycles, %0d events, %0d lines, %0d ACKs", window_cycles, window_rx,
             agent.lines_sent - lines_before, window_acks);
    $display("FIGURE quickack_sustained_rx_events_per_cycle %0.4f", rx_rate);
    $display("FIGURE quickack_sustained_snoop_lines_per_cycle %0.4f", line_rate);
    $display("FIGURE quickack_sustained_ack_per_cycle %0.4f", real'(window_acks) / real'(window_cycles));

    // ack_ready low in long stretches under the same load
    for (int stretch = 0; stretch < QUICKACK_STRETCHES; stretch++) begin
      ack_policy = 0;
      held_load(QUICKACK_LOW);
      for (int b = 0; b < banks; b++) accepts_before[b] = bank_accepts[b];
      ack_policy = 1;
      held_load(QUICKACK_HIGH);
      for (int b = 0; b < banks; b++)
        if (bank_accepts[b] == accepts_before[b])
          fail($sformatf("quick-ACK sustained: bank %0d took no event in the %0d cycles after ack_ready stretch %0d",
                         b, QUICKACK_HIGH, stretch));
    end
    generator = 0;
    line_every = 0;
    wait_drained(8000);
    for (int i = 0; i < 64; i++) probe(below(CONNECTIONS));
    wait_drained();
    quickack_write(32'h0);
    wait_drained();
  endtask

  // OPEN AFTER A CORE RESET
  // Eight lines wait in the snoop FIFO through a core reset, the last of them with an old pointer
  // of connection 9. The host writes slot 9 = 0 as rx_ready rises and sends OPEN at 0 two cycles
  // later. The init value of consumed was set by no line, so that OPEN is refused unless the new
  // line has already been applied, which it cannot be before it has left the agent. The retry is
  // accepted, and consumed must then follow the application alone.
  task automatic test_open_after_reset();
    int              conn;
    int              count;
    int              waited;
    logic [31:0]     old_pointer;
    logic [127:0]    reply;
    longint unsigned released;
    longint unsigned ready_at;
    longint unsigned reply_at;
    longint unsigned line_at;
    longint unsigned lines_before;

    conn = 9;
    old_pointer = 32'h1000_0258;
    open_connection(conn, 32'h1000_0000, 0, 0);
    wait_drained();
    send_relative(conn, 0, 1000, 1);
    wait_drained();

    // lines 2 to 8, then line 1 with the old pointer, all sent while the core is in reset
    fork
      core_reset_pulse(32);
      begin
        cycles(RESET_SETTLE + 4);
        for (int line = 2; line <= 8; line++) agent.mark(line);
        agent.write_pointer(conn, old_pointer);
      end
    join
    released = cycle;
    if (agent.pending.size() != 0)
      fail($sformatf("open_after_reset: %0d lines still in the agent at the end of the reset", agent.pending.size()));

    // slot rewritten as rx_ready rises, OPEN two cycles later
    wait_ready(400);
    ready_at = cycle + 1;
    lines_before = agent.lines_sent;
    agent.write_pointer(conn, 32'h0);
    count = acks_of[conn];
    accept_cycles.delete();
    log_accepts = 1'b1;
    cycles(1);
    send(open_descriptor(conn, 32'h0, 32'h0900_0001, 0, 0));
    line_at = 0;
    waited = 0;
    while (acks_of[conn] == count && waited < 200) begin
      @(negedge core_clk);
      waited++;
      if (line_at == 0 && agent.lines_sent != lines_before) line_at = cycle;
    end
    log_accepts = 1'b0;
    reply_at = cycle;
    reply = ack_of[conn];
    $display("open_after_reset: rx_ready in cycle R = release + %0d, OPEN accepted in R + %0d, answered in R + %0d with %s, new line left the agent in R + %0d",
             ready_at - released, (accept_cycles.size() != 0) ? int'(accept_cycles[0] - ready_at) : -1,
             reply_at - ready_at, describe(reply), (line_at != 0) ? int'(line_at - ready_at) : -1);
    if (accept_cycles.size() == 0 || accept_cycles[0] > ready_at + 4)
      fail("open_after_reset: OPEN not accepted within 4 cycles of rx_ready");
    if (acks_of[conn] != count + 1) begin
      fail("open_after_reset: no response to the OPEN within 200 cycles");
    end else if (reply[127:124] == KIND_OPEN_ACCEPTED && (line_at == 0 || line_at >= reply_at)) begin
      fail($sformatf("open_after_reset: OPEN at 0 accepted before the new line of slot %0d left the agent: %s",
                     conn, describe(reply)));
    end else if (reply[127:124] == KIND_OPEN_REFUSED && reply[111:80] != 32'h0 && reply[111:80] != old_pointer) begin
      fail($sformatf("open_after_reset: refusal reports neither the init value nor the old pointer: %s", describe(reply)));
    end else if (!(reply[127:124] inside {KIND_OPEN_ACCEPTED, KIND_OPEN_REFUSED})) begin
      fail($sformatf("open_after_reset: OPEN answered with %s", describe(reply)));
    end
    wait_drained();
    if (acks_of[conn] != count + 1)
      fail($sformatf("open_after_reset: %0d ACKs after the OPEN, one expected (last %s)", acks_of[conn] - count,
                     describe(ack_of[conn])));

    // retry once the new line has been applied
    if (reply[127:124] == KIND_OPEN_REFUSED) begin
      count = acks_of[conn];
      send(open_descriptor(conn, 32'h0, 32'h0900_0002, 0, 0));
      wait_drained();
      expect_ack(conn, count, KIND_OPEN_ACCEPTED, 32'h0, 0);
    end

    // 2,000 bytes in order, of which the application reads 300. The edge may move by 300 only,
    // below the threshold of 1,460, so nothing is sent. Sequences are given in full, because the
    // traffic generator's state does not follow a block that took the first OPEN.
    count = acks_of[conn];
    send(data_descriptor(conn, 32'd0, 1000, 32'h0900_0011));
    send(data_descriptor(conn, 32'd1000, 1000, 32'h0900_0012));
    wait_drained();
    agent.write_pointer(conn, 32'd300);
    wait_drained();
    if (acks_of[conn] != count)
      fail($sformatf("open_after_reset: %0d ACKs after 2,000 bytes and a read of 300, none expected (last %s)",
                     acks_of[conn] - count, describe(ack_of[conn])));

    // consumed in a refusal, the window in a probe, then the whole read
    count = acks_of[conn];
    send(open_descriptor(conn, 32'h5555_0000, 32'h0900_0003, 0, 0));
    wait_drained();
    expect_ack(conn, count, KIND_OPEN_REFUSED, 32'd300, 0);
    count = acks_of[conn];
    send(data_descriptor(conn, 32'd1999, 1, 32'h0900_0013));
    wait_drained();
    expect_ack(conn, count, KIND_IMMEDIATE, 32'd2000, 2096);
    count = acks_of[conn];
    agent.write_pointer(conn, 32'd2000);
    wait_drained();
    expect_ack(conn, count, KIND_WINDOW_UPDATE, 32'd2000, 4096);
    expect_state(conn, 32'd2000, 22'd4096);
  endtask

  // ONE MSS PER SEGMENT
  // A 319-byte in-order segment on an armed connection (2 MiB buffer, scale 13, consumed ahead
  // of rcv_nxt), with an MSS write accepted from one cycle before it to nine cycles after it,
  // from 100 to 9000 and back. With MSS 100 the segment is sent at once and the edge moves by
  // 1,249 bytes (window 256). With 9000 it stays armed. Anything else mixes the two values, and
  // a segment behind the write must see the new one. The segment's arrival takes both slot
  // phases, since an issue may wait a cycle for an even cycle.
  function automatic int mss_case(int direction, int gap, int phase);
    return connection(70 + 24 * direction + 2 * (gap + 1) + phase, (gap + 1) % banks);
  endfunction

  task automatic test_mss_write();
    int          conn;
    int          count;
    int          seen_mss;
    int          values[2] = '{100, 9000};
    int          old_mss;
    int          new_mss;
    logic [31:0] rcv_nxt;
    string       seen;

    for (int direction = 0; direction < 2; direction++) begin
      old_mss = values[direction];
      new_mss = values[1 - direction];

      // one connection per case, armed by 930 bytes with used = 0
      register_write(REG_MSS, old_mss);
      for (int gap = -1; gap <= 9; gap++)
        for (int phase = 0; phase < 2; phase++)
          if (gap != 0) open_connection(mss_case(direction, gap, phase), rnd(), 9, 13);
      wait_drained();
      for (int gap = -1; gap <= 9; gap++)
        for (int phase = 0; phase < 2; phase++)
          if (gap != 0) begin
            conn = mss_case(direction, gap, phase);
            agent.write_pointer(conn, model.eager[conn].consumed + 32'h0010_0000);
          end
      wait_drained();
      for (int gap = -1; gap <= 9; gap++)
        for (int phase = 0; phase < 2; phase++)
          if (gap != 0) send_relative(mss_case(direction, gap, phase), 0, 930, 1);
      wait_drained();

      seen = "";
      for (int gap = -1; gap <= 9; gap++)
        for (int phase = 0; phase < 2; phase++) begin
          if (gap == 0) continue;
          conn = mss_case(direction, gap, phase);
          expect_armed("mss_write, first segment", conn, 1'b1);
          register_write(REG_MSS, old_mss);
          wait_drained();
          count = acks_of[conn];
          rcv_nxt = model.eager[conn].rcv_nxt + 32'd319;

          // segment accepted in the given phase, the write gap cycles from it
          while ((cycle + 2 + ((gap < 0) ? 1 : 0)) % 2 != phase) @(negedge core_clk);
          accept_cycles.delete();
          log_accepts = 1'b1;
          if (gap < 0) begin
            register_write(REG_MSS, new_mss);
            send_relative(conn, 0, 319, 1);
          end else begin
            send_relative(conn, 0, 319, 1);
            cycles(gap);
            register_write(REG_MSS, new_mss);
          end
          while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
          log_accepts = 1'b0;
          wait_drained();
          if (accept_cycles.size() != 2
              || accept_cycles[(gap < 0) ? 1 : 0] % 2 != phase || accept_cycles[1] != accept_cycles[0] + ((gap < 0) ? 1 : gap))
            fail($sformatf("mss_write: segment in phase %0d and write %0d cycles from it not accepted so", phase, gap));

          if (acks_of[conn] == count && model.armed(conn))
            seen_mss = 9000;
          else if (acks_of[conn] == count + 1 && ack_of[conn][127:124] == KIND_IMMEDIATE
                   && ack_of[conn][111:80] == rcv_nxt && ack_of[conn][79:64] == 16'd256)
            seen_mss = 100;
          else
            seen_mss = 0;
          seen = {seen, (seen_mss == 0) ? " mixed" : $sformatf(" %0d", seen_mss)};
          if (seen_mss == 0)
            fail($sformatf("mss_write: MSS %0d to %0d written %0d cycles after a segment in phase %0d: %0d ACKs (last %s), expected none (MSS 9000) or kind 1 window 256 (MSS 100)",
                           old_mss, new_mss, gap, phase, acks_of[conn] - count, describe(ack_of[conn])));
          else if (gap < 0 && seen_mss != new_mss)
            fail($sformatf("mss_write: segment accepted after the write of MSS %0d saw %0d", new_mss, seen_mss));
        end
      $display("mss_write: MSS %0d to %0d written -1 and 1 to 9 cycles after the segment, phases 0 and 1, seen as:%s",
               old_mss, new_mss, seen);
    end
    register_write(REG_MSS, MSS_RESET);
    wait_drained();
  endtask

  // RUN CONTROL
  task automatic run_test(string name);
    case (name)
      "latency":         test_latency();
      "same_connection": test_same_connection();
      "sustained":       test_sustained();
      "virus":           test_virus();
      "idle":            test_idle();
      "random":          test_random();
      "config":          test_config();
      "window":          test_window();
      "reset_core":      test_reset(0);
      "reset_coh":       test_reset(1);
      "reset_both":      test_reset(2);
      "reopen":          test_reopen();
      "deadline_share":  test_deadline_share();
      "window_limit":    test_window_limit();
      "wake_on_sweep":   test_wake_on_sweep();
      "quickack":        test_quickack();
      "quickack_latency": test_quickack_latency();
      "quickack_sustained": test_quickack_sustained();
      "open_after_reset": test_open_after_reset();
      "mss_write":       test_mss_write();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A second test of the run (+then=NAME) starts after a core reset, from the state of a new run.
  // The sign-off bench takes at most twelve runs, so the directed tests share runs this way.
  task automatic restart_core();
    wait_drained();
    core_reset_pulse(8);
    wait_ready(1000);
    open_list.delete();
    traffic_list.delete();
    sleepers.delete();
    model.allowance = 64;
    foreach (edge_live[i]) begin
      edge_live[i] = 1'b0;
      edge_armed[i] = 1'b0;
      ack_of[i] = '0;
      acks_of[i] = 0;
      delayed_of[i] = 0;
    end
    refusals.delete();
    edges_checked = 0;
    register_read(REG_STATUS);
    wait_drained();
  endtask

  function automatic int watchdog_cycles(string name);
    case (name)
      "latency", "idle", "window", "window_limit":    return 20000;
      "open_after_reset":                              return 20000;
      "mss_write":                                     return 40000;
      "reopen", "deadline_share", "wake_on_sweep":     return 40000;
      "same_connection", "virus":                      return 30000;
      "sustained", "config":                           return 40000;
      "quickack", "quickack_latency":                  return 40000;
      "quickack_sustained":                            return 40000;
      "random":                                        return 60000;
      default:                                         return 120000;
    endcase
  endfunction

  task automatic finish_run();
    $display("%s: %0d cycles, %0d events, %0d ACKs (%0d immediate, %0d delayed, %0d window updates, %0d responses), %0d opens accepted, %0d refused, %0d lines, %0d core and %0d coherence resets",
             test_name, cycle, rx_accepted, model.acks, model.immediate_acks, model.delayed_acks,
             model.window_updates, model.responses, model.opens_accepted, model.opens_refused,
             agent.lines_sent, core_resets, coh_resets);
    if (model.errors + bench_failures + port_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d model, %0d bench, %0d port failures", test_name, model.errors,
               bench_failures, port_failures);
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_conn=%d", model.trace_conn)) model.trace_conn = -1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int i = 0; i < 8; i++) void'(rnd());

    start_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      restart_core();
      run_test(next_name);
      test_name = {test_name, " then ", next_name};
    end
    wait_drained();
    if (!agent.idle()) fail($sformatf("%0d credits at the end, eight expected", agent.credits));
    finish_run();
  end

  // WATCHDOG
  initial begin
    string name;
    string next;
    int    limit;
    if (!$value$plusargs("test=%s", name)) name = "latency";
    limit = watchdog_cycles(name);
    if ($value$plusargs("then=%s", next)) begin
      limit += watchdog_cycles(next);
      name = {name, " then ", next};
    end
    repeat (limit) @(posedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", name, limit));
    finish_run();
  end

endmodule
