// simulation model of the reset synchronizer, with the first stage of tests/meta/cde_sync2.sv
module cde_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic rst_n_last;
  int unsigned late_percent = 50;
  int unsigned late_cycles = 1;
  int unsigned hold;
  int unsigned late_count;

  initial begin
    void'($value$plusargs("late_percent=%d", late_percent));
    void'($value$plusargs("reset_late_percent=%d", late_percent));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    hold = 0;
    late_count = 0;
  end

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    if (hold != 0) begin
      hold <= hold - 1;
    end else if (rst_n != rst_n_last && $urandom_range(99, 0) < late_percent) begin
      hold <= late_cycles - 1;
      late_count <= late_count + 1;
    end else begin
      first_stage <= ~rst_n;
    end
    rst <= first_stage;
  end

  final begin
    $display("LATE %0d %m", late_count);
  end

endmodule
