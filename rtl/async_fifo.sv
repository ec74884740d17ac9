// Eight-entry asynchronous FIFO with Gray pointers and credit return.
module async_fifo #(
  parameter int WIDTH = 265
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             credit,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam logic [3:0] DEPTH = 4'd8;

  logic [WIDTH-1:0] storage [8];

  // WRITE SIDE
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic       write_live;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_seen;
  logic [3:0] read_seen_bin;
  logic       read_live_sync;
  logic [3:0] credit_count;    // credits returned, modulo 16
  logic       read_reset_wait;
  logic       credit_next;

  // READ SIDE
  logic [3:0] read_bin;
  logic [3:0] read_gray;
  logic       read_live;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_seen;
  logic       write_live_sync;
  logic [3:0] read_bin_next;
  logic       write_reset_wait;

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk(rd_clk),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
    sync_cell u_read_sync (
      .clk(wr_clk),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  sync_cell u_write_live_sync (
    .clk(rd_clk),
    .d(write_live),
    .q(write_live_sync)
  );

  sync_cell u_read_live_sync (
    .clk(wr_clk),
    .d(read_live),
    .q(read_live_sync)
  );

  // STORAGE AND WRITE POINTER
  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      storage[write_bin[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_bin <= '0;
      write_gray <= '0;
      write_live <= 1'b0;
    end else begin
      write_live <= 1'b1;
      if (wr_valid) begin
        write_bin <= write_bin + 4'd1;
        write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
      end
    end
  end

  // CREDIT RETURN
  // A reset of one side makes its pointer jump by more than one bit. Each
  // side acts only while the other's live bit is set, and reads the other's
  // pointer one cycle after that bit, so a jump is never taken for a count.
  always_ff @(posedge wr_clk) begin
    read_gray_seen <= read_gray_sync;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_seen_bin[i] = ^(read_gray_seen >> i);
    end
  end

  // After its own reset each side waits until it has seen the other side in
  // reset too, so that a pointer from before the reset is never counted. The
  // two resets come from one pin and overlap when it is held long enough.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      read_reset_wait <= 1'b1;
    end else if (!read_live_sync) begin
      read_reset_wait <= 1'b0;
    end
  end

  assign credit_next = read_live_sync & ~read_reset_wait & (credit_count != read_seen_bin + DEPTH);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      credit <= 1'b0;
      credit_count <= '0;
    end else begin
      credit <= credit_next;
      if (credit_next) begin
        credit_count <= credit_count + 4'd1;
      end
    end
  end

  // READ POINTER
  always_ff @(posedge rd_clk) begin
    write_gray_seen <= write_gray_sync;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      write_reset_wait <= 1'b1;
    end else if (!write_live_sync) begin
      write_reset_wait <= 1'b0;
    end
  end

  assign rd_valid = write_live_sync & ~write_reset_wait & (write_gray_seen != read_gray);
  assign rd_data = storage[read_bin[2:0]];
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_bin <= '0;
      read_gray <= '0;
      read_live <= 1'b0;
    end else begin
      read_live <= 1'b1;
      if (rd_pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

endmodule
