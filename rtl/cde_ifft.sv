module cde_ifft (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        i_valid,
  input  logic        i_first,
  input  logic [79:0] i_data,

  output logic        o_valid,
  output logic        o_first,
  output logic [79:0] o_data
);

  // stages: butterfly 1-2, twiddle 3-5, transpose to 8, butterfly 9-10, transpose to 22,
  // register 23, twiddle 24-26, butterfly 27-28
  localparam int STAGES = 28;

  if (STAGES != cde_pkg::LAT_IFFT) begin : g_latency_check
    $error("cde_ifft: LAT_IFFT in cde_pkg differs from the pipeline depth");
  end

  // block control on the free clock
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] first_pipe;
  logic [3:0] word;
  logic block_start;

  assign block_start = i_valid & i_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      word <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], i_valid};
      first_pipe <= {first_pipe[STAGES-2:0], block_start};
      word <= block_start ? 4'd0 : word + 4'd1;
    end
  end

  assign o_valid = valid_pipe[STAGES-1];
  assign o_first = first_pipe[STAGES-1];

  // clock gate, open while a word is in flight
  logic gate_en;
  logic gclk;

  assign gate_en = rst | i_valid | (|valid_pipe[STAGES-2:0]);

  cde_icg u_icg (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // word index by stage: stage s holds index word - (s - 1), mod 16
  logic [3:0] index_tw1;
  logic [3:0] index_transpose1;
  logic [3:0] index_transpose4;
  logic [3:0] index_tw2;

  assign index_tw1 = word - 4'(1);
  assign index_transpose1 = word - 4'(4);
  assign index_transpose4 = word - 4'(9);
  assign index_tw2 = word - 4'(22);

  // stages 1-2: butterfly across lanes k3, giving lane b
  logic [79:0] butterfly1;

  cde_bfly4 #(
    .SHIFT(cde_pkg::IFFT_SHIFT_1),
    .INVERSE(1'b1)
  ) u_bfly1 (
    .clk(gclk),
    .i_data(i_data),
    .o_data(butterfly1)
  );

  // stages 3-5: conjugate twiddle W16^(-b k2)
  logic [79:0] twiddled1;

  cde_twiddle #(
    .POINTS(16),
    .INVERSE(1'b1)
  ) u_twiddle1 (
    .clk(gclk),
    .i_index(index_tw1),
    .i_data(butterfly1),
    .o_data(twiddled1)
  );

  // stages 6-8: transpose by single cycles
  logic [79:0] transposed1;

  cde_transpose #(
    .D(1)
  ) u_transpose1 (
    .clk(clk),
    .gclk(gclk),
    .rst(rst),
    .i_index(index_transpose1),
    .i_data(twiddled1),
    .o_data(transposed1)
  );

  // stages 9-10: butterfly across lanes k2, giving lane i
  logic [79:0] butterfly2;

  cde_bfly4 #(
    .SHIFT(cde_pkg::IFFT_SHIFT_2),
    .INVERSE(1'b1)
  ) u_bfly2 (
    .clk(gclk),
    .i_data(transposed1),
    .o_data(butterfly2)
  );

  // stages 11-22: transpose by blocks of 4 cycles
  logic [79:0] transposed4;

  cde_transpose #(
    .D(4)
  ) u_transpose4 (
    .clk(clk),
    .gclk(gclk),
    .rst(rst),
    .i_index(index_transpose4),
    .i_data(butterfly2),
    .o_data(transposed4)
  );

  // stage 23: the transpose's lane 3 leaves through its switch, so the multipliers get a register
  logic [79:0] multiplier_in;

  always_ff @(posedge gclk) begin
    multiplier_in <= transposed4;
  end

  // stages 24-26: conjugate twiddle W64^(-k1 m)
  logic [79:0] twiddled2;

  cde_twiddle #(
    .POINTS(64),
    .INVERSE(1'b1)
  ) u_twiddle2 (
    .clk(gclk),
    .i_index(index_tw2),
    .i_data(multiplier_in),
    .o_data(twiddled2)
  );

  // stages 27-28: butterfly across lanes k1, giving lane q
  cde_bfly4 #(
    .SHIFT(cde_pkg::IFFT_SHIFT_3),
    .INVERSE(1'b1)
  ) u_bfly3 (
    .clk(gclk),
    .i_data(twiddled2),
    .o_data(o_data)
  );

endmodule
