module cde_td
  import cde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // history words from u_hist
  input  logic                      i_valid,
  input  logic                      i_first,
  input  logic [63:0]               i_data,
  input  page_tag_t                 i_tag,

  // clk_core copies of both tap pages
  input  logic [2*NPAIR*16-1:0]     core_taps,

  // edge-tap sums, lane l in [2 TD_BITS (l + 1) - 1 : 2 TD_BITS l], I upper
  output logic [8*TD_BITS-1:0]      o_data
);

  localparam int E = EDGE_TAPS;

  // control: first word delayed, window word index m
  // first_delay[j] is i_first j + 1 cycles ago.
  logic [E-2:0] first_delay;
  logic         window_valid;
  logic [3:0]   window_index;
  logic         hold_load;
  logic         tap_load;
  logic         pre_valid;
  logic         product_valid;
  page_tag_t    block_tag;

  // window word m is complete once word m + E has landed, and the held set is
  // loaded when word E - 1 lands
  assign hold_load = first_delay[E-2];
  assign tap_load = window_valid & (window_index == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      window_valid <= 1'b0;
      window_index <= '0;
      pre_valid <= 1'b0;
      product_valid <= 1'b0;
      block_tag <= '0;
    end else begin
      first_delay[0] <= i_first;
      for (int j = 1; j < E - 1; j++) begin
        first_delay[j] <= first_delay[j-1];
      end
      window_valid <= first_delay[E-2] | (window_valid & (window_index != 4'd15));
      window_index <= first_delay[E-2] ? 4'd0 : window_index + 4'd1;
      pre_valid <= window_valid;
      product_valid <= pre_valid;
      if (i_first) begin
        block_tag <= i_tag;
      end
    end
  end

  // datapath clocks
  logic pipe_enable;
  logic pipe_clock;
  logic hold_enable;
  logic hold_clock;
  logic tap_enable;
  logic tap_clock;

  assign pipe_enable = i_valid | window_valid | pre_valid | product_valid | rst;
  assign hold_enable = hold_load | rst;
  assign tap_enable = tap_load | rst;

  cde_icg u_pipe_icg (
    .clk    (clk),
    .en     (pipe_enable),
    .scan_en(scan_en),
    .gclk   (pipe_clock)
  );

  cde_icg u_hold_icg (
    .clk    (clk),
    .en     (hold_enable),
    .scan_en(scan_en),
    .gclk   (hold_clock)
  );

  cde_icg u_tap_icg (
    .clk    (clk),
    .en     (tap_enable),
    .scan_en(scan_en),
    .gclk   (tap_clock)
  );

  // window: landed[j] is the word that landed j cycles ago
  logic [63:0] delay [1:E];
  logic [63:0] landed [E+1];

  always_ff @(posedge pipe_clock) begin
    delay[1] <= i_data;
    for (int j = 2; j <= E; j++) begin
      delay[j] <= delay[j-1];
    end
  end

  always_comb begin
    landed[0] = i_data;
    for (int j = 1; j <= E; j++) begin
      landed[j] = delay[j];
    end
  end

  // held set: the block's first E words, rotated once more
  // The load comes at the end of the cycle in which the previous block's last
  // output still reads the old set.
  logic [63:0] hold [E];

  always_ff @(posedge hold_clock) begin
    for (int i = 0; i < E; i++) begin
      hold[i] <= {landed[E-1-i][15:0], landed[E-1-i][63:16]};
    end
  end

  // window element d of output word m is word m + d, from the held set past 15
  logic [63:0] element [E+1];

  always_comb begin
    for (int d = 0; d <= E; d++) begin
      element[d] = landed[E-d];
      for (int i = 0; i < d; i++) begin
        if (window_index == 4'(16 - d + i)) begin
          element[d] = hold[i];
        end
      end
    end
  end

  // taps of the block's page, zero when the page is not valid
  // Each lane has its own copy, so that a tap bit does not drive the multipliers of all four.
  logic signed [7:0] tap_re [NPAIR][4];
  logic signed [7:0] tap_im [NPAIR][4];

  always_ff @(posedge tap_clock) begin
    for (int p = 0; p < NPAIR; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (block_tag.valid & ~rst) begin
          tap_re[p][q] <= core_taps[(int'(block_tag.page) * NPAIR + p) * 16 + 8 +: 8];
          tap_im[p][q] <= core_taps[(int'(block_tag.page) * NPAIR + p) * 16 +: 8];
        end else begin
          tap_re[p][q] <= '0;
          tap_im[p][q] <= '0;
        end
      end
    end
  end

  // stage 1: pre-add of each symmetric pair
  // The late sample x[n + 8 + p] is lane q at element E/2 + p, the early sample
  // x[n - 8 - p] is lane q - 1 at element E/2 - p.
  logic signed [8:0] pre_re [NPAIR][4];
  logic signed [8:0] pre_im [NPAIR][4];

  always_ff @(posedge pipe_clock) begin
    for (int p = 0; p < NPAIR; p++) begin
      for (int q = 0; q < 4; q++) begin
        pre_re[p][q] <= 9'(signed'(element[NPAIR+p+1][16*q+8 +: 8]))
                      + 9'(signed'(element[NPAIR-p-1][16*((q+3)%4)+8 +: 8]));
        pre_im[p][q] <= 9'(signed'(element[NPAIR+p+1][16*q +: 8]))
                      + 9'(signed'(element[NPAIR-p-1][16*((q+3)%4) +: 8]));
      end
    end
  end

  // stage 2: partial products of the four real products of each complex multiply
  // A whole 9 x 8 product does not fit one cycle, so the tap is split as
  // h = 16 upper + lower, upper signed and lower unsigned, and stage 3 adds the parts.
  logic signed [12:0] upper_rr [NPAIR][4];
  logic signed [12:0] upper_ii [NPAIR][4];
  logic signed [12:0] upper_ri [NPAIR][4];
  logic signed [12:0] upper_ir [NPAIR][4];
  logic signed [12:0] lower_rr [NPAIR][4];
  logic signed [12:0] lower_ii [NPAIR][4];
  logic signed [12:0] lower_ri [NPAIR][4];
  logic signed [12:0] lower_ir [NPAIR][4];

  always_ff @(posedge pipe_clock) begin
    for (int p = 0; p < NPAIR; p++) begin
      for (int q = 0; q < 4; q++) begin
        upper_rr[p][q] <= 13'(pre_re[p][q]) * 13'(signed'(tap_re[p][q][7:4]));
        upper_ii[p][q] <= 13'(pre_im[p][q]) * 13'(signed'(tap_im[p][q][7:4]));
        upper_ri[p][q] <= 13'(pre_re[p][q]) * 13'(signed'(tap_im[p][q][7:4]));
        upper_ir[p][q] <= 13'(pre_im[p][q]) * 13'(signed'(tap_re[p][q][7:4]));
        lower_rr[p][q] <= 13'(pre_re[p][q]) * 13'(signed'({1'b0, tap_re[p][q][3:0]}));
        lower_ii[p][q] <= 13'(pre_im[p][q]) * 13'(signed'({1'b0, tap_im[p][q][3:0]}));
        lower_ri[p][q] <= 13'(pre_re[p][q]) * 13'(signed'({1'b0, tap_im[p][q][3:0]}));
        lower_ir[p][q] <= 13'(pre_im[p][q]) * 13'(signed'({1'b0, tap_re[p][q][3:0]}));
      end
    end
  end

  // stage 3: join the parts, combine the products and sum over the pairs, full precision
  logic signed [TD_BITS-1:0] sum_re [4];
  logic signed [TD_BITS-1:0] sum_im [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sum_re[q] = '0;
      sum_im[q] = '0;
      for (int p = 0; p < NPAIR; p++) begin
        sum_re[q] = sum_re[q]
                  + (TD_BITS'(upper_rr[p][q]) <<< 4) + TD_BITS'(lower_rr[p][q])
                  - (TD_BITS'(upper_ii[p][q]) <<< 4) - TD_BITS'(lower_ii[p][q]);
        sum_im[q] = sum_im[q]
                  + (TD_BITS'(upper_ri[p][q]) <<< 4) + TD_BITS'(lower_ri[p][q])
                  + (TD_BITS'(upper_ir[p][q]) <<< 4) + TD_BITS'(lower_ir[p][q]);
      end
    end
  end

  always_ff @(posedge pipe_clock) begin
    for (int q = 0; q < 4; q++) begin
      o_data[2*TD_BITS*q + TD_BITS +: TD_BITS] <= sum_re[q];
      o_data[2*TD_BITS*q +: TD_BITS] <= sum_im[q];
    end
  end

endmodule
