module cde_in
  import cde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // data in
  input  logic        in_valid,
  input  logic        in_sob,
  input  logic [63:0] in_data,

  // tag for the next block to open
  input  page_tag_t   cur_tag,

  // beats to u_iro
  output logic        o_valid,
  output logic        o_first,
  output logic [3:0]  o_beat,
  output logic [63:0] o_data,
  output page_tag_t   o_tag,

  // input errors, also to u_iro
  output logic        ev_abort,
  output logic        ev_stray
);

  // stage 1: port registers
  // The data register has no clock gate: no earlier signal tells that a beat is coming.
  logic        port_valid;
  logic        port_sob;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_sob <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_sob <= in_sob;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // framing
  logic       open;
  logic [3:0] next_beat;
  logic       start;
  logic       extend;
  logic       abort;
  logic       stray;

  assign start = port_valid & port_sob;
  assign extend = port_valid & ~port_sob & open;
  assign abort = open & (~port_valid | port_sob);
  assign stray = port_valid & ~port_sob & ~open;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      next_beat <= '0;
    end else if (start) begin
      open <= 1'b1;
      next_beat <= 4'd1;
    end else if (extend) begin
      open <= (next_beat != 4'd15);
      next_beat <= next_beat + 4'd1;
    end else begin
      open <= 1'b0;
      next_beat <= '0;
    end
  end

  // stage 2: beat, tag and events
  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      o_first <= 1'b0;
      o_beat <= '0;
      o_tag <= '0;
      ev_abort <= 1'b0;
      ev_stray <= 1'b0;
    end else begin
      o_valid <= start | extend;
      o_first <= start;
      o_beat <= start ? 4'd0 : next_beat;
      if (start) begin
        o_tag <= cur_tag;
      end
      ev_abort <= abort;
      ev_stray <= stray;
    end
  end

  logic data_enable;
  logic data_clock;

  assign data_enable = port_valid | rst;

  cde_icg u_data_icg (
    .clk    (clk),
    .en     (data_enable),
    .scan_en(scan_en),
    .gclk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    o_data <= port_data;
  end

endmodule
