module cde_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    rst <= first_stage;
  end

endmodule
