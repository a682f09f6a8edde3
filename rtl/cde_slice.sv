module cde_slice
  import cde_pkg::*;
(
  // clocks and reset
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_n,

  // data in
  input  logic        in_valid,
  input  logic        in_sob,
  input  logic [63:0] in_data,

  // data out
  output logic        out_valid,
  output logic [63:0] out_data,

  // config
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  // scan, chains stitched in the layout
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam logic [63:0] ALL_BITS = '1;

  assign scan_out = '0;

  // resets
  logic rst_core;
  logic rst_cfg;

  cde_rst_sync u_rst_core (
    .clk  (clk_core),
    .rst_n(rst_n),
    .rst  (rst_core)
  );

  cde_rst_sync u_rst_cfg (
    .clk  (clk_cfg),
    .rst_n(rst_n),
    .rst  (rst_cfg)
  );

  // configuration, clk_cfg
  logic                   coef_wen;
  logic [5:0]             coef_waddr;
  logic [63:0]            coef_wdata;
  logic [63:0]            coef_wmask;
  logic [NPAIR*16-1:0]    swap_taps;
  logic                   swap_req;
  logic                   swap_page;
  logic                   swap_ack;
  logic [1:0]             core_err;
  logic                   err_clr_req;
  logic [1:0]             err_clr_mask;
  logic                   err_clr_ack;

  cde_cfg u_cfg (
    .clk         (clk_cfg),
    .rst         (rst_cfg),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .coef_wen    (coef_wen),
    .coef_waddr  (coef_waddr),
    .coef_wdata  (coef_wdata),
    .coef_wmask  (coef_wmask),
    .swap_taps   (swap_taps),
    .swap_req    (swap_req),
    .swap_page   (swap_page),
    .swap_ack    (swap_ack),
    .core_err    (core_err),
    .err_clr_req (err_clr_req),
    .err_clr_mask(err_clr_mask),
    .err_clr_ack (err_clr_ack)
  );

  // core-side control
  logic                   ev_abort;
  logic                   ev_stray;
  page_tag_t              cur_tag;
  logic [2*NPAIR*16-1:0]  core_taps;

  cde_ctrl u_ctrl (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .swap_req    (swap_req),
    .swap_page   (swap_page),
    .swap_taps   (swap_taps),
    .swap_ack    (swap_ack),
    .err_clr_req (err_clr_req),
    .err_clr_mask(err_clr_mask),
    .err_clr_ack (err_clr_ack),
    .core_err    (core_err),
    .ev_abort    (ev_abort),
    .ev_stray    (ev_stray),
    .cur_tag     (cur_tag),
    .core_taps   (core_taps)
  );

  // input port and framing
  logic        beat_valid;
  logic        beat_first;
  logic [3:0]  beat_index;
  logic [63:0] beat_data;
  page_tag_t   beat_tag;

  cde_in u_in (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .in_valid(in_valid),
    .in_sob  (in_sob),
    .in_data (in_data),
    .cur_tag (cur_tag),
    .o_valid (beat_valid),
    .o_first (beat_first),
    .o_beat  (beat_index),
    .o_data  (beat_data),
    .o_tag   (beat_tag),
    .ev_abort(ev_abort),
    .ev_stray(ev_stray)
  );

  // input reorder
  logic                        iro_wen;
  logic [5:0]                  iro_waddr;
  logic [63:0]                 iro_wdata;
  logic                        iro_ren;
  logic [5:0]                  iro_raddr;
  logic [63:0]                 iro_rdata;
  logic [3:0]                  frame_phase;
  frame_rec_t [REC_DEPTH-1:0]  frame_rec;
  logic                        lane_valid;
  logic                        lane_first;
  logic [63:0]                 lane_data;

  cde_iro u_iro (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .i_valid    (beat_valid),
    .i_first    (beat_first),
    .i_beat     (beat_index),
    .i_data     (beat_data),
    .i_tag      (beat_tag),
    .i_abort    (ev_abort),
    .ram_wen    (iro_wen),
    .ram_waddr  (iro_waddr),
    .ram_wdata  (iro_wdata),
    .ram_ren    (iro_ren),
    .ram_raddr  (iro_raddr),
    .ram_rdata  (iro_rdata),
    .frame_phase(frame_phase),
    .frame_rec  (frame_rec),
    .o_valid    (lane_valid),
    .o_first    (lane_first),
    .o_data     (lane_data)
  );

  cde_rf64x64 u_iro_ram (
    .wclk (clk_core),
    .wen  (iro_wen),
    .waddr(iro_waddr),
    .wdata(iro_wdata),
    .wmask(ALL_BITS),
    .rclk (clk_core),
    .ren  (iro_ren),
    .raddr(iro_raddr),
    .rdata(iro_rdata)
  );

  // frequency-domain path
  logic        fft_valid;
  logic        fft_first;
  logic [79:0] fft_data;
  logic        coef_ren;
  logic [5:0]  coef_raddr;
  logic [63:0] coef_rdata;
  logic        cmul_valid;
  logic        cmul_first;
  logic [79:0] cmul_data;
  logic        ifft_valid;
  logic        ifft_first;
  logic [79:0] ifft_data;

  cde_fft u_fft (
    .clk    (clk_core),
    .rst    (rst_core),
    .scan_en(scan_en),
    .i_valid(lane_valid),
    .i_first(lane_first),
    .i_data (lane_data),
    .o_valid(fft_valid),
    .o_first(fft_first),
    .o_data (fft_data)
  );

  cde_cmul u_cmul (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .i_valid   (fft_valid),
    .i_first   (fft_first),
    .i_data    (fft_data),
    .i_tag     (frame_rec[REC_CMUL].tag),
    .coef_ren  (coef_ren),
    .coef_raddr(coef_raddr),
    .coef_rdata(coef_rdata),
    .o_valid   (cmul_valid),
    .o_first   (cmul_first),
    .o_data    (cmul_data)
  );

  cde_rf64x64 u_coef_ram (
    .wclk (clk_cfg),
    .wen  (coef_wen),
    .waddr(coef_waddr),
    .wdata(coef_wdata),
    .wmask(coef_wmask),
    .rclk (clk_core),
    .ren  (coef_ren),
    .raddr(coef_raddr),
    .rdata(coef_rdata)
  );

  cde_ifft u_ifft (
    .clk    (clk_core),
    .rst    (rst_core),
    .scan_en(scan_en),
    .i_valid(cmul_valid),
    .i_first(cmul_first),
    .i_data (cmul_data),
    .o_valid(ifft_valid),
    .o_first(ifft_first),
    .o_data (ifft_data)
  );

  // history and edge taps
  logic [1:0]  hist_wen;
  logic [6:0]  hist_waddr;
  logic [63:0] hist_wdata;
  logic [1:0]  hist_ren;
  logic [6:0]  hist_raddr;
  logic [63:0] hist0_rdata;
  logic [63:0] hist1_rdata;
  logic        word_valid;
  logic        word_first;
  logic [63:0] word_data;

  cde_hist u_hist (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .i_valid    (lane_valid),
    .i_first    (lane_first),
    .i_data     (lane_data),
    .frame_phase(frame_phase),
    .i_active   (frame_rec[REC_HIST].active),
    .ram_wen    (hist_wen),
    .ram_waddr  (hist_waddr),
    .ram_wdata  (hist_wdata),
    .ram_ren    (hist_ren),
    .ram_raddr  (hist_raddr),
    .ram_rdata0 (hist0_rdata),
    .ram_rdata1 (hist1_rdata),
    .o_valid    (word_valid),
    .o_first    (word_first),
    .o_data     (word_data)
  );

  cde_rf128x64 u_hist0_ram (
    .wclk (clk_core),
    .wen  (hist_wen[0]),
    .waddr(hist_waddr),
    .wdata(hist_wdata),
    .wmask(ALL_BITS),
    .rclk (clk_core),
    .ren  (hist_ren[0]),
    .raddr(hist_raddr),
    .rdata(hist0_rdata)
  );

  cde_rf128x64 u_hist1_ram (
    .wclk (clk_core),
    .wen  (hist_wen[1]),
    .waddr(hist_waddr),
    .wdata(hist_wdata),
    .wmask(ALL_BITS),
    .rclk (clk_core),
    .ren  (hist_ren[1]),
    .raddr(hist_raddr),
    .rdata(hist1_rdata)
  );

  logic [8*TD_BITS-1:0] edge_data;

  cde_td u_td (
    .clk      (clk_core),
    .rst      (rst_core),
    .scan_en  (scan_en),
    .i_valid  (word_valid),
    .i_first  (word_first),
    .i_data   (word_data),
    .i_tag    (frame_rec[REC_TD].tag),
    .core_taps(core_taps),
    .o_data   (edge_data)
  );

  // sum and output
  logic        sum_valid;
  logic        sum_first;
  logic [63:0] sum_data;

  cde_sum u_sum (
    .clk    (clk_core),
    .rst    (rst_core),
    .scan_en(scan_en),
    .i_valid(ifft_valid),
    .i_first(ifft_first),
    .i_data (ifft_data),
    .i_edge (edge_data),
    .o_valid(sum_valid),
    .o_first(sum_first),
    .o_data (sum_data)
  );

  logic        oro_wen;
  logic [5:0]  oro_waddr;
  logic [63:0] oro_wdata;
  logic        oro_ren;
  logic [5:0]  oro_raddr;
  logic [63:0] oro_rdata;

  cde_oro u_oro (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .i_valid    (sum_valid),
    .i_first    (sum_first),
    .i_data     (sum_data),
    .frame_phase(frame_phase),
    .i_active   (frame_rec[REC_ORO].active),
    .i_dropped  (frame_rec[REC_ORO].dropped),
    .i_wait     (frame_rec[REC_ORO].wait_cycles),
    .ram_wen    (oro_wen),
    .ram_waddr  (oro_waddr),
    .ram_wdata  (oro_wdata),
    .ram_ren    (oro_ren),
    .ram_raddr  (oro_raddr),
    .ram_rdata  (oro_rdata),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  cde_rf64x64 u_oro_ram (
    .wclk (clk_core),
    .wen  (oro_wen),
    .waddr(oro_waddr),
    .wdata(oro_wdata),
    .wmask(ALL_BITS),
    .rclk (clk_core),
    .ren  (oro_ren),
    .raddr(oro_raddr),
    .rdata(oro_rdata)
  );

endmodule
