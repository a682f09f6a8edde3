module cde_twiddle #(
  parameter int POINTS = 64,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic [3:0]  i_index,
  input  logic [79:0] i_data,
  output logic [79:0] o_data
);

  // the rom register loads in step with the register that feeds i_data, so it looks one word ahead
  logic [3:0] index_next;

  assign index_next = i_index + 4'd1;

  // lane 0 carries W^0: delay only
  logic [19:0] lane0_delay [3];

  always_ff @(posedge clk) begin
    lane0_delay[0] <= i_data[19:0];
    lane0_delay[1] <= lane0_delay[0];
    lane0_delay[2] <= lane0_delay[1];
  end

  assign o_data[19:0] = lane0_delay[2];

  // lanes 1-3
  for (genvar lane = 1; lane < 4; lane++) begin : g_lane
    logic [19:0] twiddle;

    cde_twrom #(
      .LANE(lane),
      .POINTS(POINTS),
      .INVERSE(INVERSE)
    ) u_rom (
      .clk(clk),
      .i_index(index_next),
      .o_twiddle(twiddle)
    );

    cde_twmul u_mul (
      .clk(clk),
      .i_data(i_data[20*lane +: 20]),
      .i_twiddle(twiddle),
      .o_data(o_data[20*lane +: 20])
    );
  end

endmodule
