package oma_model_pkg;

  import oma_pkg::*;

  localparam int CONNECTIONS = 4096;
  localparam int LINES = 512;
  localparam logic [31:0] ID_VALUE = 32'h41434B08;
  localparam int SEARCH_LIMIT = 20000;
  localparam logic [1:0] DACK_NO_POINTER = 2'b11;   // closed, no pointer since the init pass

  // UPDATES AND CANDIDATE STATES
  typedef struct packed {
    logic         pointer_update;   // snooped pointer, else a receive event
    logic         optional_update;  // may have been lost in a reset
    logic [127:0] descriptor;
    logic [31:0]  pointer;
    logic [15:0]  mss;
    logic         quickack;
    logic         quickack_either;  // queued at an ACK_CTRL write, so it may see either value
    logic         mss_either;       // queued at an MSS write, so it may see mss_other instead
    logic [15:0]  mss_other;
    logic [63:0]  arm_earliest;     // delayed-ACK window if this event arms one
    logic [63:0]  arm_latest;
  } update_t;

  typedef struct packed {
    context_t    ctx;
    logic [15:0] rx_done;
    logic [15:0] pointer_done;
    logic [63:0] arm_earliest;
    logic [63:0] arm_latest;
  } candidate_t;

  // FIELD HELPERS
  function automatic bit context_open(logic [1:0] dack);
    return dack == DACK_OPEN || dack == DACK_ARMED;
  endfunction

  // The init pass leaves every context closed with no pointer
  function automatic context_t init_context();
    context_t c;
    c = '0;
    c.dack = DACK_NO_POINTER;
    return c;
  endfunction

  function automatic int unsigned buffer_bytes(logic [3:0] buf_log2);
    return 32'd4096 << buf_log2;
  endfunction

  function automatic logic [3:0] clamped(logic [3:0] value, logic [3:0] limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic logic [127:0] ack_descriptor(logic [3:0] kind, logic [11:0] conn, context_t c);
    logic [127:0] a;
    logic [21:0]  scaled;
    a = '0;
    scaled = c.rcv_wnd >> c.wscale;
    a[127:124] = kind;
    a[123:112] = conn;
    a[111:80] = c.rcv_nxt;
    a[79:64] = (scaled > 22'd65535) ? 16'hFFFF : scaled[15:0];
    a[63:32] = c.ts_recent;
    return a;
  endfunction

  function automatic logic [127:0] open_response(logic [3:0] kind, logic [11:0] conn, logic [31:0] consumed);
    logic [127:0] a;
    a = '0;
    a[127:124] = kind;
    a[123:112] = conn;
    a[111:80] = consumed;
    return a;
  endfunction

  function automatic string describe(logic [127:0] a);
    if (a[127:124] == KIND_REG_RESPONSE)
      return $sformatf("kind 8 addr 0x%02h value 0x%08h (raw %032h)", a[119:112], a[63:32], a);
    return $sformatf("kind %0d conn %0d ack 0x%08h window %0d tsecr 0x%08h (raw %032h)",
                     a[127:124], a[123:112], a[111:80], a[79:64], a[63:32], a);
  endfunction

  // WINDOW
  function automatic context_t window_recomputed(context_t c, logic [15:0] mss, output bit moved);
    longint bytes;
    longint used;
    longint free_bytes;
    longint threshold;
    bytes = longint'(buffer_bytes(c.buf_log2));
    used = longint'(int'(c.rcv_nxt - c.consumed));
    if (used < 0) used = 0;
    if (used > bytes) used = bytes;
    free_bytes = bytes - used;
    threshold = (bytes / 2 < longint'(mss)) ? bytes / 2 : longint'(mss);
    moved = 1'b0;
    if (free_bytes - longint'(c.rcv_wnd) >= threshold) begin
      c.rcv_wnd = free_bytes[21:0];
      moved = 1'b1;
    end
    return c;
  endfunction

  // A closed context keeps only consumed and its closed code
  function automatic candidate_t normalised(candidate_t cand);
    logic [31:0] consumed;
    logic [1:0]  dack;
    if (!context_open(cand.ctx.dack)) begin
      consumed = cand.ctx.consumed;
      dack = cand.ctx.dack;
      cand.ctx = '0;
      cand.ctx.consumed = consumed;
      cand.ctx.dack = dack;
      cand.arm_earliest = '0;
      cand.arm_latest = '0;
    end
    return cand;
  endfunction

  // RECEIVE EVENT
  function automatic candidate_t step_receive(candidate_t cand, update_t u, logic [11:0] conn,
                                              output bit sends, output logic [127:0] ack);
    context_t    c;
    logic [3:0]  op;
    logic [31:0] seq;
    logic [15:0] len;
    logic [31:0] tsval;
    logic [1:0]  dack_before;
    longint      window;
    longint      s;
    longint      e;
    longint      advance;
    bit          acceptable;
    bit          in_order;
    bit          immediate;
    bit          moved;

    c = cand.ctx;
    op = u.descriptor[127:124];
    seq = u.descriptor[111:80];
    len = u.descriptor[79:64];
    tsval = u.descriptor[63:32];
    sends = 1'b0;
    ack = '0;
    immediate = 1'b0;

    case (op)
      OP_OPEN: begin
        if (c.dack != DACK_NO_POINTER && c.consumed == seq) begin
          c = '0;
          c.rcv_nxt = seq;
          c.consumed = seq;
          c.ts_recent = tsval;
          c.buf_log2 = clamped(u.descriptor[31:28], 4'd9);
          c.wscale = clamped(u.descriptor[27:24], 4'd14);
          c.rcv_wnd = buffer_bytes(c.buf_log2);
          c.dack = DACK_OPEN;
          cand.arm_earliest = '0;
          cand.arm_latest = '0;
          ack = open_response(KIND_OPEN_ACCEPTED, conn, c.consumed);
        end else begin
          ack = open_response(KIND_OPEN_REFUSED, conn, c.consumed);
        end
        sends = 1'b1;
      end

      OP_CLOSE: begin
        if (c.dack != DACK_NO_POINTER) begin
          c = '0;
          c.consumed = cand.ctx.consumed;
        end
      end

      OP_DATA: begin
        if (context_open(c.dack)) begin
          dack_before = c.dack;
          window = longint'(c.rcv_wnd);
          s = longint'(int'(seq - c.rcv_nxt));
          e = s + longint'(len);

          // acceptability
          if (len == 0)
            acceptable = (window == 0 && s == 0) || (window > 0 && s >= 0 && s < window);
          else
            acceptable = (window > 0) && ((s >= 0 && s < window) || (e >= 1 && e <= window));

          // new data, trimmed at the right edge
          if (acceptable && len != 0 && s <= 0 && e > 0) begin
            advance = (e < window) ? e : window;
            c.rcv_nxt = c.rcv_nxt + advance[31:0];
            c.rcv_wnd = c.rcv_wnd - advance[21:0];
          end

          // timestamp echo
          if (acceptable && s <= 0 && dack_before == DACK_OPEN && int'(tsval - c.ts_recent) >= 0)
            c.ts_recent = tsval;

          // ACK choice
          // With QUICKACK set an in-order segment is answered at once whatever dack holds, so
          // nothing is armed, and an armed deadline is cleared below as for any immediate ACK.
          in_order = acceptable && len != 0 && s == 0 && e <= window;
          if (acceptable && len == 0) begin
            immediate = 1'b0;
          end else if (!in_order) begin
            immediate = 1'b1;
          end else if (u.quickack) begin
            immediate = 1'b1;
          end else if (dack_before == DACK_OPEN) begin
            c.dack = DACK_ARMED;
            cand.arm_earliest = u.arm_earliest;
            cand.arm_latest = u.arm_latest;
          end else if (len >= u.mss) begin
            immediate = 1'b1;
          end

          if (immediate) begin
            c = window_recomputed(c, u.mss, moved);
            c.dack = DACK_OPEN;
            cand.arm_earliest = '0;
            cand.arm_latest = '0;
            ack = ack_descriptor(KIND_IMMEDIATE, conn, c);
            sends = 1'b1;
          end
        end
      end

      default: ;
    endcase

    cand.ctx = c;
    return normalised(cand);
  endfunction

  // POINTER UPDATE
  function automatic candidate_t step_pointer(candidate_t cand, update_t u, logic [11:0] conn,
                                              output bit sends, output logic [127:0] ack);
    context_t c;
    bit       moved;
    c = cand.ctx;
    sends = 1'b0;
    ack = '0;
    // A closed context takes every pointer. In an open one a stale pointer leaves consumed alone,
    // but the window is still recomputed, as for every pointer update of an open context.
    if (!context_open(c.dack) || int'(u.pointer - c.consumed) >= 0) c.consumed = u.pointer;
    if (c.dack == DACK_NO_POINTER) c.dack = DACK_CLOSED;
    if (context_open(c.dack)) begin
      c = window_recomputed(c, u.mss, moved);
      if (moved) begin
        c.dack = DACK_OPEN;
        cand.arm_earliest = '0;
        cand.arm_latest = '0;
        ack = ack_descriptor(KIND_WINDOW_UPDATE, conn, c);
        sends = 1'b1;
      end
    end
    cand.ctx = c;
    return normalised(cand);
  endfunction

  // TIMER EVENT
  function automatic candidate_t step_timer(candidate_t cand, logic [11:0] conn, logic [15:0] mss,
                                            output bit sends, output logic [127:0] ack);
    context_t c;
    bit       moved;
    c = cand.ctx;
    sends = 1'b0;
    ack = '0;
    if (c.dack == DACK_ARMED) begin
      c = window_recomputed(c, mss, moved);
      c.dack = DACK_OPEN;
      cand.arm_earliest = '0;
      cand.arm_latest = '0;
      ack = ack_descriptor(KIND_DELAYED, conn, c);
      sends = 1'b1;
    end
    cand.ctx = c;
    return cand;
  endfunction

  // ONE CONNECTION
  // The scoreboard keeps every state that some order of the pending receive events and
  // pointer updates can reach and that the ACKs seen so far allow. Receive events keep their
  // order, pointer updates keep theirs, and the two interleave freely, as the ordering table
  // of the interface specification permits. An OPEN is a receive event, so whether it is
  // accepted follows the order searched. Final states are checked through probes.
  class oma_connection;
    logic [11:0] id;
    bit          failed;        // reported once, then no longer checked
    candidate_t  candidates[$];
    update_t     receives[$];
    update_t     pointers[$];

    function new(int index);
      candidate_t start;
      start = '0;
      start.ctx = init_context();
      id = index[11:0];
      candidates.push_back(start);
    endfunction

    function bit busy();
      return receives.size() != 0 || pointers.size() != 0;
    endfunction

    // An update queued at an ACK_CTRL or MSS write is tried with both values. One variant
    // holds one MSS for the whole update.
    static function int variants(update_t u);
      return (u.quickack_either ? 2 : 1) * (u.mss_either ? 2 : 1);
    endfunction

    static function update_t variant(update_t u, int v);
      if (u.quickack_either) begin
        u.quickack = v[0];
        v = v >> 1;
      end
      if (u.mss_either && v[0]) u.mss = u.mss_other;
      return u;
    endfunction

    static function bit listed(candidate_t list[$], candidate_t c);
      foreach (list[i])
        if (list[i] == c) return 1'b1;
      return 1'b0;
    endfunction

    function void trim();
      int rx_min;
      int pointer_min;
      rx_min = 1 << 30;
      pointer_min = 1 << 30;
      foreach (candidates[i]) begin
        if (int'(candidates[i].rx_done) < rx_min) rx_min = candidates[i].rx_done;
        if (int'(candidates[i].pointer_done) < pointer_min) pointer_min = candidates[i].pointer_done;
      end
      repeat (rx_min) void'(receives.pop_front());
      repeat (pointer_min) void'(pointers.pop_front());
      foreach (candidates[i]) begin
        candidates[i].rx_done -= rx_min[15:0];
        candidates[i].pointer_done -= pointer_min[15:0];
      end
    endfunction

    // First ACK of the plain order (receive events first), for reports
    function string predicted();
      candidate_t   c;
      bit           sends;
      logic [127:0] a;
      c = candidates[0];
      while (c.rx_done < receives.size() || c.pointer_done < pointers.size()) begin
        if (c.rx_done < receives.size()) begin
          c = step_receive(c, receives[c.rx_done], id, sends, a);
          c.rx_done++;
        end else begin
          c = step_pointer(c, pointers[c.pointer_done], id, sends, a);
          c.pointer_done++;
        end
        if (sends) return describe(a);
      end
      if (c.ctx.dack == DACK_ARMED) return "a delayed ACK only";
      return "no ACK";
    endfunction

    // Match one ACK of this connection; 0 when no order of the pending updates sends it
    function bit observe(logic [127:0] ack, longint unsigned now, logic [15:0] mss, output string detail);
      candidate_t   work[$];
      candidate_t   seen[$];
      candidate_t   found[$];
      candidate_t   c;
      candidate_t   n;
      bit           sends;
      logic [127:0] a;
      int           steps;
      bit           timer_outside;
      update_t      u;

      detail = "";
      if (failed) return 1'b1;
      work = candidates;
      seen = candidates;
      steps = 0;
      timer_outside = 1'b0;

      while (work.size() != 0 && steps < SEARCH_LIMIT) begin
        c = work.pop_front();
        steps++;

        if (c.rx_done < receives.size())
          for (int v = 0; v < variants(receives[c.rx_done]); v++) begin
            n = step_receive(c, variant(receives[c.rx_done], v), id, sends, a);
            n.rx_done++;
            if (sends) begin
              if (a === ack && !listed(found, n)) found.push_back(n);
            end else if (!listed(seen, n)) begin
              seen.push_back(n);
              work.push_back(n);
            end
          end

        if (c.pointer_done < pointers.size()) begin
          u = pointers[c.pointer_done];
          for (int v = 0; v < variants(u); v++) begin
            n = step_pointer(c, variant(u, v), id, sends, a);
            n.pointer_done++;
            if (sends) begin
              if (a === ack && !listed(found, n)) found.push_back(n);
            end else if (!listed(seen, n)) begin
              seen.push_back(n);
              work.push_back(n);
            end
          end
          if (u.optional_update) begin
            n = c;
            n.pointer_done++;
            if (!listed(seen, n)) begin
              seen.push_back(n);
              work.push_back(n);
            end
          end
        end

        if (ack[127:124] == KIND_DELAYED && c.ctx.dack == DACK_ARMED) begin
          n = step_timer(c, id, mss, sends, a);
          if (a === ack) begin
            if (now >= c.arm_earliest && now <= c.arm_latest) begin
              if (!listed(found, n)) found.push_back(n);
            end else begin
              timer_outside = 1'b1;
              detail = $sformatf("delayed ACK at cycle %0d outside its window %0d to %0d",
                                 now, c.arm_earliest, c.arm_latest);
            end
          end
        end
      end

      if (steps >= SEARCH_LIMIT) begin
        detail = $sformatf("connection %0d: too many possible orders (%0d receive, %0d pointer updates pending)",
                           id, receives.size(), pointers.size());
        failed = 1'b1;
        return 1'b0;
      end
      if (found.size() == 0) begin
        if (!timer_outside)
          detail = $sformatf("expected %s", predicted());
        failed = 1'b1;
        return 1'b0;
      end
      candidates = found;
      trim();
      return 1'b1;
    endfunction

    // Apply what is left once the block is quiet; 0 when an ACK is still owed
    function bit settle(output string detail);
      candidate_t   work[$];
      candidate_t   seen[$];
      candidate_t   done[$];
      candidate_t   c;
      candidate_t   n;
      bit           sends;
      logic [127:0] a;
      int           steps;
      update_t      u;

      detail = "";
      if (!busy() || failed) return 1'b1;
      work = candidates;
      seen = candidates;
      steps = 0;
      while (work.size() != 0 && steps < SEARCH_LIMIT) begin
        c = work.pop_front();
        steps++;
        if (c.rx_done == receives.size() && c.pointer_done == pointers.size()) begin
          if (!listed(done, c)) done.push_back(c);
          continue;
        end
        if (c.rx_done < receives.size())
          for (int v = 0; v < variants(receives[c.rx_done]); v++) begin
            n = step_receive(c, variant(receives[c.rx_done], v), id, sends, a);
            n.rx_done++;
            if (!sends && !listed(seen, n)) begin
              seen.push_back(n);
              work.push_back(n);
            end
          end
        if (c.pointer_done < pointers.size()) begin
          u = pointers[c.pointer_done];
          for (int v = 0; v < variants(u); v++) begin
            n = step_pointer(c, variant(u, v), id, sends, a);
            n.pointer_done++;
            if (!sends && !listed(seen, n)) begin
              seen.push_back(n);
              work.push_back(n);
            end
          end
          if (u.optional_update) begin
            n = c;
            n.pointer_done++;
            if (!listed(seen, n)) begin
              seen.push_back(n);
              work.push_back(n);
            end
          end
        end
      end
      if (done.size() == 0) begin
        detail = $sformatf("connection %0d: ACK missing, expected %s", id, predicted());
        failed = 1'b1;
        return 1'b0;
      end
      candidates = done;
      trim();
      return 1'b1;
    endfunction

    function bit overdue(longint unsigned now);
      if (busy() || failed) return 1'b0;
      foreach (candidates[i])
        if (candidates[i].ctx.dack != DACK_ARMED || now <= candidates[i].arm_latest) return 1'b0;
      return 1'b1;
    endfunction

    function bit settled_state(output context_t c);
      c = candidates[0].ctx;
      if (busy()) return 1'b0;
      foreach (candidates[i])
        if (candidates[i].ctx != c) return 1'b0;
      return 1'b1;
    endfunction

    function void make_optional();
      foreach (pointers[i]) pointers[i].optional_update = 1'b1;
    endfunction

    function void close_all();
      candidate_t start;
      start = '0;
      start.ctx = init_context();
      receives.delete();
      candidates.delete();
      candidates.push_back(start);
      make_optional();
    endfunction
  endclass

  // WHOLE BLOCK
  class oma_model;
    oma_connection connections[CONNECTIONS];
    context_t      eager[CONNECTIONS];  // every update applied at once, for the traffic generator
    logic [15:0]   mss;
    logic [14:0]   dack_timeout;
    logic [15:0]   tick_len;
    logic          quickack;
    int            banks;               // from the first ID read, 0 before it
    logic [7:0]    response_addr[$];
    logic [31:0]   response_value[$];
    int            allowance;           // core cycles of queueing allowed to a delayed ACK
    int            trace_conn;          // connection whose updates are printed, or -1
    int            errors;
    int            error_limit;
    longint unsigned acks;
    longint unsigned immediate_acks;
    longint unsigned delayed_acks;
    longint unsigned window_updates;
    longint unsigned opens_accepted;
    longint unsigned opens_refused;
    longint unsigned responses;

    function new();
      foreach (connections[i]) connections[i] = new(i);
      foreach (eager[i]) eager[i] = init_context();
      allowance = 64;
      trace_conn = -1;
      errors = 0;
      error_limit = 20;
      banks = 0;
      reset_registers();
    endfunction

    function void reset_registers();
      mss = MSS_RESET;
      dack_timeout = DACK_TIMEOUT_RESET;
      tick_len = TICK_LEN_RESET;
      quickack = 1'b0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL %s", message);
    endfunction

    function logic [31:0] register_value(logic [7:0] addr);
      case (addr)
        REG_ID:           return (banks == 0) ? ID_VALUE : {ID_VALUE[31:8], 8'(banks)};
        REG_MSS:          return {16'd0, mss};
        REG_DACK_TIMEOUT: return {17'd0, dack_timeout};
        REG_TICK_LEN:     return {16'd0, tick_len};
        REG_STATUS:       return 32'd1;
        REG_ACK_CTRL:     return {31'd0, quickack};
        default:          return 32'd0;
      endcase
    endfunction

    function longint unsigned tick_cycles();
      return longint'(tick_len) * 256;
    endfunction

    // RESETS
    // Called once the core reset has acted: queued events and ACKs are gone, contexts closed.
    function void reset_core();
      foreach (connections[i]) connections[i].close_all();
      foreach (eager[i]) eager[i] = init_context();
      response_addr.delete();
      response_value.delete();
      reset_registers();
    endfunction

    // Lines in the FIFO and a line being fanned out may be lost.
    function void reset_coh();
      foreach (connections[i]) connections[i].make_optional();
    endfunction

    // QUICK-ACK MODE
    // Receive events still pending when the bit changes may see either value.
    function void write_quickack(logic value);
      if (value != quickack)
        foreach (connections[i])
          foreach (connections[i].receives[k]) connections[i].receives[k].quickack_either = 1'b1;
      quickack = value;
    endfunction

    // MSS
    // Updates still pending at a write may see the old or the new value, but one of them for
    // both the ACK choice and the window threshold. An update pending across two writes is
    // allowed its own value and the last one only.
    static function update_t mss_marked(update_t u, logic [15:0] value);
      u.mss_either = u.mss != value;
      u.mss_other = value;
      return u;
    endfunction

    function void write_mss(logic [15:0] value);
      if (value != mss)
        foreach (connections[i]) begin
          foreach (connections[i].receives[k])
            connections[i].receives[k] = mss_marked(connections[i].receives[k], value);
          foreach (connections[i].pointers[k])
            connections[i].pointers[k] = mss_marked(connections[i].pointers[k], value);
        end
      mss = value;
    endfunction

    // INPUTS
    // With expected set the traffic generator's state takes an OPEN as accepted, as the host does
    // once its slot's line has been sent. The scoreboard still follows the order of application.
    function void accept_receive(logic [127:0] d, longint unsigned now, bit expected = 1'b0);
      logic [3:0]   op;
      logic [7:0]   addr;
      logic [15:0]  value;
      update_t      u;
      candidate_t   e;
      bit           sends;
      logic [127:0] a;
      longint       low;

      op = d[127:124];
      addr = d[119:112];
      case (op)
        OP_REG_WRITE: begin
          value = d[47:32];
          case (addr)
            REG_MSS:          write_mss(value);
            REG_DACK_TIMEOUT: dack_timeout = value[14:0];
            REG_TICK_LEN:     tick_len = (value < TICK_LEN_MIN) ? TICK_LEN_MIN : value;
            REG_ACK_CTRL:     write_quickack(value[0]);
            default: ;
          endcase
        end

        OP_REG_READ: begin
          response_addr.push_back(addr);
          response_value.push_back(register_value(addr));
        end

        OP_DATA, OP_OPEN, OP_CLOSE: begin
          u = '0;
          u.descriptor = d;
          u.mss = mss;
          u.quickack = quickack;
          low = (longint'(dack_timeout) - 1) * longint'(tick_cycles());
          u.arm_earliest = (low > 0) ? now + low : now;
          u.arm_latest = now + (longint'(dack_timeout) + 1) * tick_cycles() + allowance;
          connections[d[123:112]].receives.push_back(u);
          if (trace_conn == int'(d[123:112]))
            $display("TRACE cycle %0d: receive op %0d seq 0x%08h len %0d tsval 0x%08h, pending %0d", now, op,
                     d[111:80], d[79:64], d[63:32], connections[d[123:112]].receives.size());
          e = '0;
          e.ctx = eager[d[123:112]];
          if (expected && op == OP_OPEN) begin
            e.ctx.consumed = d[111:80];
            if (e.ctx.dack == DACK_NO_POINTER) e.ctx.dack = DACK_CLOSED;
          end
          e = step_receive(e, u, d[123:112], sends, a);
          eager[d[123:112]] = e.ctx;
        end

        default: ;
      endcase
    endfunction

    function void accept_line(logic [8:0] line, logic [511:0] data, longint unsigned now);
      update_t      u;
      candidate_t   e;
      bit           sends;
      logic [127:0] a;
      int           conn;
      for (int k = 0; k < 8; k++) begin
        conn = 8 * int'(line) + k;
        u = '0;
        u.pointer_update = 1'b1;
        u.pointer = data[64 * k +: 32];
        u.mss = mss;
        connections[conn].pointers.push_back(u);
        if (trace_conn == conn)
          $display("TRACE cycle %0d: pointer 0x%08h, pending %0d", now, u.pointer, connections[conn].pointers.size());
        e = '0;
        e.ctx = eager[conn];
        e = step_pointer(e, u, conn[11:0], sends, a);
        eager[conn] = e.ctx;
      end
    endfunction

    // OUTPUT
    function void observe_ack(logic [127:0] a, longint unsigned now);
      string detail;
      int    index;
      acks++;
      case (a[127:124])
        KIND_REG_RESPONSE: begin
          responses++;
          index = -1;
          foreach (response_addr[i])
            if (index < 0 && response_addr[i] == a[119:112] && response_value[i] == a[63:32]) index = i;
          // The block is built with 8 or 4 banks, and the first ID read tells which.
          foreach (response_addr[i])
            if (index < 0 && banks == 0 && response_addr[i] == REG_ID && a[119:112] == REG_ID
                && a[63:40] == ID_VALUE[31:8] && a[39:32] inside {8'd4, 8'd8}) begin
              index = i;
              banks = a[39:32];
            end
          if (index < 0 || a[123:120] != 0 || a[111:64] != 0 || a[31:0] != 0) begin
            fail($sformatf("cycle %0d: register response not expected: %s", now, describe(a)));
          end else begin
            response_addr.delete(index);
            response_value.delete(index);
          end
        end

        KIND_IMMEDIATE, KIND_DELAYED, KIND_WINDOW_UPDATE, KIND_OPEN_ACCEPTED, KIND_OPEN_REFUSED: begin
          if (a[127:124] == KIND_IMMEDIATE) immediate_acks++;
          if (a[127:124] == KIND_DELAYED) delayed_acks++;
          if (a[127:124] == KIND_WINDOW_UPDATE) window_updates++;
          if (a[127:124] == KIND_OPEN_ACCEPTED) opens_accepted++;
          if (a[127:124] == KIND_OPEN_REFUSED) opens_refused++;
          if (trace_conn == int'(a[123:112])) $display("TRACE cycle %0d: sent %s", now, describe(a));
          if (!connections[a[123:112]].observe(a, now, mss, detail))
            fail($sformatf("cycle %0d: connection %0d sent %s, %s", now, a[123:112], describe(a), detail));
        end

        default: fail($sformatf("cycle %0d: unknown ACK kind: %s", now, describe(a)));
      endcase
    endfunction

    // CHECKS AT QUIET POINTS
    function void settle_all(longint unsigned now);
      string detail;
      foreach (connections[i])
        if (!connections[i].settle(detail)) fail($sformatf("cycle %0d: %s", now, detail));
      foreach (response_addr[i])
        fail($sformatf("cycle %0d: register response for address 0x%02h missing", now, response_addr[i]));
      response_addr.delete();
      response_value.delete();
    endfunction

    function void check_overdue(longint unsigned now);
      foreach (connections[i])
        if (connections[i].overdue(now)) begin
          fail($sformatf("cycle %0d: connection %0d delayed ACK missing, due by cycle %0d",
                         now, i, connections[i].candidates[0].arm_latest));
          connections[i].candidates[0].arm_latest = '1;
        end
    endfunction

    function bit armed(int conn);
      foreach (connections[conn].candidates[i])
        if (connections[conn].candidates[i].ctx.dack == DACK_ARMED) return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
