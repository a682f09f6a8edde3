module cde_sum
  import cde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // frequency-domain result from u_ifft, lane order
  input  logic                 i_valid,
  input  logic                 i_first,
  input  logic [79:0]          i_data,

  // edge-tap sums of the same words from u_td
  input  logic [8*TD_BITS-1:0] i_edge,

  // equalized samples, lane order, zero outside the kept samples
  output logic                 o_valid,
  output logic                 o_first,
  output logic [63:0]          o_data
);

  localparam int HALF = 1 << 6;

  // control
  logic       add_valid;
  logic       add_first;
  logic [3:0] add_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_word <= '0;
      o_valid <= 1'b0;
      o_first <= 1'b0;
    end else begin
      add_valid <= i_valid;
      add_first <= i_first;
      add_word <= i_first ? 4'd0 : add_word + 4'd1;
      o_valid <= add_valid;
      o_first <= add_first;
    end
  end

  logic pipe_enable;
  logic pipe_clock;

  assign pipe_enable = i_valid | add_valid | rst;

  cde_icg u_pipe_icg (
    .clk    (clk),
    .en     (pipe_enable),
    .scan_en(scan_en),
    .gclk   (pipe_clock)
  );

  // stage 1: 32 f + t plus half an output LSB
  logic signed [SUM_BITS-1:0] sum [4][2];

  always_ff @(posedge pipe_clock) begin
    for (int q = 0; q < 4; q++) begin
      for (int part = 0; part < 2; part++) begin
        sum[q][part] <= (SUM_BITS'(signed'(i_data[20*q + 10*(1-part) +: 10])) <<< 5)
                      + SUM_BITS'(signed'(i_edge[2*TD_BITS*q + TD_BITS*(1-part) +: TD_BITS]))
                      + SUM_BITS'(HALF);
      end
    end
  end

  // stage 2: truncate 7 bits, saturate to 8, zero the discarded samples
  logic signed [SUM_BITS-8:0] scaled [4][2];
  logic [63:0]                result;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int part = 0; part < 2; part++) begin
        scaled[q][part] = sum[q][part][SUM_BITS-1:7];
        if (!((16 * q + int'(add_word) >= N0) && (16 * q + int'(add_word) <= N0 + NOUT - 1))) begin
          result[16*q + 8*(1-part) +: 8] = 8'd0;
        end else if (scaled[q][part] > 127) begin
          result[16*q + 8*(1-part) +: 8] = 8'h7f;
        end else if (scaled[q][part] < -128) begin
          result[16*q + 8*(1-part) +: 8] = 8'h80;
        end else begin
          result[16*q + 8*(1-part) +: 8] = scaled[q][part][7:0];
        end
      end
    end
  end

  always_ff @(posedge pipe_clock) begin
    o_data <= result;
  end

endmodule
