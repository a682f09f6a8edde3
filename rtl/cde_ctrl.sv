module cde_ctrl
  import cde_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // page swap from clk_cfg
  input  logic                            swap_req,
  input  logic                            swap_page,
  input  logic [cde_pkg::NPAIR*16-1:0]    swap_taps,
  output logic                            swap_ack,

  // error clear from clk_cfg
  input  logic                            err_clr_req,
  input  logic [1:0]                      err_clr_mask,
  output logic                            err_clr_ack,
  output logic [1:0]                      core_err,

  // input errors from u_in
  input  logic                            ev_abort,
  input  logic                            ev_stray,

  // page of new blocks and the core copies of the taps
  output cde_pkg::page_tag_t              cur_tag,
  output logic [2*cde_pkg::NPAIR*16-1:0]  core_taps
);

  localparam int TAP_BITS = NPAIR * 16;
  localparam int DRAIN_BITS = $clog2(T_DRAIN);

  // crossings from clk_cfg
  logic swap_seen;
  logic swap_prev;
  logic swap_rise;
  logic clear_seen;
  logic clear_prev;
  logic clear_rise;

  cde_sync2 u_swap_sync (
    .clk(clk),
    .rst(rst),
    .d  (swap_req),
    .q  (swap_seen)
  );

  cde_sync2 u_clear_sync (
    .clk(clk),
    .rst(rst),
    .d  (err_clr_req),
    .q  (clear_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_prev <= 1'b0;
      clear_prev <= 1'b0;
    end else begin
      swap_prev <= swap_seen;
      clear_prev <= clear_seen;
    end
  end

  // swap_page, swap_taps and err_clr_mask are held by clk_cfg while their
  // request is high, so they are read only in the cycle of its synchronized rise
  assign swap_rise = swap_seen & ~swap_prev;
  assign clear_rise = clear_seen & ~clear_prev;

  // tag of new blocks
  logic tag_enable;
  logic tag_clock;

  assign tag_enable = rst | swap_rise;

  cde_icg u_tag_icg (
    .clk    (clk),
    .en     (tag_enable),
    .scan_en(scan_en),
    .gclk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (rst) begin
      cur_tag <= '0;
    end else begin
      cur_tag.page <= swap_page;
      cur_tag.valid <= 1'b1;
    end
  end

  // tap copies, one register set per page
  for (genvar page = 0; page < 2; page++) begin : g_tap_page
    logic                copy_enable;
    logic                copy_clock;
    logic [TAP_BITS-1:0] taps;

    assign copy_enable = rst | (swap_rise & (swap_page == page[0]));

    cde_icg u_copy_icg (
      .clk    (clk),
      .en     (copy_enable),
      .scan_en(scan_en),
      .gclk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      if (rst) begin
        taps <= '0;
      end else begin
        taps <= swap_taps;
      end
    end

    assign core_taps[page*TAP_BITS +: TAP_BITS] = taps;
  end

  // drain before the acknowledge
  // Blocks tagged with the old page may still be in flight for T_DRAIN cycles
  // after the switch. A request withdrawn by a clk_cfg reset gets no acknowledge.
  logic                  draining;
  logic                  drain_done;
  logic [DRAIN_BITS-1:0] drain_count;

  assign drain_done = draining & (drain_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_count <= '0;
      swap_ack <= 1'b0;
    end else begin
      draining <= swap_rise | (draining & ~drain_done);
      if (swap_rise) begin
        drain_count <= DRAIN_BITS'(T_DRAIN - 1);
      end else if (draining) begin
        drain_count <= drain_count - 1'b1;
      end
      swap_ack <= swap_seen & (swap_ack | drain_done);
    end
  end

  // sticky input errors
  // An event in the clear cycle wins over the clear, so no error is lost.
  logic [1:0] events;
  logic [1:0] clear_bits;

  assign events = {ev_stray, ev_abort};
  assign clear_bits = clear_rise ? err_clr_mask : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_err <= '0;
    end else begin
      core_err <= (core_err & ~clear_bits) | events;
    end
  end

  // the clear is done in the cycle of the rise, so the delayed request is the acknowledge
  assign err_clr_ack = clear_prev;

endmodule
