// simulation model of the two-flop synchronizer: where d has changed since the last edge, the first
// stage may settle to the old value, so q follows d after two or three edges
module cde_sync2 (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic d_last;
  int unsigned late_percent = 50;
  int unsigned late_cycles = 1;
  int unsigned hold;
  int unsigned late_count;

  initial begin
    void'($value$plusargs("late_percent=%d", late_percent));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    hold = 0;
    late_count = 0;
  end

  always_ff @(posedge clk) begin
    d_last <= d;
    if (rst) begin
      first_stage <= 1'b0;
      q <= 1'b0;
      hold <= 0;
    end else begin
      if (hold != 0) begin
        hold <= hold - 1;
      end else if (d != d_last && $urandom_range(99, 0) < late_percent) begin
        hold <= late_cycles - 1;
        late_count <= late_count + 1;
      end else begin
        first_stage <= d;
      end
      q <= first_stage;
    end
  end

  final begin
    $display("LATE %0d %m", late_count);
  end

endmodule
