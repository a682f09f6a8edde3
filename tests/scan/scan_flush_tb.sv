module scan_flush_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  // shift mode: both clocks at 10 ns, in phase
  localparam int HALF_PERIOD = 5000;
  // random bits that must leave each chain after its first flush
  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 16384;

  logic        clk_core;
  logic        clk_cfg;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        out_valid;
  logic [63:0] out_data;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk_core = ~clk_core;
      clk_cfg = ~clk_cfg;
    end
  end

  cde_slice dut (
    .clk_core (clk_core),
    .clk_cfg  (clk_cfg),
    .rst_n    (1'b1),
    .in_valid (1'b0),
    .in_sob   (1'b0),
    .in_data  (64'd0),
    .out_valid(out_valid),
    .out_data (out_data),
    .cfg_req  (1'b0),
    .cfg_we   (1'b0),
    .cfg_addr (8'd0),
    .cfg_wdata(16'd0),
    .cfg_ack  (cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int         length [CHAINS];
  int         invert [CHAINS];
  int         measured [CHAINS];
  int         core_flops = 0;
  int         cfg_flops = 0;
  logic [7:0] sent [MAX_CYCLES];
  logic [7:0] seen [MAX_CYCLES];
  int         cycles = 0;
  int         passed = 0;
  int         failed = 0;

  // the shortest delay at which the data match, either polarity; 0 if none
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int measured_length(int chain);
  /* verilator lint_on UNUSEDSIGNAL */
    for (int delay = 1; delay <= cycles - PATTERN; delay++) begin
      logic polarity;
      bit   match = 1'b1;
      polarity = seen[delay][chain] ^ sent[0][chain];
      for (int k = delay; k < cycles && match; k++) begin
        match = (seen[k][chain] === (sent[k - delay][chain] ^ polarity));
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // scan_out[i] gives back scan_in[i] of length[i] clocks earlier, inverted if invert[i]
  task automatic check_chain(int chain);
    int checked = 0;
    int wrong = 0;
    int unknown = 0;
    for (int k = length[chain]; k < cycles; k++) begin
      logic expected;
      expected = sent[k - length[chain]][chain] ^ 1'(invert[chain]);
      checked++;
      if ($isunknown(seen[k][chain])) begin
        unknown++;
      end else if (seen[k][chain] !== expected) begin
        wrong++;
      end
    end
    measured[chain] = measured_length(chain);
    if (length[chain] > 0 && measured[chain] == length[chain] && checked >= PATTERN
        && wrong == 0 && unknown == 0) begin
      passed++;
      $display("PASS flush chain %0d: %0d flops, data delayed by %0d, inverted %0d, %0d bits checked",
        chain, length[chain], measured[chain], invert[chain], checked);
    end else begin
      failed++;
      $display("FAIL flush chain %0d: %0d flops by the netlist, %0d by the data (0: none fits), %0d bits checked, %0d wrong, %0d unknown",
        chain, length[chain], measured[chain], checked, wrong, unknown);
    end
  endtask

  // the delays that the data show add up to the flops of each clock, so none is left off
  task automatic check_coverage();
    int core_shifted = 0;
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      core_shifted += measured[chain];
    end
    if (core_shifted == core_flops && measured[CHAINS - 1] == cfg_flops) begin
      passed++;
      $display("PASS flush coverage: the data pass %0d clk_core and %0d clk_cfg flops, all of the netlist",
        core_shifted, measured[CHAINS - 1]);
    end else begin
      failed++;
      $display("FAIL flush coverage: the data pass %0d clk_core and %0d clk_cfg flops; the netlist has %0d and %0d",
        core_shifted, measured[CHAINS - 1], core_flops, cfg_flops);
    end
  endtask

  // plusargs of chains.py: +length<i>=N +invert<i>=0|1 +core_flops=N +cfg_flops=N
  initial begin
    int longest;
    bit args_ok;
    longest = 0;
    args_ok = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        args_ok = 1'b0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("core_flops=%d", core_flops) || !$value$plusargs("cfg_flops=%d", cfg_flops)) begin
      args_ok = 1'b0;
    end
    cycles = longest + PATTERN;
    if (!args_ok || cycles > MAX_CYCLES) begin
      $display("FAIL flush setup: plusargs missing or a chain longer than %0d", MAX_CYCLES - PATTERN);
      $display("0 passed, %0d failed", CHAINS + 1);
      $error("scan flush setup");
      $finish;
    end

    // drive after the falling edge, sample before the rising one
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_core);
      seen[k] = scan_out;
      scan_in = 8'($urandom);
      sent[k] = scan_in;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    check_coverage();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan flush: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
