`timescale 1ns/1ps

module oma_port_checks (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         coh_clk,
  input logic         coh_rst_n,
  input logic         rx_valid,
  input logic         rx_ready,
  input logic         ack_valid,
  input logic [127:0] ack_data,
  input logic         ack_ready,
  input logic         snp_credit,
  output int          failures
);

  // The synchronized reset takes effect within 4 cycles of the pin falling, so a port is
  // judged from the fifth sampled edge of a reset on, and through the init pass after it.
  localparam int SETTLE = 4;
  localparam int INIT_CYCLES = 256;
  localparam int CREDIT_QUIET = 2;

  int  core_low;
  int  since_core_release;
  bit  core_judged;
  int  coh_low;
  int  since_coh_release;
  bit  coh_judged;
  bit  ack_held;
  logic [127:0] ack_last;

  initial begin
    failures = 0;
    core_low = 0;
    coh_low = 0;
    core_judged = 1'b0;
    coh_judged = 1'b0;
    since_core_release = 1 << 20;
    since_coh_release = 1 << 20;
    ack_held = 1'b0;
  end

  // CORE SIDE
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low++;
      since_core_release = 0;
      if (core_low > SETTLE) core_judged = 1'b1;
    end else begin
      if (core_low != 0) since_core_release = 0;
      else if (since_core_release < (1 << 20)) since_core_release++;
      core_low = 0;
    end

    if (core_judged) begin
      assert (!$isunknown({rx_ready, ack_valid}))
        else begin
          failures++;
          $display("BENCH FAIL %t: rx_ready or ack_valid unknown", $realtime);
          $error("control output unknown");
        end

      // no transfer while the core is in reset or in its init pass
      if (core_low > SETTLE || (core_low == 0 && since_core_release < INIT_CYCLES)) begin
        assert (!rx_ready)
          else begin
            failures++;
            $display("BENCH FAIL %t: rx_ready high in core reset or init pass (%0d cycles after release)",
                     $realtime, since_core_release);
            $error("rx_ready in reset");
          end
        assert (!ack_valid)
          else begin
            failures++;
            $display("BENCH FAIL %t: ack_valid high in core reset or init pass", $realtime);
            $error("ack_valid in reset");
          end
      end

      // ACK held until its transfer
      if (ack_held && core_rst_n) begin
        assert (ack_valid && ack_data === ack_last)
          else begin
            failures++;
            $display("BENCH FAIL %t: ACK withdrawn or changed before its transfer", $realtime);
            $error("ACK not held");
          end
      end
    end
    ack_held = core_rst_n && ack_valid && !ack_ready;
    ack_last = ack_data;
  end

  // COHERENCE SIDE
  always @(posedge coh_clk) begin
    if (!coh_rst_n) begin
      coh_low++;
      since_coh_release = 0;
      if (coh_low > SETTLE) coh_judged = 1'b1;
    end else begin
      if (coh_low != 0) since_coh_release = 0;
      else if (since_coh_release < (1 << 20)) since_coh_release++;
      coh_low = 0;
    end

    if (coh_judged) begin
      assert (!$isunknown(snp_credit))
        else begin
          failures++;
          $display("BENCH FAIL %t: snp_credit unknown", $realtime);
          $error("snp_credit unknown");
        end
      if (coh_low > SETTLE || (coh_low == 0 && since_coh_release < CREDIT_QUIET)) begin
        assert (!snp_credit)
          else begin
            failures++;
            $display("BENCH FAIL %t: credit returned in coherence reset", $realtime);
            $error("credit in reset");
          end
      end
    end
  end

endmodule
