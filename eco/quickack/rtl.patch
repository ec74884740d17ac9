diff -ru a/rtl/bank.sv b/rtl/bank.sv
--- a/rtl/bank.sv	2026-12-24 16:07:48.529170927 +0000
+++ b/rtl/bank.sv	2026-12-24 17:23:19.817003497 +0000
@@ -14,6 +14,7 @@
   input  logic [15:0]  now_tick,
   input  logic [15:0]  mss,
   input  logic [14:0]  dack_timeout,
+  input  logic         quickack,
   input  logic         rx_valid,
   input  logic         rx_valid_early,     // set in every cycle before rx_valid
   input  rx_event_t    rx_event,
@@ -435,7 +436,7 @@
     c1_seq_last <= r_seq + 32'(r_len) - 32'd1;
     c1_tsval <= r_tsval;
     c1_len_zero <= r_len == 16'd0;
-    c1_len_ge_mss <= r_len >= mss_q;
+    c1_len_ge_mss <= r_len >= mss_q || quickack;   // an armed in-order segment is sent at any length
     c1_open_buf_log2 <= r_len[7:4];
     c1_open_wscale <= r_len[3:0];
     c1_ctx <= r_ctx_a ? wb_ctx : r_sram_ctx;
@@ -514,6 +515,7 @@
   logic ts_take;
   logic data_send;
   logic data_arm;
+  logic quick_send;
   logic timer_expired;
   logic timer_send;
   logic pointer_take;
@@ -533,8 +535,12 @@
   assign advance_full = data_live && window_open && !c1_len_zero && start_not_after && last_inside;
   assign advance_trim = data_live && window_open && !c1_len_zero && start_zero && !last_inside;
   assign in_order = advance_full && start_zero;
+  // With quickack set, an in-order segment that would arm is sent at once.
+  // The term joins data_send last, off the free-space cone; the send wins
+  // over the arm in C2, and write-back clears the entry's valid bit.
+  assign quick_send = quickack && in_order && !armed;
   assign ts_take = data_live && acceptable && start_not_after && !armed && !ts_older;
-  assign data_send = data_live && !(acceptable && c1_len_zero) && (!in_order || (armed && c1_len_ge_mss));
+  assign data_send = data_live && !(acceptable && c1_len_zero) && (!in_order || (armed && c1_len_ge_mss)) || quick_send;
   assign data_arm = in_order && !armed;
   assign timer_expired = c1_kind.timer && entry.valid && entry_due;
   assign timer_send = timer_expired && armed;
@@ -740,6 +746,12 @@
 
   // WRITE-BACK
   // Loaded at the end of an odd cycle and written to the SRAMs in the next odd cycle.
+  // A segment that quickack sent at once (written, sent and not armed) carries
+  // the armed entry of C1, and write-back stores it invalid.
+  logic quick_clear;
+
+  assign quick_clear = c2_dl_write && c2_data_send && !c2_dack[1];
+
   always_ff @(posedge gated_clk) begin
     if (rst)
       wb_valid <= 1'b0;
@@ -754,7 +766,7 @@
       wb_dl_hold <= c2_dl_hold;
       wb_dl_write <= c2_dl_write;
       wb_ctx <= {c2_rcv_nxt, c2_consumed, c2_ts_recent, final_rcv_wnd, c2_buf_log2, c2_wscale, final_dack};
-      wb_dl <= c2_dl;
+      wb_dl <= c2_dl & ~{quick_clear && c2_index[8], 16'd0, quick_clear && !c2_index[8], 16'd0};
     end
   end
 
diff -ru a/rtl/oldmeldrum_ack.sv b/rtl/oldmeldrum_ack.sv
--- a/rtl/oldmeldrum_ack.sv	2026-12-24 16:07:48.529477982 +0000
+++ b/rtl/oldmeldrum_ack.sv	2026-12-24 16:07:53.205118155 +0000
@@ -84,6 +84,7 @@
   logic [15:0] mss;
   logic [14:0] dack_timeout;
   logic [15:0] tick_len;
