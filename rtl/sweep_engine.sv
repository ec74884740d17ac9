// Delayed-ACK deadline sweep of one bank.
module sweep_engine #(
  parameter int IW = 9
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          active,
  input  logic          row_strobe,
  input  logic [15:0]   now_tick,
  input  logic          slot_free,
  input  logic [33:0]   rdata,
  input  logic          timer_pop,
  output logic          read,
  output logic [IW-2:0] row,
  output logic          claim,
  output logic          wake,            // busy in the next cycle
  output logic          timer_valid,
  output logic [IW-1:0] timer_index
);

  localparam int DW = IW - 1;

  logic [3:0]    deficit;
  logic [3:0]    deficit_next;
  logic          pending;
  logic          queue_empty;
  logic          due;
  logic          expired_low;
  logic          expired_high;
  logic [IW-1:0] index_low;
  logic [IW-1:0] index_high;
  logic          second_valid;
  logic [IW-1:0] second_index;

  // READ REQUEST
  // A row may be read in the cycle of its strobe, before the deficit counts it,
  // so that a visit to an idle bank takes two clock edges instead of three.
  assign queue_empty = !timer_valid;
  assign due = active && (deficit != 4'd0 || row_strobe) && queue_empty && !pending;
  assign read = due && slot_free;
  assign claim = active && deficit >= 4'd4 && queue_empty && !pending;

  // A pop is left out, so the flag can stay up one cycle longer than needed.
  assign wake = deficit_next != 4'd0 || due || (pending ? expired_low || expired_high : timer_valid);

  // The deficit falls in the cycle after a read to keep the issue logic off its input.
  // Strobes beyond the counter's range are dropped, and the sweep then runs late by that many rows.
  assign deficit_next = active ? deficit + 4'(row_strobe && deficit != 4'hf) - 4'(pending) : deficit;

  always_ff @(posedge clk) begin
    if (rst) begin
      deficit <= 4'd0;
      pending <= 1'b0;
      row <= '0;
    end
    else begin
      pending <= read;
      deficit <= deficit_next;
      if (pending)
        row <= row + DW'(1);
    end
  end

  // EXPIRY CHECK
  assign expired_low = rdata[16] && $signed(now_tick - rdata[15:0]) >= 0;
  assign expired_high = rdata[33] && $signed(now_tick - rdata[32:17]) >= 0;
  assign index_low = ((IW'(row) >> 8) << 9) | IW'(row[7:0]);
  assign index_high = index_low | IW'(9'h100);

  // TIMER QUEUE
  // The sweep reads only into an empty queue, so a push never meets a pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      timer_valid <= 1'b0;
      second_valid <= 1'b0;
    end
    else if (pending) begin
      timer_valid <= expired_low || expired_high;
      second_valid <= expired_low && expired_high;
    end
    else if (timer_pop) begin
      timer_valid <= second_valid;
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      timer_index <= expired_low ? index_low : index_high;
      second_index <= index_high;
    end
    else if (timer_pop)
      timer_index <= second_index;
  end

endmodule
