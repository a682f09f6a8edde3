module xcheck_tb;
  import cde_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 444;
  localparam int CFG_HALF = 2500;
  // the specification's minimum reset pulse, four clk_cfg cycles
  localparam int RESET_PS = 20000;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = LATENCY + 48;
  localparam int CFG_TIMEOUT = 400;

  localparam int PHASES = 3;
  localparam int OUTPUTS = 5;
  localparam string PHASE_NAME [PHASES] = '{"idle", "block", "config"};
  localparam string OUTPUT_NAME [OUTPUTS] = '{"out_valid", "out_data", "cfg_ack", "cfg_rdata", "scan_out"};

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sob = 1'b0;
  logic [63:0] in_data = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic [7:0]  scan_out;

  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  cde_slice dut (
    .clk_core (clk_core),
    .clk_cfg  (clk_cfg),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_sob   (in_sob),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_data (out_data),
    .cfg_req  (cfg_req),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en  (1'b0),
    .scan_in  (8'd0),
    .scan_out (scan_out)
  );

  bit checking = 1'b0;
  int phase = 0;
  int samples [PHASES];
  int unknown [PHASES][OUTPUTS];
  int nonzero_idle = 0;
  int beats;
  int passed = 0;
  int failed = 0;
  logic start_valid;

  // from the rise of rst_n on, at every falling edge of both clocks
  function automatic void sample();
    bit [OUTPUTS-1:0] bad;
    bad[0] = $isunknown(out_valid);
    bad[1] = $isunknown(out_data);
    bad[2] = $isunknown(cfg_ack);
    bad[3] = $isunknown(cfg_rdata);
    bad[4] = $isunknown(scan_out);
    samples[phase]++;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (bad[output_index]) begin
        unknown[phase][output_index]++;
      end
    end
    // reset sets these to 0 and nothing moves them while idle
    if (phase == 0 && (out_valid !== 1'b0 || out_data !== '0 || cfg_ack !== 1'b0 || cfg_rdata !== '0)) begin
      nonzero_idle++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      sample();
      if (out_valid === 1'b1) begin
        beats <= beats + 1;
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      sample();
    end
  end

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS xcheck %s", what);
    end else begin
      failed++;
      $display("FAIL xcheck %s", what);
    end
  endtask

  // four-phase handshake: request until cfg_ack rises, then drop it and wait for cfg_ack to fall
  task automatic cfg_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] rdata,
                            output bit done);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    done = (waited < CFG_TIMEOUT);
  endtask

  initial begin
    logic [15:0] id_word;
    bit write_done;
    bit read_done;

    // before the first clock edge the output flops must still be x, or the start was not all-x
    #(CORE_HALF / 2);
    start_valid = out_valid;
    #(RESET_PS - CORE_HALF / 2);
    rst_n = 1'b1;
    checking = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // one block of 16 beats; no page is valid yet, so its output is zero but valid
    phase = 1;
    for (int beat = 0; beat < 16; beat++) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_sob = (beat == 0);
      in_data = {$urandom, $urandom};
    end
    @(negedge clk_core);
    in_valid = 1'b0;
    in_sob = 1'b0;
    in_data = '0;
    repeat (DRAIN_CYCLES) @(negedge clk_core);

    // one write of an edge tap of the inactive page, then a read of the ID word
    phase = 2;
    cfg_access(1'b1, ADDR_TAP, 16'h1234, id_word, write_done);
    cfg_access(1'b0, ADDR_ID, 16'h0000, id_word, read_done);
    repeat (20) @(negedge clk_cfg);
    checking = 1'b0;

`ifdef VERILATOR
    $display("SKIP xcheck start: a two-state simulator has no x");
`else
    check(start_valid === 1'bx, $sformatf("start: out_valid is %b before the first clock edge, x expected",
      start_valid));
`endif
    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        check(samples[phase_index] > 0 && unknown[phase_index][output_index] == 0,
          $sformatf("%s %s: x or z at %0d of %0d samples", PHASE_NAME[phase_index], OUTPUT_NAME[output_index],
            unknown[phase_index][output_index], samples[phase_index]));
      end
    end
    check(nonzero_idle == 0, $sformatf("idle: out_valid, out_data, cfg_ack and cfg_rdata are 0, but at %0d of %0d samples",
      nonzero_idle, samples[0]));
    check(beats == NBEAT, $sformatf("block: %0d output beats, %0d expected", beats, NBEAT));
    check(write_done && read_done && id_word === ID_WORD,
      $sformatf("config: write %s, read %s, ID word %h, %h expected", write_done ? "acknowledged" : "timed out",
        read_done ? "acknowledged" : "timed out", id_word, ID_WORD));
`ifdef CDE_XCHECK_RF
    // release 2.2: the ten gated register-file clock pins from the second cycle of the first reset on
    check(cde_xcheck_rf_pkg::pins == 10 && cde_xcheck_rf_pkg::samples > 0 && cde_xcheck_rf_pkg::unknown == 0,
      $sformatf("register-file clocks: %0d pins, x or z at %0d of %0d samples%s", cde_xcheck_rf_pkg::pins,
        cde_xcheck_rf_pkg::unknown, cde_xcheck_rf_pkg::samples,
        cde_xcheck_rf_pkg::first_unknown == "" ? "" : {", first ", cde_xcheck_rf_pkg::first_unknown}));
`endif
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("xcheck: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