+  logic        quickack;
 
   timer_sweep #(
     .BANKS(BANKS)
@@ -102,6 +103,7 @@
   logic [15:0] bank_now_tick;
   logic [15:0] bank_mss;
   logic [14:0] bank_dack_timeout;
+  logic        bank_quickack;
 
   always_ff @(posedge core_clk) begin
     if (rst_top) begin
@@ -122,9 +124,10 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (rst_top || bank_mss != mss || bank_dack_timeout != dack_timeout) begin
+    if (rst_top || bank_mss != mss || bank_dack_timeout != dack_timeout || bank_quickack != quickack) begin
       bank_mss <= mss;
       bank_dack_timeout <= dack_timeout;
+      bank_quickack <= quickack;
     end
   end
 
@@ -154,6 +157,7 @@
     .mss(mss),
     .dack_timeout(dack_timeout),
     .tick_len(tick_len),
+    .quickack(quickack),
     .init_done(init_done),
     .resp_valid(resp_valid),
     .resp_data(resp_data),
@@ -213,6 +217,7 @@
       .now_tick(bank_now_tick),
       .mss(bank_mss),
       .dack_timeout(bank_dack_timeout),
+      .quickack(bank_quickack),
       .rx_valid(disp_valid[k]),
       .rx_valid_early(disp_valid_early[k]),
       .rx_event(disp_event),
diff -ru a/rtl/oma_pkg.sv b/rtl/oma_pkg.sv
--- a/rtl/oma_pkg.sv	2026-12-24 16:07:48.529541822 +0000
+++ b/rtl/oma_pkg.sv	2026-12-24 16:07:48.684759090 +0000
@@ -22,6 +22,7 @@
   localparam logic [7:0] REG_DACK_TIMEOUT = 8'h02;
   localparam logic [7:0] REG_TICK_LEN     = 8'h03;
   localparam logic [7:0] REG_STATUS       = 8'h04;
+  localparam logic [7:0] REG_ACK_CTRL     = 8'h05;
 
   localparam logic [15:0] MSS_RESET          = 16'd1460;
   localparam logic [14:0] DACK_TIMEOUT_RESET = 15'd12000;
diff -ru a/rtl/rx_ingress.sv b/rtl/rx_ingress.sv
--- a/rtl/rx_ingress.sv	2026-12-24 16:07:48.529588920 +0000
+++ b/rtl/rx_ingress.sv	2026-12-24 16:07:48.686055549 +0000
@@ -17,6 +17,7 @@
   output logic [15:0]       mss,
   output logic [14:0]       dack_timeout,
   output logic [15:0]       tick_len,
+  output logic              quickack,
   input  logic              init_done,
   output logic              resp_valid,
   output logic [127:0]      resp_data,
@@ -202,6 +203,7 @@
       mss <= MSS_RESET;
       dack_timeout <= DACK_TIMEOUT_RESET;
       tick_len <= TICK_LEN_RESET;
+      quickack <= 1'b0;
     end else if (head_go && head_is_write) begin
       if (head_addr == REG_MSS) begin
         mss <= head_value[15:0];
@@ -212,6 +214,9 @@
       if (head_addr == REG_TICK_LEN) begin
         tick_len <= (head_value[15:0] < TICK_LEN_MIN) ? TICK_LEN_MIN : head_value[15:0];
       end
+      if (head_addr == REG_ACK_CTRL) begin
+        quickack <= head_value[0];
+      end
     end
   end
 
@@ -223,6 +228,7 @@
       REG_DACK_TIMEOUT: read_value = {17'd0, dack_timeout};
       REG_TICK_LEN:     read_value = {16'd0, tick_len};
       REG_STATUS:       read_value = {31'd0, init_done};
+      REG_ACK_CTRL:     read_value = {31'd0, quickack};
       default:          read_value = 32'd0;
     endcase
   end
