diff -ru a/tb/oma_model_pkg.sv b/tb/oma_model_pkg.sv
--- a/tb/oma_model_pkg.sv	2026-12-24 18:11:01.803200313 +0000
+++ b/tb/oma_model_pkg.sv	2026-12-24 18:11:01.806987080 +0000
@@ -14,6 +14,8 @@
     logic [127:0] descriptor;
     logic [31:0]  pointer;
     logic [15:0]  mss;
+    logic         quickack;
+    logic         quickack_either;  // queued at an ACK_CTRL write, so it may see either value
     logic [63:0]  arm_earliest;     // delayed-ACK window if this event arms one
     logic [63:0]  arm_latest;
   } update_t;
@@ -174,11 +176,15 @@
             c.ts_recent = tsval;
 
           // ACK choice
+          // With QUICKACK set an in-order segment is answered at once whatever dack holds, so
+          // nothing is armed, and an armed deadline is cleared below as for any immediate ACK.
           in_order = acceptable && len != 0 && s == 0 && e <= window;
           if (acceptable && len == 0) begin
             immediate = 1'b0;
           end else if (!in_order) begin
             immediate = 1'b1;
+          end else if (u.quickack) begin
+            immediate = 1'b1;
           end else if (dack_before == DACK_OPEN) begin
             c.dack = DACK_ARMED;
             cand.arm_earliest = u.arm_earliest;
@@ -274,6 +280,16 @@
       return receives.size() != 0 || pointers.size() != 0;
     endfunction
 
+    // A receive event queued at an ACK_CTRL write is tried with both values of the bit
+    static function int variants(update_t u);
+      return u.quickack_either ? 2 : 1;
+    endfunction
+
+    static function update_t variant(update_t u, int v);
+      if (u.quickack_either) u.quickack = v[0];
+      return u;
+    endfunction
+
     static function bit listed(candidate_t list[$], candidate_t c);
       foreach (list[i])
         if (list[i] == c) return 1'b1;
@@ -341,16 +357,17 @@
         c = work.pop_front();
         steps++;
 
-        if (c.rx_done < receives.size()) begin
-          n = step_receive(c, receives[c.rx_done], id, sends, a);
-          n.rx_done++;
-          if (sends) begin
-            if (a === ack && !listed(found, n)) found.push_back(n);
-          end else if (!listed(seen, n)) begin
-            seen.push_back(n);
-            work.push_back(n);
+        if (c.rx_done < receives.size())
+          for (int v = 0; v < variants(receives[c.rx_done]); v++) begin
+            n = step_receive(c, variant(receives[c.rx_done], v), id, sends, a);
+            n.rx_done++;
+            if (sends) begin
+              if (a === ack && !listed(found, n)) found.push_back(n);
+            end else if (!listed(seen, n)) begin
+              seen.push_back(n);
+              work.push_back(n);
+            end
           end
-        end
 
         if (c.pointer_done < pointers.size()) begin
           u = pointers[c.pointer_done];
@@ -427,14 +444,15 @@
           if (!listed(done, c)) done.push_back(c);
           continue;
         end
-        if (c.rx_done < receives.size()) begin
-          n = step_receive(c, receives[c.rx_done], id, sends, a);
-          n.rx_done++;
-          if (!sends && !listed(seen, n)) begin
-            seen.push_back(n);
-            work.push_back(n);
+        if (c.rx_done < receives.size())
+          for (int v = 0; v < variants(receives[c.rx_done]); v++) begin
+            n = step_receive(c, variant(receives[c.rx_done], v), id, sends, a);
+            n.rx_done++;
+            if (!sends && !listed(seen, n)) begin
+              seen.push_back(n);
+              work.push_back(n);
+            end
           end
-        end
         if (c.pointer_done < pointers.size()) begin
           u = pointers[c.pointer_done];
           n = step_pointer(c, u, id, sends, a);
@@ -499,6 +517,8 @@
     logic [15:0]   mss;
     logic [14:0]   dack_timeout;
     logic [15:0]   tick_len;
+    logic          quickack;
+    int            banks;               // from the first ID read, 0 before it
     logic [7:0]    response_addr[$];
     logic [31:0]   response_value[$];
     int            allowance;           // core cycles of queueing allowed to a delayed ACK
