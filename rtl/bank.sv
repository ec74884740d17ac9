// Context read-modify-write pipeline of one connection bank.
module bank
  import oma_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int BANK_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_even,
  input  logic         row_strobe,
  input  logic         row_strobe_early,   // row_strobe one cycle ahead
  input  logic [15:0]  now_tick,
  input  logic [15:0]  mss,
  input  logic [14:0]  dack_timeout,
  input  logic         quickack,
  input  logic         rx_valid,
  input  logic         rx_valid_early,     // set in every cycle before rx_valid
  input  rx_event_t    rx_event,
  output logic         rx_credit,
  input  logic         ptr_valid,
  input  logic         ptr_valid_early,    // set in every cycle before ptr_valid
  input  logic [11:0]  ptr_conn,
  input  logic [31:0]  ptr_value,
  output logic         ptr_credit,
  output logic         ack_valid,
  output logic [127:0] ack_data,
  input  logic         ack_ready,
  output logic         init_done
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int IW = 12 - BANK_BITS;
  localparam int DW = IW - 1;
  localparam int CTX_COUNT = 1 << (IW - 8);
  localparam int DEADLINE_COUNT = 1 << (IW - 9);

  typedef struct packed {
    logic data;
    logic open;
    logic close;
    logic pointer;
    logic timer;
  } kind_t;

  typedef struct packed {
    logic [1:0]    op;
    logic [IW-1:0] index;
    logic [31:0]   seq;
    logic [15:0]   len;             // buf_log2 and wscale of an OPEN
    logic [31:0]   tsval;
  } queued_event_t;

  typedef struct packed {
    logic [IW-1:0] index;
    logic [31:0]   value;
  } queued_pointer_t;

  typedef struct packed {
    logic [2:0]    kind;
    logic [IW-1:0] index;
    logic [31:0]   ack;
    logic [15:0]   window;
    logic [31:0]   tsecr;
  } queued_ack_t;

  function automatic logic [DW-1:0] deadline_row(input logic [IW-1:0] index);
    return DW'((index >> 9) << 8) | DW'(index[7:0]);
  endfunction

  // The shift arrives one-hot, so the overflow test runs beside the shift instead of after it.
  function automatic logic [15:0] scale_window(input logic [21:0] window, input logic [15:0] shift);
    logic [15:0] shifted;
    logic        over;
    shifted = '0;
    over = 1'b0;
    for (int k = 0; k < 16; k++) begin
      shifted = shifted | (shift[k] ? 16'(window >> k) : 16'd0);
      over = over | (shift[k] && |(window >> (16 + k)));
    end
    return over ? 16'hffff : shifted;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic clock_enable;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // CONFIGURATION COPIES
  logic [15:0] mss_q;
  logic        mss_zero;
  logic [15:0] mss_half_ge;         // bit k set for mss >= 2048 << k
  logic [15:0] arm_tick;

  always_ff @(posedge gated_clk) begin
    mss_q <= mss;
    mss_zero <= mss == 16'd0;
    arm_tick <= now_tick + 16'(dack_timeout);
    for (int k = 0; k < 16; k++)
      mss_half_ge[k] <= 32'(mss) >= (32'd2048 << k);
  end

  // INIT PASS
  logic [7:0] init_row;
  logic       init_active;

  assign init_active = !init_done;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      init_row <= 8'd0;
      init_done <= 1'b0;
    end
    else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff)
        init_done <= 1'b1;
    end
  end

  // RECEIVE QUEUE
  queued_event_t rx_in;
  queued_event_t rx_head;
  logic          rx_head_valid;
  logic          grant_rx;

  assign rx_in.op = rx_event.op;
  assign rx_in.index = rx_event.conn[11:BANK_BITS];
  assign rx_in.seq = rx_event.seq;
  assign rx_in.len = rx_event.op == EV_OPEN ? {8'd0, rx_event.buf_log2, rx_event.wscale} : rx_event.len;
  assign rx_in.tsval = rx_event.tsval;

  bank_fifo #(
    .WIDTH($bits(queued_event_t)),
    .DEPTH(8)
  ) u_rx_queue (
    .clk(gated_clk),
    .rst(rst),
    .push(rx_valid),
    .push_data(rx_in),
    .pop(grant_rx),
    .head(rx_head),
    .valid(rx_head_valid),
    .count()
  );

  // SNOOP QUEUE
  queued_pointer_t snoop_in;
  queued_pointer_t snoop_head;
  logic            snoop_head_valid;
  logic            grant_snoop;

  assign snoop_in.index = ptr_conn[11:BANK_BITS];
  assign snoop_in.value = ptr_value;

  bank_fifo #(
    .WIDTH($bits(queued_pointer_t)),
    .DEPTH(2)
  ) u_snoop_queue (
    .clk(gated_clk),
    .rst(rst),
    .push(ptr_valid),
    .push_data(snoop_in),
    .pop(grant_snoop),
    .head(snoop_head),
    .valid(snoop_head_valid),
    .count()
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rx_credit <= 1'b0;
      ptr_credit <= 1'b0;
    end
    else begin
      rx_credit <= grant_rx;
      ptr_credit <= grant_snoop;
    end
  end

  // PIPELINE STATE SEEN BY ISSUE
  logic          r_valid;
  kind_t         r_kind;
  logic [IW-1:0] r_index;
  logic          c1_valid;
  kind_t         c1_kind;
  logic [IW-1:0] c1_index;
  logic          wb_valid;
  logic          wb_ctx_write;
  logic          wb_dl_hold;
  logic          wb_dl_write;
  logic [IW-1:0] wb_index;
  context_t      wb_ctx;
  logic [33:0]   wb_dl;
  logic          c2_valid;
  logic [IW-1:0] c2_index;
  logic          c2_dl_hold;
  logic [2:0]    ack_count;

  // SWEEP ENGINE
  logic          sweep_read;
  logic [DW-1:0] sweep_row;
  logic          sweep_claim;
  logic          sweep_wake;
  logic          timer_valid;
  logic [IW-1:0] timer_index;
  logic          grant_timer;
  logic          sweep_slot_free;
  logic [33:0]   sweep_rdata;
  logic          issue_dl_read;
  logic [33:0]   dl_rdata [DEADLINE_COUNT];

  always_comb begin
    sweep_rdata = dl_rdata[0];
    for (int j = 1; j < DEADLINE_COUNT; j++)
      if (IW'(sweep_row >> 8) == IW'(j))
        sweep_rdata = dl_rdata[j];
  end

  assign sweep_slot_free = slot_even ? !issue_dl_read : !(wb_valid && wb_dl_write);

  sweep_engine #(
    .IW(IW)
  ) u_sweep (
    .clk(gated_clk),
    .rst(rst),
    .active(init_done),
    .row_strobe(row_strobe),
    .now_tick(now_tick),
    .slot_free(sweep_slot_free),
    .rdata(sweep_rdata),
    .timer_pop(grant_timer),
    .read(sweep_read),
    .row(sweep_row),
    .claim(sweep_claim),
    .wake(sweep_wake),
    .timer_valid(timer_valid),
    .timer_index(timer_index)
  );

  // ISSUE
  // The candidate is picked from the queue flags alone, so the SRAM address does not wait for the grant.
  // A sweep claim needs an empty timer queue, so it can only hold back a receive DATA event.
  logic          b_holds_row;
  logic          a_holds_row;
  logic          rx_is_data;
  logic          rx_held;
  logic          rx_blocked;
  logic          pick_timer;
  logic          pick_rx;
  logic          pick_snoop;
  logic          ack_room;
  logic          issue_open;
  logic          turn_snoop;
  logic          issue_valid;
  kind_t         issue_kind;
  logic [IW-1:0] issue_index;
  logic [31:0]   issue_seq;
  logic          issue_ctx_read;
  logic          issue_ctx_a;
  logic          issue_ctx_b;
  logic          issue_dl_a;
  logic          issue_dl_b;

  assign b_holds_row = c1_valid && (c1_kind.data || c1_kind.timer);
  assign a_holds_row = wb_valid && wb_dl_hold;
  assign rx_is_data = rx_head.op == EV_DATA;

  assign pick_timer = timer_valid;
  assign pick_rx = !timer_valid && rx_head_valid && (!snoop_head_valid || !turn_snoop);
  assign pick_snoop = !timer_valid && snoop_head_valid && (!rx_head_valid || turn_snoop);

  assign ack_room = {1'b0, ack_count} + {3'b0, c1_valid} <= 4'd3;
  assign issue_open = slot_even && init_done && ack_room;
  assign rx_blocked = sweep_claim && rx_is_data && !rx_held;
  assign grant_timer = issue_open && pick_timer;
  assign grant_rx = issue_open && pick_rx && !rx_blocked;
  assign grant_snoop = issue_open && pick_snoop;
  assign issue_valid = grant_timer || grant_rx || grant_snoop;

  always_ff @(posedge gated_clk) begin
    if (rst)
      turn_snoop <= 1'b0;
    else if (grant_rx)
      turn_snoop <= 1'b1;
    else if (grant_snoop)
      turn_snoop <= 1'b0;
  end

  // FORWARDING MATCHES PER CANDIDATE
  logic timer_ctx_a;
  logic timer_ctx_b;
  logic timer_dl_a;
  logic timer_dl_b;
  logic rx_ctx_a;
  logic rx_ctx_b;
  logic rx_dl_a;
  logic rx_dl_b;
  logic snoop_ctx_a;
  logic snoop_ctx_b;

  assign timer_ctx_a = wb_valid && wb_ctx_write && wb_index == timer_index;
  assign timer_ctx_b = c1_valid && |c1_kind && c1_index == timer_index;
  assign timer_dl_a = a_holds_row && deadline_row(wb_index) == deadline_row(timer_index);
  assign timer_dl_b = b_holds_row && deadline_row(c1_index) == deadline_row(timer_index);
  assign rx_ctx_a = wb_valid && wb_ctx_write && wb_index == rx_head.index;
  assign rx_ctx_b = c1_valid && |c1_kind && c1_index == rx_head.index;
  assign rx_dl_a = a_holds_row && deadline_row(wb_index) == deadline_row(rx_head.index);
  assign rx_dl_b = b_holds_row && deadline_row(c1_index) == deadline_row(rx_head.index);
  assign snoop_ctx_a = wb_valid && wb_ctx_write && wb_index == snoop_head.index;
  assign snoop_ctx_b = c1_valid && |c1_kind && c1_index == snoop_head.index;

  // DEADLINE HOLD OF THE NEXT RECEIVE EVENT
  // Tested a cycle early, against the updates that will be in C1 and write-back at the next issue slot,
  // to keep the compares off the grant path.
  logic [IW-1:0] rx_next_index;
  logic          r_holds_row;
  logic          c2_holds_row;

  assign rx_next_index = rx_head_valid ? rx_head.index : rx_in.index;
  assign r_holds_row = r_valid && (r_kind.data || r_kind.timer);
  assign c2_holds_row = c2_valid && c2_dl_hold;

  always_ff @(posedge gated_clk) begin
    rx_held <= (r_holds_row && deadline_row(r_index) == deadline_row(rx_next_index))
            || (c2_holds_row && deadline_row(c2_index) == deadline_row(rx_next_index));
  end

  // ISSUED UPDATE
  always_comb begin
    issue_kind = '0;
    issue_index = snoop_head.index;
    issue_seq = snoop_head.value;
    issue_ctx_a = snoop_ctx_a;
    issue_ctx_b = snoop_ctx_b;
    issue_dl_a = 1'b0;
    issue_dl_b = 1'b0;
    if (pick_timer) begin
      issue_kind.timer = 1'b1;
      issue_index = timer_index;
      issue_ctx_a = timer_ctx_a;
      issue_ctx_b = timer_ctx_b;
      issue_dl_a = timer_dl_a;
      issue_dl_b = timer_dl_b;
    end
    else if (pick_rx) begin
      issue_kind.data = rx_head.op == EV_DATA;
      issue_kind.open = rx_head.op == EV_OPEN;
      issue_kind.close = rx_head.op == EV_CLOSE;
      issue_index = rx_head.index;
      issue_seq = rx_head.seq;
      issue_ctx_a = rx_ctx_a;
      issue_ctx_b = rx_ctx_b;
      issue_dl_a = rx_dl_a;
      issue_dl_b = rx_dl_b;
    end
    else if (pick_snoop)
      issue_kind.pointer = 1'b1;
  end

  assign issue_ctx_read = grant_timer || grant_snoop || grant_rx;
  assign issue_dl_read = (grant_timer && !(timer_dl_a || timer_dl_b)) || (grant_rx && rx_is_data && !rx_held);

  // R STAGE
  logic [31:0]   r_seq;
  logic [15:0]   r_len;
  logic [31:0]   r_tsval;
  logic          r_ctx_a;
  logic          r_ctx_b;
  logic          r_dl_a;
  logic          r_dl_b;
  logic [127:0]  ctx_rdata [CTX_COUNT];
  context_t      r_sram_ctx;
  logic [33:0]   r_sram_dl;

  always_ff @(posedge gated_clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= issue_valid;
    r_kind <= issue_kind;
    r_index <= issue_index;
    r_seq <= issue_seq;
    r_len <= rx_head.len;
    r_tsval <= rx_head.tsval;
    r_ctx_a <= issue_ctx_a;
    r_ctx_b <= issue_ctx_b;
    r_dl_a <= issue_dl_a;
    r_dl_b <= issue_dl_b;
  end

  always_comb begin
    r_sram_ctx = ctx_rdata[0];
    for (int j = 1; j < CTX_COUNT; j++)
      if (r_index >> 8 == IW'(j))
        r_sram_ctx = ctx_rdata[j];
  end

  always_comb begin
    r_sram_dl = dl_rdata[0];
    for (int j = 1; j < DEADLINE_COUNT; j++)
      if (r_index >> 9 == IW'(j))
        r_sram_dl = dl_rdata[j];
  end

  // C1 STAGE REGISTERS
  logic [31:0]   c1_seq;
  logic [31:0]   c1_seq_end;
  logic [31:0]   c1_seq_last;      // seq + len - 1
  logic [31:0]   c1_tsval;
  logic          c1_len_zero;
  logic          c1_len_ge_mss;
  logic [3:0]    c1_open_buf_log2;
  logic [3:0]    c1_open_wscale;
  context_t      c1_ctx;
  logic [33:0]   c1_dl;
  logic          c1_ctx_b;
  logic          c1_dl_b;

  always_ff @(posedge gated_clk) begin
    if (rst)
      c1_valid <= 1'b0;
    else
      c1_valid <= r_valid;
    c1_kind <= r_kind;
    c1_index <= r_index;
    c1_seq <= r_seq;
    c1_seq_end <= r_seq + 32'(r_len);
    c1_seq_last <= r_seq + 32'(r_len) - 32'd1;
    c1_tsval <= r_tsval;
    c1_len_zero <= r_len == 16'd0;
    // Compared with mss, which mss_q takes at this edge, so that the length test
    // and the threshold of one segment use the same MSS.
    c1_len_ge_mss <= r_len >= mss || quickack;   // an armed in-order segment is sent at any length
    c1_open_buf_log2 <= r_len[7:4];
    c1_open_wscale <= r_len[3:0];
    c1_ctx <= r_ctx_a ? wb_ctx : r_sram_ctx;
    c1_dl <= r_dl_a ? wb_dl : r_sram_dl;
    c1_ctx_b <= r_ctx_b;
    c1_dl_b <= r_dl_b;
  end

  // C1 FORWARDING
  // The update issued two slots earlier is still in write-back, not yet in the SRAM.
  context_t    ctx;
  logic [33:0] row;
  deadline_t   entry;

  assign ctx = c1_ctx_b ? wb_ctx : c1_ctx;
  assign row = c1_dl_b ? wb_dl : c1_dl;
  assign entry = c1_index[8] ? row[33:17] : row[16:0];

  // BUFFER AND THRESHOLD
  logic [21:0] buffer;
  logic [31:0] buffer_wide;
  logic [31:0] window_wide;
  logic        half_ge;
  logic [21:0] threshold;

  assign buffer = 22'd4096 << ctx.buf_log2;
  assign buffer_wide = 32'(buffer);
  assign window_wide = 32'(ctx.rcv_wnd);
  assign half_ge = mss_half_ge[ctx.buf_log2];
  assign threshold = half_ge ? buffer >> 1 : 22'(mss_q);

  // SEGMENT POSITION
  logic        start_before;
  logic        start_short_of_edge;
  logic        last_before;
  logic [31:0] last_past_edge;
  logic        ts_older;
  logic        pointer_stale;
  logic [31:0] right_edge;
  logic        entry_due;

  assign start_before = $signed(c1_seq - ctx.rcv_nxt) < 0;
  assign start_short_of_edge = $signed(c1_seq - ctx.rcv_nxt - window_wide) < 0;
  assign last_before = $signed(c1_seq_last - ctx.rcv_nxt) < 0;
  assign last_past_edge = c1_seq_last - ctx.rcv_nxt - window_wide;
  assign ts_older = $signed(c1_tsval - ctx.ts_recent) < 0;
  assign pointer_stale = $signed(c1_seq - ctx.consumed) < 0;
  assign right_edge = ctx.rcv_nxt + window_wide;
  assign entry_due = $signed(now_tick - entry.tick) >= 0;

  // FREE SPACE CANDIDATES
  // Free space after the update, one sum for each way that rcv_nxt or consumed can move.
  logic [31:0] free_kept;
  logic [31:0] free_full;
  logic [31:0] free_trim;
  logic [31:0] free_pointer;

  assign free_kept = buffer_wide + ctx.consumed - ctx.rcv_nxt;
  assign free_full = buffer_wide + ctx.consumed - c1_seq_end;
  assign free_trim = buffer_wide + ctx.consumed - ctx.rcv_nxt - window_wide;
  assign free_pointer = buffer_wide + c1_seq - ctx.rcv_nxt;

  // SEGMENT DECISIONS
  logic start_zero;
  logic start_not_after;
  logic start_inside;
  logic last_inside;
  logic window_open;
  logic acceptable;
  logic context_open;
  logic pointer_unset;
  logic armed;
  logic data_live;
  logic advance_full;
  logic advance_trim;
  logic in_order;
  logic ts_take;
  logic data_send;
  logic data_arm;
  logic quick_send;
  logic timer_expired;
  logic timer_send;
  logic pointer_take;
  logic pointer_open;
  logic open_apply;
  logic dl_write;

  assign start_zero = c1_seq == ctx.rcv_nxt;
  assign start_not_after = start_before || start_zero;
  assign start_inside = !start_before && start_short_of_edge;
  assign last_inside = !last_before && last_past_edge[31];
  assign window_open = |ctx.rcv_wnd;
  assign acceptable = c1_len_zero ? (window_open ? start_inside : start_zero) : window_open && (start_inside || last_inside);
  assign context_open = ctx.dack == DACK_OPEN || ctx.dack == DACK_ARMED;
  assign pointer_unset = ctx.dack == DACK_UNSET;
  assign armed = ctx.dack == DACK_ARMED;
  assign data_live = c1_kind.data && context_open;
  assign advance_full = data_live && window_open && !c1_len_zero && start_not_after && last_inside;
  assign advance_trim = data_live && window_open && !c1_len_zero && start_zero && !last_inside;
  assign in_order = advance_full && start_zero;
  // With quickack set, an in-order segment that would arm is sent at once.
  // The term joins data_send last, off the free-space cone; the send wins
  // over the arm in C2, and write-back clears the entry's valid bit.
  assign quick_send = quickack && in_order && !armed;
  assign ts_take = data_live && acceptable && start_not_after && !armed && !ts_older;
  assign data_send = data_live && !(acceptable && c1_len_zero) && (!in_order || (armed && c1_len_ge_mss)) || quick_send;
  assign data_arm = in_order && !armed;
  assign timer_expired = c1_kind.timer && entry.valid && entry_due;
  assign timer_send = timer_expired && armed;
  assign pointer_take = c1_kind.pointer && !(context_open && pointer_stale);
  assign pointer_open = c1_kind.pointer && context_open;
  // The init value of consumed was never a pointer, so it opens nothing.
  assign open_apply = c1_kind.open && !pointer_unset && ctx.consumed == c1_seq;
  assign dl_write = data_arm || (data_send && armed) || timer_expired;

  // NEW DEADLINE ROW
  deadline_t   new_entry;
  logic [33:0] new_row;

  assign new_entry = data_arm ? {1'b1, arm_tick} : 17'd0;

  always_comb begin
    new_row = row;
    if (dl_write && c1_index[8])
      new_row[33:17] = new_entry;
    if (dl_write && !c1_index[8])
      new_row[16:0] = new_entry;
  end

  // FOLDED FIELDS
  logic [31:0] base_rcv_nxt;
  logic [31:0] base_consumed;
  logic [31:0] base_ts_recent;
  logic [21:0] base_rcv_wnd;
  logic [3:0]  base_buf_log2;
  logic [3:0]  base_wscale;
  logic [1:0]  base_dack;

  always_comb begin
    base_rcv_nxt = ctx.rcv_nxt;
    base_consumed = ctx.consumed;
    base_ts_recent = ctx.ts_recent;
    base_rcv_wnd = ctx.rcv_wnd;
    base_buf_log2 = ctx.buf_log2;
    base_wscale = ctx.wscale;
    base_dack = ctx.dack;
    if (c1_kind.pointer && pointer_unset)
      base_dack = DACK_CLOSED;
    if (open_apply) begin
      base_rcv_nxt = c1_seq;
      base_consumed = c1_seq;
      base_ts_recent = c1_tsval;
      base_rcv_wnd = 22'd4096 << c1_open_buf_log2;
      base_buf_log2 = c1_open_buf_log2;
      base_wscale = c1_open_wscale;
      base_dack = DACK_OPEN;
    end
    if (c1_kind.close) begin
      base_rcv_nxt = '0;
      base_ts_recent = '0;
      base_rcv_wnd = '0;
      base_buf_log2 = '0;
      base_wscale = '0;
      if (!pointer_unset)
        base_dack = DACK_CLOSED;
    end
  end

  // C2 STAGE REGISTERS
  logic          c2_ctx_write;
  logic          c2_dl_write;
  logic          c2_data_send;
  logic          c2_data_arm;
  logic          c2_timer_send;
  logic          c2_pointer_open;
  logic          c2_open;
  logic          c2_open_apply;
  logic [31:0]   c2_rcv_nxt;
  logic [31:0]   c2_consumed;
  logic [31:0]   c2_ts_recent;
  logic [21:0]   c2_rcv_wnd;
  logic [3:0]    c2_buf_log2;
  logic [3:0]    c2_wscale;
  logic [15:0]   c2_scale;
  logic [1:0]    c2_dack;
  logic          c2_free_negative;
  logic [21:0]   c2_free;
  logic [21:0]   c2_threshold;
  logic [21:0]   c2_buffer;
  logic [21:0]   c2_room;          // buffer less threshold
  logic [15:0]   c2_scaled_buffer;
  logic          c2_threshold_zero;
  logic [33:0]   c2_dl;

  always_ff @(posedge gated_clk) begin
    if (rst)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
    c2_index <= c1_index;
    c2_ctx_write <= |c1_kind;
    c2_dl_hold <= c1_kind.data || c1_kind.timer;
    c2_dl_write <= dl_write;
    c2_data_send <= data_send;
    c2_data_arm <= data_arm;
    c2_timer_send <= timer_send;
    c2_pointer_open <= pointer_open;
    c2_open <= c1_kind.open;
    c2_open_apply <= open_apply;
    c2_rcv_nxt <= advance_full ? c1_seq_end : advance_trim ? right_edge : base_rcv_nxt;
    c2_consumed <= pointer_take ? c1_seq : base_consumed;
    c2_ts_recent <= ts_take ? c1_tsval : base_ts_recent;
    c2_rcv_wnd <= advance_full ? ~last_past_edge[21:0] : advance_trim ? 22'd0 : base_rcv_wnd;
    c2_buf_log2 <= base_buf_log2;
    c2_wscale <= base_wscale;
    c2_scale <= 16'd1 << base_wscale;
    c2_dack <= base_dack;
    c2_free_negative <= advance_full ? free_full[31] : advance_trim ? free_trim[31] : pointer_take ? free_pointer[31] : free_kept[31];
    c2_free <= advance_full ? free_full[21:0] : advance_trim ? free_trim[21:0] : pointer_take ? free_pointer[21:0] : free_kept[21:0];
    c2_threshold <= threshold;
    c2_buffer <= buffer;
    c2_room <= buffer - threshold;
    c2_scaled_buffer <= scale_window(buffer, 16'd1 << base_wscale);
    c2_threshold_zero <= !half_ge && mss_zero;
    c2_dl <= new_row;
  end

  // C2 WINDOW
  // Used space is clamped to the range 0 to B, and each margin compares free - rcv_wnd with the threshold.
  logic        used_negative;
  logic        used_over;
  logic        mid_short;
  logic        empty_short;
  logic        fits;
  logic        recompute;
  logic        moved;
  logic [21:0] free_clamped;
  logic [15:0] scaled_free;
  logic [15:0] scaled_kept;
  logic [21:0] final_rcv_wnd;
  logic [1:0]  final_dack;
  logic        ack_send;
  logic [2:0]  ack_kind;

  assign used_negative = $signed(c2_rcv_nxt - c2_consumed) < 0;
  assign used_over = !used_negative && c2_free_negative;
  assign mid_short = $signed(24'(c2_free) - 24'(c2_rcv_wnd) - 24'(c2_threshold)) < 0;
  assign empty_short = c2_room < c2_rcv_wnd;

  always_comb begin
    if (used_negative)
      fits = !empty_short;
    else if (used_over)
      fits = c2_rcv_wnd == 22'd0 && c2_threshold_zero;
    else
      fits = !mid_short;
  end

  assign free_clamped = used_negative ? c2_buffer : used_over ? 22'd0 : c2_free;
  assign scaled_free = used_negative ? c2_scaled_buffer : used_over ? 16'd0 : scale_window(c2_free, c2_scale);
  assign scaled_kept = scale_window(c2_rcv_wnd, c2_scale);
  assign recompute = c2_data_send || c2_timer_send || c2_pointer_open;
  assign moved = recompute && fits;
  assign final_rcv_wnd = moved ? free_clamped : c2_rcv_wnd;
  assign ack_send = c2_valid && (c2_data_send || c2_timer_send || (c2_pointer_open && fits) || c2_open);

  always_comb begin
    if (c2_open)
      ack_kind = c2_open_apply ? KIND_OPEN_ACCEPTED[2:0] : KIND_OPEN_REFUSED[2:0];
    else if (c2_data_send)
      ack_kind = KIND_IMMEDIATE[2:0];
    else if (c2_timer_send)
      ack_kind = KIND_DELAYED[2:0];
    else
      ack_kind = KIND_WINDOW_UPDATE[2:0];
  end

  always_comb begin
    if (c2_data_send || c2_timer_send || (c2_pointer_open && fits))
      final_dack = DACK_OPEN;
    else if (c2_data_arm)
      final_dack = DACK_ARMED;
    else
      final_dack = c2_dack;
  end

  // ACK QUEUE
  queued_ack_t ack_in;
  queued_ack_t ack_head;

  assign ack_in.kind = ack_kind;
  assign ack_in.index = c2_index;
  // An open response reports the stored pointer, which the host compares with its slot.
  assign ack_in.ack = c2_open ? c2_consumed : c2_rcv_nxt;
  assign ack_in.window = c2_open ? 16'd0 : moved ? scaled_free : scaled_kept;
  assign ack_in.tsecr = c2_open ? 32'd0 : c2_ts_recent;

  bank_fifo #(
    .WIDTH($bits(queued_ack_t)),
    .DEPTH(4)
  ) u_ack_queue (
    .clk(gated_clk),
    .rst(rst),
    .push(ack_send),
    .push_data(ack_in),
    .pop(ack_valid && ack_ready),
    .head(ack_head),
    .valid(ack_valid),
    .count(ack_count)
  );

  assign ack_data = {1'b0, ack_head.kind, ack_head.index, BANK_BITS'(BANK_ID), ack_head.ack, ack_head.window, ack_head.tsecr, 32'd0};

  // WRITE-BACK
  // Loaded at the end of an odd cycle and written to the SRAMs in the next odd cycle.
  // A segment that quickack sent at once (written, sent and not armed) carries
  // the armed entry of C1, and write-back stores it invalid.
  logic quick_clear;

  assign quick_clear = c2_dl_write && c2_data_send && !c2_dack[1];

  always_ff @(posedge gated_clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else if (!slot_even)
      wb_valid <= c2_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (c2_valid) begin
      wb_index <= c2_index;
      wb_ctx_write <= c2_ctx_write;
      wb_dl_hold <= c2_dl_hold;
      wb_dl_write <= c2_dl_write;
      wb_ctx <= {c2_rcv_nxt, c2_consumed, c2_ts_recent, final_rcv_wnd, c2_buf_log2, c2_wscale, final_dack};
      wb_dl <= c2_dl & ~{quick_clear && c2_index[8], 16'd0, quick_clear && !c2_index[8], 16'd0};
    end
  end

  // CONTEXT SRAMS
  logic          write_slot;
  logic [7:0]    ctx_addr;
  logic [127:0]  ctx_wdata;

  assign write_slot = !slot_even && wb_valid;
  assign ctx_addr = init_active ? init_row : slot_even ? issue_index[7:0] : wb_index[7:0];
  assign ctx_wdata = init_active ? {126'd0, DACK_UNSET} : wb_ctx;

  for (genvar j = 0; j < CTX_COUNT; j++) begin : g_context
    logic read_here;
    logic write_here;

    assign read_here = issue_ctx_read && issue_index >> 8 == IW'(j);
    assign write_here = write_slot && wb_ctx_write && wb_index >> 8 == IW'(j);

    ctx_sram u_sram (
      .clk(gated_clk),
      .ce(init_active || read_here || write_here),
      .we(init_active || write_here),
      .addr(ctx_addr),
      .wdata(ctx_wdata),
      .rdata(ctx_rdata[j])
    );
  end

  // DEADLINE SRAMS
  logic          dl_write_slot;
  logic [7:0]    dl_addr;
  logic [33:0]   dl_wdata;

  assign dl_write_slot = write_slot && wb_dl_write;
  assign dl_addr = init_active ? init_row : issue_dl_read ? issue_index[7:0] : dl_write_slot ? wb_index[7:0] : sweep_row[7:0];
  assign dl_wdata = init_active ? '0 : wb_dl;

  for (genvar j = 0; j < DEADLINE_COUNT; j++) begin : g_deadline
    logic read_here;
    logic write_here;
    logic sweep_here;

    assign read_here = issue_dl_read && issue_index >> 9 == IW'(j);
    assign write_here = dl_write_slot && wb_index >> 9 == IW'(j);
    assign sweep_here = sweep_read && IW'(sweep_row >> 8) == IW'(j);

    deadline_sram u_sram (
      .clk(gated_clk),
      .ce(init_active || read_here || write_here || sweep_here),
      .we(init_active || write_here),
      .addr(dl_addr),
      .wdata(dl_wdata),
      .rdata(dl_rdata[j])
    );
  end

  // CLOCK ENABLE
  // The gate sees its clock ahead of the tile, so its enable comes from a flop on the root clock.
  // The flop is set for the next cycle by any input that will be valid then and by any queue or stage
  // that holds work now, which covers every register below the gate that can change in that cycle.
  logic wake;
  logic wake_next;

  assign wake_next = init_active || rx_valid_early || ptr_valid_early || row_strobe_early || sweep_wake
                  || rx_valid || ptr_valid || rx_head_valid || snoop_head_valid
                  || r_valid || c1_valid || c2_valid || wb_valid || ack_valid;

  always_ff @(posedge clk) begin
    if (rst)
      wake <= 1'b1;
    else
      wake <= wake_next;
  end

  assign clock_enable = rst || wake;

endmodule
