// Shared encodings and event types of the ACK engine.
package oma_pkg;

  // RECEIVE DESCRIPTOR OPERATIONS
  localparam logic [3:0] OP_DATA      = 4'h1;
  localparam logic [3:0] OP_OPEN      = 4'h2;
  localparam logic [3:0] OP_CLOSE     = 4'h3;
  localparam logic [3:0] OP_REG_WRITE = 4'h8;
  localparam logic [3:0] OP_REG_READ  = 4'h9;

  // ACK DESCRIPTOR KINDS
  localparam logic [3:0] KIND_IMMEDIATE     = 4'h1;
  localparam logic [3:0] KIND_DELAYED       = 4'h2;
  localparam logic [3:0] KIND_WINDOW_UPDATE = 4'h3;
  localparam logic [3:0] KIND_OPEN_ACCEPTED = 4'h4;
  localparam logic [3:0] KIND_OPEN_REFUSED  = 4'h5;
  localparam logic [3:0] KIND_REG_RESPONSE  = 4'h8;

  // REGISTERS
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_MSS          = 8'h01;
  localparam logic [7:0] REG_DACK_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_TICK_LEN     = 8'h03;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_ACK_CTRL     = 8'h05;

  localparam logic [15:0] MSS_RESET          = 16'd1460;
  localparam logic [14:0] DACK_TIMEOUT_RESET = 15'd12000;
  localparam logic [15:0] TICK_LEN_RESET     = 16'd16;
  localparam logic [15:0] TICK_LEN_MIN       = 16'd16;

  // DELAYED-ACK STATE
  localparam logic [1:0] DACK_CLOSED = 2'b00;
  localparam logic [1:0] DACK_OPEN   = 2'b01;
  localparam logic [1:0] DACK_ARMED  = 2'b10;
  localparam logic [1:0] DACK_UNSET  = 2'b11;   // closed, no pointer since the init pass

  // BANK EVENT CODES
  localparam logic [1:0] EV_DATA  = 2'd0;
  localparam logic [1:0] EV_OPEN  = 2'd1;
  localparam logic [1:0] EV_CLOSE = 2'd2;

  // Receive event as dispatched to a bank; buf_log2 and wscale are already clamped
  typedef struct packed {
    logic [1:0]  op;
    logic [11:0] conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [31:0] tsval;
    logic [3:0]  buf_log2;
    logic [3:0]  wscale;
  } rx_event_t;

  // Receive context as stored in SRAM, field order from the top bit down
  typedef struct packed {
    logic [31:0] rcv_nxt;
    logic [31:0] consumed;
    logic [31:0] ts_recent;
    logic [21:0] rcv_wnd;
    logic [3:0]  buf_log2;
    logic [3:0]  wscale;
    logic [1:0]  dack;
  } context_t;

  // Deadline entry, two to a deadline SRAM row
  typedef struct packed {
    logic        valid;
    logic [15:0] tick;
  } deadline_t;

endpackage
