// Two-level round-robin merge of the bank ACK queues and register responses.
module ack_arbiter #(
  parameter int BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [BANKS-1:0]        bank_valid,
  input  logic [BANKS-1:0][127:0] bank_data,
  output logic [BANKS-1:0]        bank_ready,
  input  logic                    resp_valid,
  input  logic [127:0]            resp_data,
  output logic                    resp_ready,
  output logic                    ack_valid,
  output logic [127:0]            ack_data,
  input  logic                    ack_ready
);

  localparam int QUADS = BANKS / 4;
  localparam int SOURCES = QUADS + 1;    // quads, then the response
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int REQUEST_WIDE = 2 ** SOURCE_BITS;

  logic                    gclk;
  logic                    clock_enable;

  logic [QUADS-1:0]        quad_valid;
  logic [QUADS-1:0][127:0] quad_data;
  logic [QUADS-1:0]        quad_pop;

  logic [SOURCES-1:0]      request;
  logic [SOURCES-1:0]      grant;
  logic [REQUEST_WIDE-1:0] request_wide;
  logic                    found;
  logic [SOURCE_BITS-1:0]  pointer;
  logic [SOURCE_BITS-1:0]  granted;
  logic [127:0]            merge_data;
  logic                    merge_valid;

  logic                    skid_valid;
  logic [127:0]            skid_data;

  // STRIP CLOCK GATE
  // Nothing below changes while every queue, input and output is empty.
  assign clock_enable = rst
                      | (|bank_valid)
                      | resp_valid
                      | (|quad_valid)
                      | ack_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // FIRST MERGE, ONE PER QUAD
  // bank_ready depends only on bank_valid and local flops, so a bank sees
  // its grant in the cycle that it offers an ACK.
  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    logic [3:0]   quad_request;
    logic [3:0]   quad_grant;
    logic [1:0]   quad_pointer;
    logic [1:0]   quad_granted;
    logic         room;
    logic         push;
    logic [127:0] push_data;
    logic         head_valid;
    logic [127:0] head_data;
    logic         second_valid;
    logic [127:0] second_data;

    assign quad_request = bank_valid[4*q +: 4];
    assign room = ~second_valid;

    always_comb begin
      quad_grant = '0;
      quad_granted = quad_pointer;
      for (int j = 3; j >= 0; j--) begin
        if (quad_request[2'(quad_pointer + 2'(j))]) begin
          quad_grant = 4'd1 << 2'(quad_pointer + 2'(j));
          quad_granted = 2'(quad_pointer + 2'(j));
        end
      end
    end

    assign push = room & (|quad_request);
    assign bank_ready[4*q +: 4] = room ? quad_grant : 4'd0;

    always_comb begin
      push_data = '0;
      for (int i = 0; i < 4; i++) begin
        push_data = push_data | (bank_data[4*q+i] & {128{quad_grant[i]}});
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        quad_pointer <= '0;
      end else if (push) begin
        quad_pointer <= quad_granted + 2'd1;
      end
    end

    // Two entries, so that room can come from a flop alone
    always_ff @(posedge gclk) begin
      if (rst) begin
        head_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        head_valid <= second_valid | push | (head_valid & ~quad_pop[q]);
        second_valid <= head_valid & ~quad_pop[q] & (second_valid | push);
      end
    end

    always_ff @(posedge gclk) begin
      if (!head_valid || quad_pop[q]) begin
        head_data <= second_valid ? second_data : push_data;
      end
      if (head_valid && !quad_pop[q] && push) begin
        second_data <= push_data;
      end
    end

    assign quad_valid[q] = head_valid;
    assign quad_data[q] = head_data;
  end

  // SECOND MERGE
  assign request = {resp_valid, quad_valid};

  // The request vector is padded to a power of two, so that no index can
  // pass its end even for a pointer value that never occurs.
  assign request_wide = REQUEST_WIDE'(request);

  always_comb begin
    logic [SOURCE_BITS:0]   sum;
    logic [SOURCE_BITS-1:0] index;
    found = 1'b0;
    granted = pointer;
    for (int j = SOURCES - 1; j >= 0; j--) begin
      sum = {1'b0, pointer} + (SOURCE_BITS + 1)'(j);
      if (sum >= (SOURCE_BITS + 1)'(SOURCES)) begin
        sum = sum - (SOURCE_BITS + 1)'(SOURCES);
      end
      index = sum[SOURCE_BITS-1:0];
      if (request_wide[index]) begin
        found = 1'b1;
        granted = index;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      grant[i] = found & (granted == SOURCE_BITS'(i));
    end
  end

  assign merge_valid = ~skid_valid & (|request);
  assign quad_pop = skid_valid ? '0 : grant[QUADS-1:0];
  assign resp_ready = ~skid_valid & grant[QUADS];

  always_comb begin
    merge_data = resp_data & {128{grant[QUADS]}};
    for (int q = 0; q < QUADS; q++) begin
      merge_data = merge_data | (quad_data[q] & {128{grant[q]}});
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pointer <= '0;
    end else if (merge_valid) begin
      pointer <= (int'(granted) == SOURCES - 1) ? '0 : granted + 1'b1;
    end
  end

  // OUTPUT REGISTER AND SKID
  // ack_ready arrives late, so it only steers the load of these two
  // registers; the merge sees the skid flop alone.
  always_ff @(posedge gclk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!ack_valid || ack_ready) begin
      ack_valid <= skid_valid | merge_valid;
      skid_valid <= 1'b0;
    end else if (merge_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!ack_valid || ack_ready) begin
      if (skid_valid) begin
        ack_data <= skid_data;
      end else if (merge_valid) begin
        ack_data <= merge_data;
      end
    end else if (merge_valid) begin
      skid_data <= merge_data;
    end
  end

endmodule
