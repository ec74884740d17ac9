// Timebase for the bank slots, the deadline sweep and the tick counter.
module timer_sweep #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] tick_len,
  output logic        slot_even,
  output logic        row_strobe,
  output logic [15:0] now_tick
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int IW = 12 - BANK_BITS;

  logic [15:0] cycle_count;    // cycles within one row period of tick_len cycles
  logic [7:0]  period_count;   // row periods within one tick
  logic [15:0] cycle_last;
  logic        cycle_wrap;
  logic        half_strobe;

  // PERIOD FROM THE REGISTER
  // Registered so that no subtractor sits in front of the compare.
  always_ff @(posedge clk) begin
    cycle_last <= tick_len - 16'd1;
  end

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_even <= 1'b1;
    end else begin
      slot_even <= ~slot_even;
    end
  end

  // ROW PERIOD AND TICK
  assign cycle_wrap = cycle_count >= cycle_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      period_count <= '0;
      now_tick <= '0;
    end else if (cycle_wrap) begin
      cycle_count <= '0;
      period_count <= period_count + 8'd1;
      if (period_count == 8'hff) begin
        now_tick <= now_tick + 16'd1;
      end
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // SWEEP ROW STROBE
  // With two deadline SRAMs per bank a row falls due twice per row period,
  // so a second strobe is placed half way through it.
  generate
    if (IW > 9) begin : g_two_rows
      logic [15:0] cycle_half;

      always_ff @(posedge clk) begin
        cycle_half <= (tick_len >> 1) - 16'd1;
      end

      assign half_strobe = cycle_count == cycle_half;
    end else begin : g_one_row
      assign half_strobe = 1'b0;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst) begin
      row_strobe <= 1'b0;
    end else begin
      row_strobe <= cycle_wrap | half_strobe;
    end
  end

endmodule