@@ -520,6 +540,7 @@
       trace_conn = -1;
       errors = 0;
       error_limit = 20;
+      banks = 0;
       reset_registers();
     endfunction
 
@@ -527,6 +548,7 @@
       mss = MSS_RESET;
       dack_timeout = DACK_TIMEOUT_RESET;
       tick_len = TICK_LEN_RESET;
+      quickack = 1'b0;
     endfunction
 
     function void fail(string message);
@@ -536,11 +558,12 @@
 
     function logic [31:0] register_value(logic [7:0] addr);
       case (addr)
-        REG_ID:           return ID_VALUE;
+        REG_ID:           return (banks == 0) ? ID_VALUE : {ID_VALUE[31:8], 8'(banks)};
         REG_MSS:          return {16'd0, mss};
         REG_DACK_TIMEOUT: return {17'd0, dack_timeout};
         REG_TICK_LEN:     return {16'd0, tick_len};
         REG_STATUS:       return 32'd1;
+        REG_ACK_CTRL:     return {31'd0, quickack};
         default:          return 32'd0;
       endcase
     endfunction
@@ -564,6 +587,15 @@
       foreach (connections[i]) connections[i].make_optional();
     endfunction
 
+    // QUICK-ACK MODE
+    // Receive events still pending when the bit changes may see either value.
+    function void write_quickack(logic value);
+      if (value != quickack)
+        foreach (connections[i])
+          foreach (connections[i].receives[k]) connections[i].receives[k].quickack_either = 1'b1;
+      quickack = value;
+    endfunction
+
     // INPUTS
     // With expected set the traffic generator's state takes an OPEN as accepted, as the host does
     // once its slot's line has been sent. The scoreboard still follows the order of application.
@@ -586,6 +618,7 @@
             REG_MSS:          mss = value;
             REG_DACK_TIMEOUT: dack_timeout = value[14:0];
             REG_TICK_LEN:     tick_len = (value < TICK_LEN_MIN) ? TICK_LEN_MIN : value;
+            REG_ACK_CTRL:     write_quickack(value[0]);
             default: ;
           endcase
         end
@@ -599,6 +632,7 @@
           u = '0;
           u.descriptor = d;
           u.mss = mss;
+          u.quickack = quickack;
           low = (longint'(dack_timeout) - 1) * longint'(tick_cycles());
           u.arm_earliest = (low > 0) ? now + low : now;
           u.arm_latest = now + (longint'(dack_timeout) + 1) * tick_cycles() + allowance;
@@ -650,6 +684,13 @@
           index = -1;
           foreach (response_addr[i])
             if (index < 0 && response_addr[i] == a[119:112] && response_value[i] == a[63:32]) index = i;
+          // The block is built with 8 or 4 banks, and the first ID read tells which.
+          foreach (response_addr[i])
+            if (index < 0 && banks == 0 && response_addr[i] == REG_ID && a[119:112] == REG_ID
+                && a[63:40] == ID_VALUE[31:8] && a[39:32] inside {8'd4, 8'd8}) begin
+              index = i;
+              banks = a[39:32];
+            end
           if (index < 0 || a[123:120] != 0 || a[111:64] != 0 || a[31:0] != 0) begin
             fail($sformatf("cycle %0d: register response not expected: %s", now, describe(a)));
           end else begin
diff -ru a/tb/oma_tb.sv b/tb/oma_tb.sv
--- a/tb/oma_tb.sv	2026-12-24 18:11:01.803311952 +0000
+++ b/tb/oma_tb.sv	2026-12-24 18:11:01.806838572 +0000
@@ -145,6 +145,7 @@
   longint unsigned delayed_at[CONNECTIONS];
   bit              log_accepts = 1'b0;
   longint unsigned accept_cycles[$];
+  longint unsigned bank_accepts[8];
 
   // measurements
   longint unsigned rx_accepted = 0;
@@ -513,6 +514,8 @@
     int pick;
     case (generator)
       2: begin
+        // with every line queued there is none to pick (a 4-bank build falls behind the load)
+        if (agent.pending.size() >= LINES) return;
         line = below(LINES);
         while (agent.queued[line]) line = below(LINES);
         for (int k = 0; k < 8; k++)
@@ -541,6 +544,7 @@
       if (rx_valid && rx_ready === 1'b1) begin
         model.accept_receive(rx_data, cycle, opening[rx_data[123:112]] && open_request[rx_data[123:112]] == rx_data);
         if (log_accepts) accept_cycles.push_back(cycle);
+        if (rx_data[127:124] inside {OP_DATA, OP_OPEN, OP_CLOSE}) bank_accepts[rx_data[112 +: 3] % banks]++;
         if (measure_interval) begin
           if (interval_events != 0 && cycle - last_accept > interval_max) interval_max = cycle - last_accept;
           interval_events++;
@@ -2039,6 +2043,488 @@
     probe_all();
   endtask
 
+  // QUICK-ACK MODE
+  // Connections of the quick-ACK cases take 64 KiB buffers, so no window limits a segment.
+  task automatic quickack_write(logic [31:0] value);
+    register_write(REG_ACK_CTRL, value);
+  endtask
+
+  task automatic expect_acks(string what, int conn, int count_before, int count, logic [3:0] kind);
+    if (acks_of[conn] != count_before + count)
+      fail($sformatf("%s: connection %0d sent %0d ACKs, %0d expected (last %s)", what, conn,
+                     acks_of[conn] - count_before, count, describe(ack_of[conn])));
+    else if (count != 0 && ack_of[conn][127:124] != kind)
+      fail($sformatf("%s: connection %0d sent %s, kind %0d expected", what, conn, describe(ack_of[conn]), kind));
+  endtask
+
+  task automatic expect_armed(string what, int conn, bit armed);
+    if (model.armed(conn) != armed)
+      fail($sformatf("%s: connection %0d %s a delayed ACK", what, conn, armed ? "does not owe" : "still owes"));
+  endtask
+
+  task automatic expect_register(int addr, logic [31:0] value);
+    longint unsigned responses_before;
+    responses_before = model.responses;
+    register_read(addr);
+    wait_drained();
+    if (model.responses != responses_before + 1 || last_ack[127:124] != KIND_REG_RESPONSE || last_ack[119:112] != addr[7:0]
+        || last_ack[63:32] != value)
+      fail($sformatf("register 0x%02h: read %s, value 0x%08h expected", addr, describe(last_ack), value));
+  endtask
+
+  // ACK_CTRL written alone, with no MSS or timeout write since the reset, and in-order segments
+  // right behind the write. A bank copy that loads only when MSS or the timeout changes misses
+  // it. Connection 30 of each bank is open, 31 armed.
+  task automatic quickack_write_alone();
+    int counts[2][8];
+    for (int b = 0; b < banks; b++) begin
+      open_connection(connection(30, b), rnd(), 4, 0);
+      open_connection(connection(31, b), rnd(), 4, 0);
+    end
+    wait_drained();
+    for (int b = 0; b < banks; b++) send_relative(connection(31, b), 0, 300, 1);
+    wait_drained();
+    for (int b = 0; b < banks; b++) begin
+      expect_armed("write alone, before", connection(31, b), 1'b1);
+      counts[0][b] = acks_of[connection(30, b)];
+      counts[1][b] = acks_of[connection(31, b)];
+    end
+
+    quickack_write(32'h1);
+    for (int b = 0; b < banks; b++) begin
+      send_relative(connection(30, b), 0, 300, 1);
+      send_relative(connection(31, b), 0, 300, 1);
+    end
+    wait_drained();
+    for (int b = 0; b < banks; b++) begin
+      expect_acks("write alone, dack 01", connection(30, b), counts[0][b], 1, KIND_IMMEDIATE);
+      expect_acks("write alone, dack 10", connection(31, b), counts[1][b], 1, KIND_IMMEDIATE);
+      expect_armed("write alone, dack 01", connection(30, b), 1'b0);
+      expect_armed("write alone, dack 10", connection(31, b), 1'b0);
+    end
+  endtask
+
+  // Short and zero-length segments, and the deadline entries. Per bank, with the bit set: a
+  // short segment on an armed connection (40), a zero-length one on another (41), an in-order
+  // one on an open connection (42) and one of MSS - 1 bytes on an armed connection (43). The
+  // other halves of the deadline rows of 40 and 42 are armed, and must still leave on time. The
+  // timer then sends the delayed ACKs of 41 and of the other halves, and nothing for 40, 42
+  // and 43.
+  task automatic quickack_short_segments();
+    int counts[4][8];
+    quickack_write(32'h0);
+    for (int b = 0; b < banks; b++)
+      foreach (counts[k]) begin
+        open_connection(connection(40 + k, b), rnd(), 4, 0);
+        if (k % 2 == 0) open_connection(connection(296 + k, b), rnd(), 4, 0);
+      end
+    wait_drained();
+    for (int b = 0; b < banks; b++) begin
+      send_relative(connection(40, b), 0, 200, 1);
+      send_relative(connection(41, b), 0, 200, 1);
+      send_relative(connection(43, b), 0, 200, 1);
+      send_relative(connection(296, b), 0, 200, 1);
+      send_relative(connection(298, b), 0, 200, 1);
+    end
+    wait_drained();
+    for (int b = 0; b < banks; b++)
+      foreach (counts[k]) counts[k][b] = acks_of[connection(40 + k, b)];
+
+    quickack_write(32'h1);
+    for (int b = 0; b < banks; b++) begin
+      send_relative(connection(40, b), 0, 536, 1);
+      send_relative(connection(41, b), 0, 0, 1);
+      send_relative(connection(42, b), 0, 100, 1);
+      send_relative(connection(43, b), 0, model.mss - 1, 1);
+    end
+    wait_drained();
+    for (int b = 0; b < banks; b++) begin
+      expect_acks("short segment, dack 10", connection(40, b), counts[0][b], 1, KIND_IMMEDIATE);
+      expect_acks("zero length, dack 10", connection(41, b), counts[1][b], 0, KIND_IMMEDIATE);
+      expect_acks("in order, dack 01", connection(42, b), counts[2][b], 1, KIND_IMMEDIATE);
+      expect_acks("MSS - 1, dack 10", connection(43, b), counts[3][b], 1, KIND_IMMEDIATE);
+      expect_armed("zero length, dack 10", connection(41, b), 1'b1);
+      expect_armed("other half of a row", connection(296, b), 1'b1);
+      expect_armed("other half of a row", connection(298, b), 1'b1);
+    end
+  endtask
+
+  // Set and cleared with ack_ready low, so the writes find events queued in the banks and
+  // delayed ACKs armed. Per bank, 50 to 53 are armed first, 54 and 55 open, 56 to 59 fill the
+  // ACK queue. Events queued at a write may see either value, which the model allows.
+  task automatic quickack_toggle();
+    for (int b = 0; b < banks; b++)
+      for (int k = 0; k < 10; k++) open_connection(connection(50 + k, b), rnd(), 4, 0);
+    quickack_write(32'h0);
+    wait_drained();
+    for (int b = 0; b < banks; b++)
+      for (int k = 0; k < 4; k++) send_relative(connection(50 + k, b), 0, 100 + 50 * k, 1);
+    wait_drained();
+
+    ack_policy = 0;
+    for (int b = 0; b < banks; b++)
+      for (int k = 0; k < 6; k++) probe(connection(56 + k % 4, b));
+    for (int b = 0; b < banks; b++) send_relative(connection(54, b), 0, 300, 1);
+    quickack_write(32'h1);
+    for (int b = 0; b < banks; b++) begin
+      send_relative(connection(50, b), 0, 300, 1);
+      send_relative(connection(55, b), 0, 300, 1);
+    end
+    quickack_write(32'h0);
+    for (int b = 0; b < banks; b++) begin
+      send_relative(connection(51, b), 0, 300, 1);
+      send_relative(connection(55, b), 0, 300, 1);
+      send_relative(connection(54, b), 0, 0, 1);
+    end
+    cycles(100);
+    quickack_write(32'h1);
+    for (int b = 0; b < banks; b++) send_relative(connection(52, b), 0, 300, 1);
+    cycles(100);
+    ack_policy = 2;
+    ack_high_percent = 50;
+    cycles(400);
+    wait_drained();
+
+    // bit set, then segments behind a write that clears it
+    for (int b = 0; b < banks; b++) send_relative(connection(54, b), 0, 300, 1);
+    quickack_write(32'h0);
+    for (int b = 0; b < banks; b++) send_relative(connection(55, b), 0, 300, 1);
+    wait_drained();
+  endtask
+
+  // Core reset clears the bit, a coherence reset alone keeps it
+  task automatic quickack_resets();
+    int conn;
+    int count;
+    quickack_write(32'h1);
+    wait_drained();
+    coh_reset_pulse(1'b0);
+    wait_drained(6000);
+    expect_register(REG_ACK_CTRL, 32'h1);
+    conn = connection(30, 1 % banks);
+    count = acks_of[conn];
+    send_relative(conn, 0, 300, 1);
+    wait_drained();
+    expect_acks("after a coherence reset", conn, count, 1, KIND_IMMEDIATE);
+
+    core_reset_pulse(8);
+    wait_ready(400);
+    expect_register(REG_ACK_CTRL, 32'h0);
+    open_list.delete();
+    open_connection(conn, rnd(), 4, 0);
+    wait_drained();
+    count = acks_of[conn];
+    send_relative(conn, 0, 300, 1);
+    wait_drained();
+    expect_acks("after a core reset", conn, count, 0, KIND_IMMEDIATE);
+    expect_armed("after a core reset", conn, 1'b1);
+
+    quickack_write(32'h1);
+    wait_drained();
+    coh_reset_pulse(1'b1);
+    wait_ready(400);
+    expect_register(REG_ACK_CTRL, 32'h0);
+  endtask
+
+  task automatic test_quickack();
+    longint unsigned armed_at;
+
+    quickack_write_alone();
+
+    // read-back, tsval[0] alone
+    expect_register(REG_ACK_CTRL, 32'h1);
+    quickack_write(32'hFFFF_FFFE);
+    expect_register(REG_ACK_CTRL, 32'h0);
+    quickack_write(32'h8000_0001);
+    expect_register(REG_ACK_CTRL, 32'h1);
+    for (int addr = 0; addr < 7; addr++) register_read(addr);
+    register_write(REG_MSS, 1000);
+    register_read(REG_ACK_CTRL);
+    register_read(REG_MSS);
+    quickack_write(32'h0000_0002);
+    register_read(REG_ACK_CTRL);
+    register_write(REG_MSS, 1460);
+    register_read(REG_MSS);
+    wait_drained();
+
+    // ack_ready is held low in the toggle case, which delays delayed ACKs beyond the bank's own queueing
+    model.allowance = 512;
+    register_write(REG_DACK_TIMEOUT, 2);
+    quickack_short_segments();
+    quickack_toggle();
+    armed_at = cycle;
+
+    // every delayed ACK by the timer within its window, none for a connection answered at once
+    while (cycle < armed_at + 3 * model.tick_cycles() + 512) cycles(256);
+    wait_drained();
+    for (int b = 0; b < banks; b++) begin
+      for (int k = 0; k < 4; k++)
+        if (delayed_of[connection(40 + k, b)] != ((k == 1) ? 1 : 0))
+          fail($sformatf("connection %0d: %0d delayed ACKs, %0d expected", connection(40 + k, b),
+                         delayed_of[connection(40 + k, b)], (k == 1) ? 1 : 0));
+      for (int k = 0; k < 2; k++)
+        if (delayed_of[connection(296 + 2 * k, b)] != 1)
+          fail($sformatf("connection %0d: other half of a deadline row sent %0d delayed ACKs", connection(296 + 2 * k, b),
+                         delayed_of[connection(296 + 2 * k, b)]));
+      if (delayed_of[connection(53, b)] != 1)
+        fail($sformatf("connection %0d: armed before the writes, %0d delayed ACKs", connection(53, b),
+                       delayed_of[connection(53, b)]));
+      for (int k = 0; k < 10; k++) expect_armed("after the timer", connection(50 + k, b), 1'b0);
+    end
+    probe_all();
+
+    quickack_resets();
+    register_write(REG_DACK_TIMEOUT, DACK_TIMEOUT_RESET);
+    wait_drained();
+  endtask
+
+  // Deadline entries of segments sent at once, in an idle bank with a timeout of 0. Rows 100
+  // and 110 of bank 2 each pair a connection sent at once (quick) with one that a clear bit
+  // arms (armed), the quick one in the low half of row 100 and in the high half of row 110.
+  // The armed one's delayed ACK must leave exactly one tick after that of the visit before.
+  // An entry of the quick one left valid would put a second timer event in its row's visit,
+  // and in one of the two rows that event issues first and holds the delayed ACK back.
+  task automatic quickack_entry_cleared();
+    int              bank;
+    int              quick[2];
+    int              armed[2];
+    int              count[2];
+    int              sent[2];
+    longint unsigned first[2];
+    longint unsigned start;
+    longint unsigned elapsed;
+    int              conn;
+
+    bank = 2 % banks;
+    quick[0] = connection(100, bank);
+    armed[0] = connection(100 + 256, bank);
+    quick[1] = connection(110 + 256, bank);
+    armed[1] = connection(110, bank);
+    foreach (quick[k]) begin
+      open_connection(quick[k], rnd(), 4, 0);
+      open_connection(armed[k], rnd(), 4, 0);
+    end
+    quickack_write(32'h0);
+    wait_drained();
+
+    // visit with the armed entry alone
+    foreach (armed[k]) begin
+      count[k] = delayed_of[armed[k]];
+      send_relative(armed[k], 0, 200, 1);
+    end
+    start = cycle;
+    while ((delayed_of[armed[0]] == count[0] || delayed_of[armed[1]] == count[1])
+           && cycle < start + model.tick_cycles() + 256)
+      @(negedge core_clk);
+    foreach (armed[k]) begin
+      if (delayed_of[armed[k]] != count[k] + 1)
+        fail($sformatf("quick-ACK entry: connection %0d sent %0d delayed ACKs in a tick, one expected", armed[k],
+                       delayed_of[armed[k]] - count[k]));
+      first[k] = delayed_at[armed[k]];
+      count[k] = delayed_of[armed[k]];
+    end
+
+    // next visit, the quick one sent at once in between
+    quickack_write(32'h1);
+    foreach (quick[k]) begin
+      sent[k] = acks_of[quick[k]];
+      send_relative(quick[k], 0, 200, 1);
+    end
+    wait_drained();
+    foreach (quick[k]) begin
+      expect_acks("quick-ACK entry, sent at once", quick[k], sent[k], 1, KIND_IMMEDIATE);
+      expect_armed("quick-ACK entry, sent at once", quick[k], 1'b0);
+    end
+    quickack_write(32'h0);
+    foreach (armed[k]) send_relative(armed[k], 0, 200, 1);
+    wait_drained();
+    foreach (armed[k]) expect_armed("quick-ACK entry, armed", armed[k], 1'b1);
+    start = cycle;
+    while ((delayed_of[armed[0]] == count[0] || delayed_of[armed[1]] == count[1])
+           && cycle < start + model.tick_cycles() + 256)
+      @(negedge core_clk);
+    foreach (armed[k]) begin
+      conn = armed[k];
+      elapsed = delayed_at[conn] - first[k];
+      $display("quickack entry: row %0d, delayed ACKs of connection %0d %0d cycles apart", (conn / banks) % 256,
+               conn, elapsed);
+      if (delayed_of[conn] != count[k] + 1)
+        fail($sformatf("quick-ACK entry: connection %0d sent %0d delayed ACKs in a tick, one expected", conn,
+                       delayed_of[conn] - count[k]));
+      else if (elapsed != model.tick_cycles())
+        fail($sformatf("quick-ACK entry: delayed ACKs of connection %0d %0d cycles apart, one tick is %0d", conn,
+                       elapsed, model.tick_cycles()));
+    end
+    wait_drained();
+  endtask
+
+  // Latency with the bit set: in-order segments on open and on armed connections, out-of-order
+  // segments and probes, arrival stepped through both slot phases and the sweep period.
+  task automatic test_quickack_latency();
+    int  worst;
+    int  best;
+    int  latency;
+    int  conn;
+    int  alias_conn;
+    bit  covered[8][16];
+    longint unsigned acks_at_start;
+
+    foreach (covered[b, p]) covered[b][p] = 1'b0;
+    for (int b = 0; b < banks; b++) begin
+      open_connection(b + 3 * banks, 32'h1000_0000 * b, 4, 2);
+      for (int k = 0; k < 4; k++) open_connection(connection(10 + k, b), rnd(), 4, 0);
+    end
+    wait_drained();
+    for (int b = 0; b < banks; b++)
+      for (int k = 0; k < 4; k++) send_relative(connection(10 + k, b), 0, 200, 1);
+    wait_drained();
+    quickack_write(32'h1);
+    wait_drained();
+
+    worst = 0;
+    best = 1000;
+    for (int b = 0; b < banks; b++) begin
+      for (int phase = 0; phase < 16; phase++) begin
+        conn = (phase % 4 == 3) ? connection(10 + phase / 4, b) : b + 3 * banks;
+        while ((cycle + 2) % 16 != phase) @(negedge core_clk);
+        acks_at_start = ack_count;
+        case (phase % 4)
+          1: send_relative(conn, 5000, 100, 1);
+          2: probe(conn);
+          default: send_relative(conn, 0, 200, 1);
+        endcase
+        wait_acks(acks_at_start + 1, 100);
+        latency = int'(last_ack_first - last_accept);
+        if (last_ack[123:112] != conn || last_ack[127:124] != KIND_IMMEDIATE)
+          fail($sformatf("quick-ACK latency bank %0d phase %0d: unexpected ACK %s", b, phase, describe(last_ack)));
+        covered[b % 8][last_accept % 16] = 1'b1;
+        if (latency > worst) worst = latency;
+        if (latency < best) best = latency;
+        if (latency > 12)
+          fail($sformatf("quick-ACK bank %0d arrival phase %0d: event to ACK %0d cycles", b, last_accept % 16, latency));
+        cycles(4);
+      end
+    end
+    for (int b = 0; b < banks; b++)
+      for (int p = 0; p < 16; p++)
+        if (!covered[b][p]) fail($sformatf("quick-ACK latency: bank %0d arrival phase %0d not reached", b, p));
+    $display("quickack latency: shortest %0d, longest %0d cycles", best, worst);
+    $display("FIGURE quickack_ack_latency_cycles %0d", worst);
+    wait_drained();
+
+    // same-connection stream, then indexes i and i+256 of one bank
+    conn = 5;
+    alias_conn = conn + 256 * banks;
+    open_connection(conn, 32'hFFFF_0000, 9, 6);
+    open_connection(alias_conn, 32'h7000_0000, 9, 3);
+    wait_drained();
+    interval_max = 0;
+    interval_events = 0;
+    measure_interval = 1'b1;
+    stream(conn, conn, 1200);
+    while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
+    measure_interval = 1'b0;
+    $display("quickack same connection: %0d events, longest interval %0d cycles", interval_events, interval_max);
+    $display("FIGURE quickack_same_connection_interval_cycles %0d", interval_max);
+    if (interval_events < 1000) fail($sformatf("quick-ACK same-connection stream of %0d events only", interval_events));
+    if (interval_max > 2) fail($sformatf("quick-ACK same-connection interval %0d cycles", interval_max));
+    wait_drained();
+    stream(conn, alias_conn, 400);
+    wait_drained();
+    probe(conn);
+    probe(alias_conn);
+    wait_drained();
+
+    // In-order segments over 64 deadline rows of one bank, with a timeout of 0, so a connection
+    // left armed would send a delayed ACK at once and the model would flag it. Each segment still
+    // writes its row, with the entry invalid, as an arming segment does. The writes take the
+    // sweep's free cycles and it may claim one, so the interval is only reported here.
+    register_write(REG_DACK_TIMEOUT, 0);
+    for (int k = 0; k < 64; k++) open_connection(connection(64 + 4 * k, 1), rnd(), 4, 0);
+    wait_drained();
+    interval_max = 0;
+    interval_events = 0;
+    measure_interval = 1'b1;
+    for (int i = 0; i < 1200; i++) send_relative(connection(64 + 4 * (i % 64), 1), 0, 100 + below(300), 1);
+    while (rx_queue.size() != 0 || rx_valid) @(negedge core_clk);
+    measure_interval = 1'b0;
+    $display("quickack rows: %0d events over 64 deadline rows of bank 1, longest interval %0d cycles",
+             interval_events, interval_max);
+    wait_drained();
+    quickack_entry_cleared();
+    register_write(REG_DACK_TIMEOUT, DACK_TIMEOUT_RESET);
+    quickack_write(32'h0);
+    wait_drained();
+  endtask
+
+  // Sustained load with the bit set. The rates are recorded with ack_ready high, then ack_ready
+  // is held low for long stretches, and every bank must take events again after each one.
+  localparam int QUICKACK_STRETCHES = 4;
+  localparam int QUICKACK_LOW = 600;
+  localparam int QUICKACK_HIGH = 400;
+
+  // The ACK port holds the banks back in this mode, so lines back up in the agent. The line
+  // generator waits for a line that is not queued, and it pauses while half the region waits.
+  task automatic held_load(int length);
+    repeat (length) begin
+      line_every = (agent.pending.size() < LINES / 2) ? 4 : 0;
+      @(negedge core_clk);
+    end
+    line_every = 4;
+  endtask
+
+  task automatic test_quickack_sustained();
+    longint unsigned lines_before;
+    longint unsigned accepts_before[8];
+    real rx_rate;
+    real line_rate;
+    for (int conn = 0; conn < CONNECTIONS; conn++)
+      request_open(conn, rnd(), 4, 1 + conn % 3, rnd());
+    release_opens(1'b0, 8000);
+    wait_drained(8000);
+    quickack_write(32'h1);
+    wait_drained();
+
+    generator = 2;
+    rx_percent = 100;
+    ack_policy = 1;
+    held_load(500);
+    window_rx = 0;
+    window_acks = 0;
+    window_cycles = 0;
+    lines_before = agent.lines_sent;
+    count_window = 1'b1;
+    held_load(5000);
+    count_window = 1'b0;
+    rx_rate = real'(window_rx) / real'(window_cycles);
+    line_rate = real'(agent.lines_sent - lines_before) / real'(window_cycles);
+    $display("quickack sustained: %0d cycles, %0d events, %0d lines, %0d ACKs", window_cycles, window_rx,
+             agent.lines_sent - lines_before, window_acks);
+    $display("FIGURE quickack_sustained_rx_events_per_cycle %0.4f", rx_rate);
+    $display("FIGURE quickack_sustained_snoop_lines_per_cycle %0.4f", line_rate);
+    $display("FIGURE quickack_sustained_ack_per_cycle %0.4f", real'(window_acks) / real'(window_cycles));
+
+    // ack_ready low in long stretches under the same load
+    for (int stretch = 0; stretch < QUICKACK_STRETCHES; stretch++) begin
+      ack_policy = 0;
+      held_load(QUICKACK_LOW);
+      for (int b = 0; b < banks; b++) accepts_before[b] = bank_accepts[b];
+      ack_policy = 1;
+      held_load(QUICKACK_HIGH);
+      for (int b = 0; b < banks; b++)
+        if (bank_accepts[b] == accepts_before[b])
+          fail($sformatf("quick-ACK sustained: bank %0d took no event in the %0d cycles after ack_ready stretch %0d",
+                         b, QUICKACK_HIGH, stretch));
+    end
+    generator = 0;
+    line_every = 0;
+    wait_drained(8000);
+    for (int i = 0; i < 64; i++) probe(below(CONNECTIONS));
+    wait_drained();
+    quickack_write(32'h0);
+    wait_drained();
+  endtask
+
   // RUN CONTROL
   task automatic run_test(string name);
     case (name)
@@ -2057,6 +2543,9 @@
       "deadline_share":  test_deadline_share();
       "window_limit":    test_window_limit();
       "wake_on_sweep":   test_wake_on_sweep();
+      "quickack":        test_quickack();
+      "quickack_latency": test_quickack_latency();
+      "quickack_sustained": test_quickack_sustained();
       default:           fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2090,6 +2579,8 @@
       "reopen", "deadline_share", "wake_on_sweep":     return 40000;
       "same_connection", "virus":                      return 30000;
       "sustained", "config":                           return 40000;
+      "quickack", "quickack_latency":                  return 40000;
+      "quickack_sustained":                            return 40000;
       "random":                                        return 60000;
       default:                                         return 120000;
     endcase
