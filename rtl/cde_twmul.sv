module cde_twmul (
  input  logic        clk,
  input  logic [19:0] i_data,
  input  logic [19:0] i_twiddle,
  output logic [19:0] o_data
);

  // twiddles carry 8 fraction bits
  localparam logic signed [19:0] HALF = 20'sd128;

  function automatic logic [9:0] sat10(logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'h1ff;
    end
    if (value < -12'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  logic signed [9:0] data_re;
  logic signed [9:0] data_im;
  logic signed [9:0] twiddle_re;
  logic signed [9:0] twiddle_im;

  assign data_re = i_data[19:10];
  assign data_im = i_data[9:0];
  assign twiddle_re = i_twiddle[19:10];
  assign twiddle_im = i_twiddle[9:0];

  // stage 1: products
  logic signed [19:0] product_rr;
  logic signed [19:0] product_ii;
  logic signed [19:0] product_ri;
  logic signed [19:0] product_ir;

  always_ff @(posedge clk) begin
    product_rr <= data_re * twiddle_re;
    product_ii <= data_im * twiddle_im;
    product_ri <= data_re * twiddle_im;
    product_ir <= data_im * twiddle_re;
  end

  // stage 2: sums with half an lsb, shifted
  logic signed [11:0] rounded_re;
  logic signed [11:0] rounded_im;

  always_ff @(posedge clk) begin
    rounded_re <= 12'((product_rr - product_ii + HALF) >>> 8);
    rounded_im <= 12'((product_ri + product_ir + HALF) >>> 8);
  end

  // stage 3: saturate
  always_ff @(posedge clk) begin
    o_data[19:10] <= sat10(rounded_re);
    o_data[9:0] <= sat10(rounded_im);
  end

endmodule
