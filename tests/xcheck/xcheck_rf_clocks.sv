// Release 2.2's gated register-file clocks in the four-state run (design review P-6). A reset of a clock
// domain is its synchronized reset, which rises two edges after rst_n falls (specification, Reset); the
// first edge with it high clears the enable registers, and the gate's latch takes their 0 in the low
// phase after it. So from the second edge of the domain's clock with that reset high on, each register
// file's clock pin is known, 0 or 1, at every falling edge and in the middle of every high phase of that
// clock; before it, the pin may carry the x of an enable that no edge has reset. The check models the
// synchronizer on the bench's own rst_n and clocks, so that the RTL and the netlist run the same check:
// it is bound into both memory models, and xcheck_tb reports it with CDE_XCHECK_RF.
package cde_xcheck_rf_pkg;
  int pins = 0;
  int samples = 0;
  int unknown = 0;
  string first_unknown = "";
endpackage

module cde_xcheck_rf_pin #(
  parameter int HALF_PS = 444
) (
  input logic domain_clk,
  input logic pin
);
  import cde_xcheck_rf_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // the domain's synchronized reset, two stages as in cde_rst_sync, and the edges that saw it high
  logic first_stage = 1'b0;
  logic synced_reset = 1'b0;
  int edges = 0;
  string name;

  initial begin
    name = $sformatf("%m");
    pins++;
  end

  task automatic sample(string when);
    samples++;
    if ($isunknown(pin)) begin
      unknown++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s is %b at %0t ps (%s)", name, pin, $time, when);
      end
    end
  endtask

  always @(posedge domain_clk) begin
    if (synced_reset === 1'b1 || edges > 0) begin
      edges++;
    end
    synced_reset <= first_stage;
    first_stage <= ~xcheck_tb.rst_n;
    if (edges >= 2) begin
      #(HALF_PS / 2);
      sample("high phase");
    end
  end

  always @(negedge domain_clk) begin
    if (edges >= 2) begin
      sample("falling edge");
    end
  end
endmodule

// each memory's two pins: the write pin of u_coef_ram runs on clk_cfg, every other pin on clk_core
module cde_xcheck_rf_clocks (
  input logic wclk,
  input logic rclk
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF_PS = 444;
  localparam int CFG_HALF_PS = 2500;
  bit is_coef;
  logic write_domain;

  initial begin
    string path;
    path = $sformatf("%m");
    is_coef = 1'b0;
    for (int index = 0; index + 4 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "coef") begin
        is_coef = 1'b1;
      end
    end
  end

  assign write_domain = is_coef ? xcheck_tb.clk_cfg : xcheck_tb.clk_core;

  cde_xcheck_rf_pin #(.HALF_PS(CORE_HALF_PS)) u_read (
    .domain_clk(xcheck_tb.clk_core),
    .pin       (rclk)
  );

  // clk_cfg's half period is the longer, and the middle of clk_core's high phase lies in either
  cde_xcheck_rf_pin #(.HALF_PS(CORE_HALF_PS)) u_write (
    .domain_clk(write_domain),
    .pin       (wclk)
  );
endmodule

bind fakeregfile_64x64 cde_xcheck_rf_clocks u_xcheck_rf (.wclk(wclk), .rclk(rclk));
bind fakeregfile_128x64 cde_xcheck_rf_clocks u_xcheck_rf (.wclk(wclk), .rclk(rclk));
