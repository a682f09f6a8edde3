module cde_twrom #(
  parameter int LANE = 1,
  parameter int POINTS = 64,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic [3:0]  i_index,
  output logic [19:0] o_twiddle
);

  // floor(256 cos(2 pi i / 64) + 0.5) for i = 0..16
  localparam int QUARTER [17] = '{
    256, 255, 251, 245, 237, 226, 213, 198, 181,
    162, 142, 121, 98, 74, 50, 25, 0
  };

  typedef logic [19:0] table_t [16];

  // W64^e by quadrant; the quarter wave holds no value at an exact half, so the rounding is symmetric
  function automatic logic [19:0] twiddle(int exponent);
    int quadrant;
    int step;
    logic signed [9:0] cos_part;
    logic signed [9:0] sin_part;
    logic signed [9:0] re;
    logic signed [9:0] im;
    quadrant = (exponent / 16) % 4;
    step = exponent % 16;
    cos_part = 10'(QUARTER[step]);
    sin_part = 10'(QUARTER[16 - step]);
    case (quadrant)
      0: begin
        re = cos_part;
        im = -sin_part;
      end
      1: begin
        re = -sin_part;
        im = -cos_part;
      end
      2: begin
        re = -cos_part;
        im = sin_part;
      end
      default: begin
        re = sin_part;
        im = cos_part;
      end
    endcase
    if (INVERSE) begin
      im = -im;
    end
    return {re, im};
  endfunction

  // 64 points: W64^(lane m); 16 points: W64^(4 lane (m mod 4))
  function automatic table_t build_table();
    table_t result;
    for (int index = 0; index < 16; index++) begin
      if (POINTS == 64) begin
        result[index] = twiddle(LANE * index);
      end else begin
        result[index] = twiddle(4 * LANE * (index % 4));
      end
    end
    return result;
  endfunction

  localparam table_t TABLE = build_table();

  always_ff @(posedge clk) begin
    o_twiddle <= TABLE[i_index];
  end

endmodule
