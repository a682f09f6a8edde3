module cde_bfly4 #(
  parameter int SHIFT = 1,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic [79:0] i_data,
  output logic [79:0] o_data
);

  // rounding adds half an lsb once, before the shift
  localparam int HALF = (2 ** SHIFT) / 2;

  function automatic logic [9:0] sat10(logic signed [12:0] value);
    if (value > 13'sd511) begin
      return 10'h1ff;
    end
    if (value < -13'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  logic signed [9:0] in_re [4];
  logic signed [9:0] in_im [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_re[lane] = i_data[20*lane+10 +: 10];
      in_im[lane] = i_data[20*lane +: 10];
    end
  end

  // stage 1: pairs 0,2 and 1,3
  logic signed [11:0] sum02_re;
  logic signed [11:0] sum02_im;
  logic signed [11:0] diff02_re;
  logic signed [11:0] diff02_im;
  logic signed [11:0] sum13_re;
  logic signed [11:0] sum13_im;
  logic signed [11:0] diff13_re;
  logic signed [11:0] diff13_im;

  always_ff @(posedge clk) begin
    sum02_re <= 12'(in_re[0]) + 12'(in_re[2]) + 12'(HALF);
    sum02_im <= 12'(in_im[0]) + 12'(in_im[2]) + 12'(HALF);
    diff02_re <= 12'(in_re[0]) - 12'(in_re[2]) + 12'(HALF);
    diff02_im <= 12'(in_im[0]) - 12'(in_im[2]) + 12'(HALF);
    sum13_re <= 12'(in_re[1]) + 12'(in_re[3]);
    sum13_im <= 12'(in_im[1]) + 12'(in_im[3]);
    diff13_re <= 12'(in_re[1]) - 12'(in_re[3]);
    diff13_im <= 12'(in_im[1]) - 12'(in_im[3]);
  end

  // stage 2: outputs, shift and saturate
  // forward b1 = d02 - j d13, b3 = d02 + j d13; the inverse swaps them
  logic signed [12:0] out_re [4];
  logic signed [12:0] out_im [4];
  logic signed [12:0] minus_j_re;
  logic signed [12:0] minus_j_im;
  logic signed [12:0] plus_j_re;
  logic signed [12:0] plus_j_im;

  always_comb begin
    minus_j_re = 13'(diff02_re) + 13'(diff13_im);
    minus_j_im = 13'(diff02_im) - 13'(diff13_re);
    plus_j_re = 13'(diff02_re) - 13'(diff13_im);
    plus_j_im = 13'(diff02_im) + 13'(diff13_re);
    out_re[0] = 13'(sum02_re) + 13'(sum13_re);
    out_im[0] = 13'(sum02_im) + 13'(sum13_im);
    out_re[2] = 13'(sum02_re) - 13'(sum13_re);
    out_im[2] = 13'(sum02_im) - 13'(sum13_im);
    out_re[1] = INVERSE ? plus_j_re : minus_j_re;
    out_im[1] = INVERSE ? plus_j_im : minus_j_im;
    out_re[3] = INVERSE ? minus_j_re : plus_j_re;
    out_im[3] = INVERSE ? minus_j_im : plus_j_im;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      o_data[20*lane+10 +: 10] <= sat10(out_re[lane] >>> SHIFT);
      o_data[20*lane +: 10] <= sat10(out_im[lane] >>> SHIFT);
    end
  end

endmodule
