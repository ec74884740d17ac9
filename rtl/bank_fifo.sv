// Synchronous first-in first-out queue of a bank with its head in a register.
module bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic                         valid,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [PW-1:0]    next_pointer;
  logic [CW-1:0]    count_next;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

  // HEAD REGISTER
  // The head is loaded from the entry behind it on a pop, or straight from the input when the queue runs empty.
  assign next_pointer = read_pointer + PW'(1);

  always_ff @(posedge clk) begin
    if (pop && count == CW'(1) && push)
      head <= push_data;
    else if (pop)
      head <= entries[next_pointer];
    else if (count == '0 && push)
      head <= push_data;
  end

  // POINTERS AND OCCUPANCY
  assign count_next = count + CW'(push) - CW'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid <= 1'b0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + PW'(1);
      if (pop)
        read_pointer <= next_pointer;
      count <= count_next;
      valid <= count_next != '0;
    end
  end

endmodule
