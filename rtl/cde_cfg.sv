module cde_cfg
  import cde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // host port
  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [7:0]                  cfg_addr,
  input  logic [15:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [15:0]                 cfg_rdata,

  // coefficient memory write port, a mask bit of 1 writes that data bit
  output logic                        coef_wen,
  output logic [5:0]                  coef_waddr,
  output logic [63:0]                 coef_wdata,
  output logic [63:0]                 coef_wmask,

  // page swap
  output logic [cde_pkg::NPAIR*16-1:0] swap_taps,
  output logic                        swap_req,
  output logic                        swap_page,
  input  logic                        swap_ack,

  // core errors and their clear
  input  logic [1:0]                  core_err,
  output logic                        err_clr_req,
  output logic [1:0]                  err_clr_mask,
  input  logic                        err_clr_ack
);

  localparam int TAP_BITS = NPAIR * 16;

  // crossings from clk_core
  logic       swap_ack_seen;
  logic       clear_ack_seen;
  logic [1:0] core_err_seen;

  cde_sync2 u_swap_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (swap_ack),
    .q  (swap_ack_seen)
  );

  cde_sync2 u_clear_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (err_clr_ack),
    .q  (clear_ack_seen)
  );

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_core_err_sync
    cde_sync2 u_sync (
      .clk(clk),
      .rst(rst),
      .d  (core_err[bit_index]),
      .q  (core_err_seen[bit_index])
    );
  end

  // state
  logic                   active_page;
  logic                   page_valid;
  logic                   inactive_page;
  logic                   swap_pending;
  logic                   clear_pending;
  logic                   err_write;
  logic                   err_swap;
  logic [63:0]            written_bins;
  logic [NPAIR-1:0]       written_taps;
  logic [1:0][TAP_BITS-1:0] page_taps;
  logic [TAP_BITS-1:0]    inactive_taps;

  assign inactive_page = ~active_page;
  assign inactive_taps = page_taps[inactive_page];

  // address decode
  logic       is_bin;
  logic       is_tap;
  logic       is_ctrl;
  logic       is_status;
  logic       is_err_clear;
  logic       is_id;
  logic [3:0] tap_index;

  assign tap_index = cfg_addr[3:0];
  assign is_bin = cfg_addr[7:6] == 2'b00;
  assign is_tap = (cfg_addr[7:4] == ADDR_TAP[7:4]) && (tap_index < 4'(NPAIR));
  assign is_ctrl = cfg_addr == ADDR_CTRL;
  assign is_status = cfg_addr == ADDR_STATUS;
  assign is_err_clear = cfg_addr == ADDR_ERR_CLEAR;
  assign is_id = cfg_addr == ADDR_ID;

  // request decode
  logic take;
  logic host_write;
  logic is_paged;
  logic paged_write;
  logic bin_write;
  logic tap_write;
  logic ctrl_write;
  logic page_complete;
  logic swap_start;
  logic swap_refuse;
  logic refused_write;
  logic clear_write;
  logic clear_core;
  logic swap_done;
  logic clear_done;

  // A clear of core errors holds the host's request unacknowledged, so it
  // must not be taken a second time while its handshake runs.
  assign take = cfg_req & ~cfg_ack & ~clear_pending;
  assign host_write = take & cfg_we;
  assign is_paged = is_bin | is_tap | is_ctrl;
  assign paged_write = host_write & is_paged & ~swap_pending;
  assign bin_write = paged_write & is_bin;
  assign tap_write = paged_write & is_tap;
  assign ctrl_write = paged_write & is_ctrl & cfg_wdata[0];
  assign page_complete = (&written_bins) & (&written_taps);
  assign swap_start = ctrl_write & page_complete;
  assign swap_refuse = ctrl_write & ~page_complete;
  assign refused_write = host_write & ((is_paged & swap_pending) | ~(is_paged | is_err_clear));
  assign clear_write = host_write & is_err_clear;
  assign clear_core = clear_write & (|cfg_wdata[5:4]);
  assign swap_done = swap_req & swap_ack_seen;
  assign clear_done = err_clr_req & clear_ack_seen;

  // read data
  logic [15:0] status_word;
  logic [15:0] tap_read;
  logic [15:0] read_value;

  assign status_word = {8'h00, err_swap, err_write, core_err_seen, 1'b0, swap_pending, page_valid, active_page};

  always_comb begin
    tap_read = '0;
    for (int p = 0; p < NPAIR; p++) begin
      if (tap_index == 4'(p)) begin
        tap_read = inactive_taps[p*16 +: 16];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (is_tap) begin
      read_value = tap_read;
    end
    if (is_status) begin
      read_value = status_word;
    end
    if (is_id) begin
      read_value = ID_WORD;
    end
  end

  // host acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= (take & ~clear_core) | clear_done | (cfg_ack & cfg_req);
      if (take & ~cfg_we) begin
        cfg_rdata <= read_value;
      end else if (~(cfg_ack & cfg_req)) begin
        cfg_rdata <= '0;
      end
    end
  end

  // sticky errors of clk_cfg
  always_ff @(posedge clk) begin
    if (rst) begin
      err_write <= 1'b0;
      err_swap <= 1'b0;
    end else begin
      err_write <= refused_write | (err_write & ~(clear_write & cfg_wdata[6]));
      err_swap <= swap_refuse | (err_swap & ~(clear_write & cfg_wdata[7]));
    end
  end

  // swap handshake
  // A new request waits for the previous acknowledge to fall, so a stale
  // acknowledge is never taken for the new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      swap_req <= 1'b0;
    end else begin
      swap_pending <= swap_start | (swap_pending & ~swap_done);
      swap_req <= swap_pending & ~swap_ack_seen;
    end
  end

  assign swap_page = inactive_page;
  assign swap_taps = inactive_taps;

  // core error clear handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      err_clr_req <= 1'b0;
      err_clr_mask <= '0;
    end else begin
      clear_pending <= clear_core | (clear_pending & ~clear_done);
      err_clr_req <= clear_pending & ~clear_ack_seen;
      if (clear_core) begin
        err_clr_mask <= cfg_wdata[5:4];
      end
    end
  end

  // active page
  logic page_enable;
  logic page_clock;

  assign page_enable = rst | swap_done;

  cde_icg u_page_icg (
    .clk    (clk),
    .en     (page_enable),
    .scan_en(scan_en),
    .gclk   (page_clock)
  );

  always_ff @(posedge page_clock) begin
    if (rst) begin
      active_page <= 1'b0;
      page_valid <= 1'b0;
    end else begin
      active_page <= inactive_page;
      page_valid <= 1'b1;
    end
  end

  // written bits of the inactive page
  logic             written_enable;
  logic             written_clock;
  logic [63:0]      bin_select;
  logic [NPAIR-1:0] tap_select;

  assign written_enable = rst | swap_done | bin_write | tap_write;
  assign bin_select = 64'(bin_write) << cfg_addr[5:0];
  assign tap_select = NPAIR'(tap_write) << tap_index;

  cde_icg u_written_icg (
    .clk    (clk),
    .en     (written_enable),
    .scan_en(scan_en),
    .gclk   (written_clock)
  );

  always_ff @(posedge written_clock) begin
    if (rst | swap_done) begin
      written_bins <= '0;
      written_taps <= '0;
    end else begin
      written_bins <= written_bins | bin_select;
      written_taps <= written_taps | tap_select;
    end
  end

  // edge taps, two pages
  for (genvar page = 0; page < 2; page++) begin : g_tap_page
    logic                tap_enable;
    logic                tap_clock;
    logic [TAP_BITS-1:0] taps;

    assign tap_enable = rst | (tap_write & (inactive_page == page[0]));

    cde_icg u_tap_icg (
      .clk    (clk),
      .en     (tap_enable),
      .scan_en(scan_en),
      .gclk   (tap_clock)
    );

    for (genvar p = 0; p < NPAIR; p++) begin : g_tap
      always_ff @(posedge tap_clock) begin
        if (rst) begin
          taps[p*16 +: 16] <= '0;
        end else if (tap_index == 4'(p)) begin
          taps[p*16 +: 16] <= cfg_wdata;
        end
      end
    end

    assign page_taps[page] = taps;
  end

  // coefficient write port
  logic        coef_enable;
  logic        coef_clock;
  logic [4:0]  coef_word_address;
  logic [1:0]  coef_lane;
  logic [15:0] coef_word;

  assign coef_enable = rst | bin_write;

  cde_icg u_coef_icg (
    .clk    (clk),
    .en     (coef_enable),
    .scan_en(scan_en),
    .gclk   (coef_clock)
  );

  // bin k sits at word 4 (k mod 4) + (k div 4) mod 4 of its page, lane k div 16
  always_ff @(posedge coef_clock) begin
    if (rst) begin
      coef_word_address <= '0;
      coef_lane <= '0;
      coef_word <= '0;
    end else begin
      coef_word_address <= {inactive_page, cfg_addr[1:0], cfg_addr[3:2]};
      coef_lane <= cfg_addr[5:4];
      coef_word <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wen <= 1'b0;
    end else begin
      coef_wen <= bin_write;
    end
  end

  // words 32 to 63 are unused
  assign coef_waddr = {1'b0, coef_word_address};
  assign coef_wdata = {4{coef_word}};

  // one lane select per lane: a variable part-select here came out of the
  // mutation flow's netlist writer as an out-of-range select
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      coef_wmask[lane*16 +: 16] = {16{coef_lane == 2'(lane)}};
    end
  end

endmodule
