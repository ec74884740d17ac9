// Snoop credit link, pointer FIFO and fan-out of pointers to the banks.
module snoop_ingress #(
  parameter int BANKS = 8
) (
  input  logic                   coh_clk,
  input  logic                   coh_rst,
  input  logic                   snp_valid,
  input  logic [8:0]             snp_addr,
  input  logic [511:0]           snp_data,
  output logic                   snp_credit,
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   coh_rst_core,
  input  logic                   enable,
  output logic                   ptr_valid,
  output logic                   ptr_valid_early,
  output logic [11:0]            ptr_conn_base,
  output logic [BANKS-1:0][31:0] ptr_value,
  input  logic [BANKS-1:0]       ptr_credit
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int BEATS = 8 / BANKS;
  localparam int WIDTH = 9 + 8 * 32;
  localparam logic [1:0] QUEUE_DEPTH = 2'd2;

  logic             in_valid;
  logic [WIDTH-1:0] in_word;
  logic [7:0][31:0] in_pointers;

  logic             fifo_valid;
  logic [WIDTH-1:0] fifo_word;
  logic             pop;

  logic             line_valid;
  logic [8:0]       line_addr;
  logic [7:0][31:0] line_pointers;
  logic             last_beat;
  logic             send;
  logic [11:0]      beat_conn;
  logic [BANKS-1:0][31:0] beat_pointers;

  logic [1:0]       credit [BANKS];
  logic             all_credit;

  // INPUT REGISTER (COH_CLK)
  // Only the low 32 bits of each 8-byte slot hold a pointer.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      in_pointers[k] = snp_data[64*k +: 32];
    end
  end

  always_ff @(posedge coh_clk) begin
    if (coh_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= snp_valid;
    end
  end

  always_ff @(posedge coh_clk) begin
    if (snp_valid) begin
      in_word <= {snp_addr, in_pointers};
    end
  end

  // CROSSING FIFO
  async_fifo #(
    .WIDTH(WIDTH)
  ) u_fifo (
    .wr_clk(coh_clk),
    .wr_rst(coh_rst),
    .wr_valid(in_valid),
    .wr_data(in_word),
    .credit(snp_credit),
    .rd_clk(core_clk),
    .rd_rst(coh_rst_core),
    .rd_valid(fifo_valid),
    .rd_data(fifo_word),
    .rd_pop(pop)
  );

  // LINE REGISTER
  // The line register belongs to the read side of the FIFO. It is cleared by
  // the coherence reset and kept through a core reset. The FIFO pops whenever
  // the register is empty, and only send waits for init_done, so while the
  // core domain is in reset or in its init pass at most one line moves into
  // the register and its credit returns; that line is sent first afterwards.
  assign pop = fifo_valid & (~line_valid | (send & last_beat));

  always_ff @(posedge core_clk) begin
    if (coh_rst_core) begin
      line_valid <= 1'b0;
    end else if (pop) begin
      line_valid <= 1'b1;
    end else if (send && last_beat) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      {line_addr, line_pointers} <= fifo_word;
    end
  end

  // BEAT SELECT
  generate
    if (BEATS > 1) begin : g_beats
      logic [$clog2(BEATS)-1:0] beat;

      always_ff @(posedge core_clk) begin
        if (coh_rst_core) begin
          beat <= '0;
        end else if (send) begin
          beat <= last_beat ? '0 : beat + 1'b1;
        end
      end

      assign last_beat = beat == $clog2(BEATS)'(BEATS - 1);
      assign beat_conn = {line_addr, 3'd0} | (12'(beat) << BANK_BITS);

      always_comb begin
        for (int k = 0; k < BANKS; k++) begin
          beat_pointers[k] = line_pointers[int'(beat) * BANKS + k];
        end
      end
    end else begin : g_one_beat
      assign last_beat = 1'b1;
      assign beat_conn = {line_addr, 3'd0};
      assign beat_pointers = line_pointers;
    end
  endgenerate

  // BANK CREDITS
  always_comb begin
    all_credit = 1'b1;
    for (int k = 0; k < BANKS; k++) begin
      all_credit = all_credit & (credit[k] != 2'd0);
    end
  end

  assign send = line_valid & enable & ~core_rst & all_credit;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (core_rst) begin
        credit[k] <= QUEUE_DEPTH;
      end else if (send && !ptr_credit[k]) begin
        credit[k] <= credit[k] - 2'd1;
      end else if (!send && ptr_credit[k]) begin
        credit[k] <= credit[k] + 2'd1;
      end
    end
  end

  // FAN-OUT REGISTER
  // A beat can only leave a held line, so line_valid warns the banks a cycle ahead.
  assign ptr_valid_early = line_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ptr_valid <= 1'b0;
    end else begin
      ptr_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      ptr_conn_base <= beat_conn;
      ptr_value <= beat_pointers;
    end
  end

endmodule
