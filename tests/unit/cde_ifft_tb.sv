module cde_ifft_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int LATENCY = cde_pkg::LAT_IFFT;

  logic clk;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic i_valid = 1'b0;
  logic i_first = 1'b0;
  logic [79:0] i_data = '0;
  logic o_valid;
  logic o_first;
  logic [79:0] o_data;

  cde_ifft dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .i_valid(i_valid),
    .i_first(i_first),
    .i_data(i_data),
    .o_valid(o_valid),
    .o_first(o_first),
    .o_data(o_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // stim: rst, valid, first, tag, data; expect: check, valid, first, data
  logic [84:0] stim [MAX_CYCLES];
  logic [82:0] expected [MAX_CYCLES];
  string stim_path;
  string expect_path;
  int cycles;
  int errors = 0;
  int words = 0;
  int blocks = 0;
  int checked = 0;

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "cde_ifft_tb: +stim missing");
    if (!$value$plusargs("expect=%s", expect_path)) $fatal(1, "cde_ifft_tb: +expect missing");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "cde_ifft_tb: +cycles missing");
    if (cycles > MAX_CYCLES) $fatal(1, "cde_ifft_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    $readmemh(stim_path, stim, 0, cycles - 1);
    $readmemh(expect_path, expected, 0, cycles - 1);

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (expected[n][82]) begin
        checked++;
        if (o_valid !== expected[n][81] || o_first !== expected[n][80]) begin
          errors++;
          if (errors <= 10) $display("cde_ifft_tb: cycle %0d valid %b first %b, expected %b %b",
                                     n, o_valid, o_first, expected[n][81], expected[n][80]);
        end else if (expected[n][81]) begin
          words++;
          blocks += int'(expected[n][80]);
          if (o_data !== expected[n][79:0]) begin
            errors++;
            if (errors <= 10) $display("cde_ifft_tb: cycle %0d data %h, expected %h", n, o_data, expected[n][79:0]);
          end
        end
      end
      rst = stim[n][84];
      i_valid = stim[n][83];
      i_first = stim[n][82];
      i_data = stim[n][79:0];
    end

    $display("cde_ifft_tb: latency %0d, valid and first on %0d cycles, data of %0d words in %0d blocks, %0d mismatches",
             LATENCY, checked, words, blocks, errors);
    if (errors != 0 || words == 0) $fatal(1, "cde_ifft_tb: FAIL");
    $display("cde_ifft_tb: PASS");
    $finish;
  end

endmodule
