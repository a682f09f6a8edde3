// two-flop synchronizer of the handshake check, in place of rtl/cde_sync2.sv
// The crossing path into the first stage has a transport delay of +xdelay_ps (default `XDELAY_PS),
// at most one clk_core period of 800 ps, the budget of every crossing. With +sync_late_percent=N, a
// first stage whose input changed since the last edge keeps the old value for that edge with N percent
// chance, as in tests/meta, so that a crossing takes two or three edges; a bench that sets late_next makes
// a change at the next edge late. The reset synchronizers stay exact: the bench times its resets of one
// domain alone to the edge.
`ifndef XDELAY_PS
`define XDELAY_PS 0
`endif
module cde_sync2 (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  int unsigned xdelay_ps = `XDELAY_PS;
  int unsigned late_percent = 0;
  int unsigned late_count = 0;
  realtime     xdelay;
  logic        d_path = 1'b0;
  logic        d_sampled;
  logic        d_last = 1'b0;
  logic        first_stage;
  bit          late_next = 1'b0;

  initial begin
    void'($value$plusargs("xdelay_ps=%d", xdelay_ps));
    void'($value$plusargs("sync_late_percent=%d", late_percent));
    if (xdelay_ps > 800) begin
      $fatal(1, "crossing delay %0d ps is more than one clk_core period (800 ps)", xdelay_ps);
    end
    xdelay = xdelay_ps / 1000.0;
  end

  // transport delay: every change arrives, however short the pulse
  always @(d) begin
    if (xdelay_ps != 0) begin
      d_path <= #(xdelay) d;
    end
  end

  assign d_sampled = (xdelay_ps == 0) ? d : d_path;

  always @(posedge clk) begin
    d_last <= d_sampled;
    late_next <= 1'b0;
    if (rst) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      if (d_sampled != d_last && (late_next || $urandom_range(99, 0) < late_percent)) begin
        late_count <= late_count + 1;
      end else begin
        first_stage <= d_sampled;
      end
      q <= first_stage;
    end
  end

  final begin
    $display("LATE %0d %m", late_count);
  end

endmodule
