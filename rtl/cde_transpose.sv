module cde_transpose #(
  parameter int D = 4
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic [3:0]  i_index,
  input  logic [79:0] i_data,
  output logic [79:0] o_data
);

  // slot of the next cycle, registered on the free clock
  logic [3:0] index_next;
  logic [1:0] slot;

  assign index_next = i_index + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (D == 4) begin
      slot <= index_next[3:2];
    end else begin
      slot <= index_next[1:0];
    end
  end

  // input skew: lane j waits j D cycles
  logic [19:0] skewed [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_skew
    localparam int DEPTH = lane * D;
    if (DEPTH == 0) begin : g_wire
      assign skewed[lane] = i_data[20*lane +: 20];
    end else begin : g_line
      logic [19:0] line [DEPTH];
      always_ff @(posedge gclk) begin
        line[0] <= i_data[20*lane +: 20];
        for (int k = 1; k < DEPTH; k++) begin
          line[k] <= line[k-1];
        end
      end
      assign skewed[lane] = line[DEPTH-1];
    end
  end

  // switch: output lane t takes input lane (slot - t) mod 4
  logic [19:0] switched [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      switched[lane] = skewed[2'(slot - 2'(lane))];
    end
  end

  // output deskew: lane t waits (3 - t) D cycles
  for (genvar lane = 0; lane < 4; lane++) begin : g_deskew
    localparam int DEPTH = (3 - lane) * D;
    if (DEPTH == 0) begin : g_wire
      assign o_data[20*lane +: 20] = switched[lane];
    end else begin : g_line
      logic [19:0] line [DEPTH];
      always_ff @(posedge gclk) begin
        line[0] <= switched[lane];
        for (int k = 1; k < DEPTH; k++) begin
          line[k] <= line[k-1];
        end
      end
      assign o_data[20*lane +: 20] = line[DEPTH-1];
    end
  end

endmodule
