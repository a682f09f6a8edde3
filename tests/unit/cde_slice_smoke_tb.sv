`timescale 1ps/1ps

module cde_slice_smoke_tb;
  import cde_pkg::*;

  localparam int CORE_HALF = 444;
  localparam int CFG_HALF = 2500;
  localparam int PHASES = 3;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_BEATS = 4096;
  localparam int SET_WORDS = 64 + NPAIR;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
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

  always #CORE_HALF clk_core = ~clk_core;
  always #CFG_HALF clk_cfg = ~clk_cfg;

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

  // vectors: per cycle {complete, valid, sob, data} of all phases, one set of
  // bins and taps per phase, expected beats
  logic [67:0] stimulus [MAX_CYCLES];
  logic [15:0] sets [PHASES * SET_WORDS];
  logic [63:0] expected [MAX_BEATS];
  logic [31:0] counts [PHASES + 1];
  string       folder;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("smoke: FAIL %s", what);
    end
  endtask

  // output monitor, sampled on the falling edge
  int   cycle = 0;
  int   sob_cycles [$];
  int   beat_in_block = 0;
  int   beat_count = 0;
  int   block_count = 0;
  int   data_misses = 0;
  int   latency_misses = 0;
  int   idle_misses = 0;
  int   extra_blocks = 0;
  int   sob_cycle;
  int   align_misses = 0;
  logic [EDGE_TAPS+TD_STAGES-1:0] hist_first;

  // outputs are judged from the third cycle on, once the reset synchronizer has passed rst_n
  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    hist_first <= {hist_first[EDGE_TAPS+TD_STAGES-2:0], dut.u_hist.o_first === 1'b1};
    if (cycle >= 3 + EDGE_TAPS + TD_STAGES) begin
      // the edge-tap sum of word 0 must meet the IFFT output of word 0
      if (hist_first[EDGE_TAPS+TD_STAGES-1] != (dut.u_ifft.o_first === 1'b1)) begin
        align_misses++;
      end
    end
    if (cycle >= 3) begin
      if (out_valid === 1'b1) begin
        if (beat_in_block == 0) begin
          if (sob_cycles.size() == 0) begin
            extra_blocks++;
          end else begin
            sob_cycle = sob_cycles.pop_front();
            if (cycle != sob_cycle + LATENCY) begin
              latency_misses++;
              $display("smoke: block %0d out at %0d, in at %0d", block_count, cycle, sob_cycle);
            end
          end
          block_count++;
        end
        if (out_data !== expected[beat_count]) begin
          data_misses++;
          if (data_misses <= 8) begin
            $display("smoke: beat %0d is %h, model %h", beat_count, out_data, expected[beat_count]);
          end
        end
        beat_count++;
        beat_in_block = (beat_in_block == NBEAT - 1) ? 0 : beat_in_block + 1;
      end else begin
        if (out_valid !== 1'b0 || out_data !== 64'd0) begin
          idle_misses++;
        end
        if (beat_in_block != 0) begin
          data_misses++;
          beat_in_block = 0;
        end
      end
    end
  end

  // configuration port, four-phase handshake
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] read_data);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  task automatic load_set(input int phase);
    int          base = phase * SET_WORDS;
    logic [15:0] ignored;
    logic [15:0] status;
    int          polls;
    for (int k = 0; k < 64; k++) begin
      cfg_access(1'b1, 8'(k), sets[base + k], ignored);
    end
    for (int p = 0; p < NPAIR; p++) begin
      cfg_access(1'b1, ADDR_TAP + 8'(p), sets[base + 64 + p], ignored);
    end
    cfg_access(1'b1, ADDR_CTRL, 16'd1, ignored);
    polls = 0;
    do begin
      cfg_access(1'b0, ADDR_STATUS, 16'd0, status);
      polls++;
    end while ((status[2] || !status[1]) && polls < 200);
    check(status[1] && !status[2], $sformatf("swap of phase %0d done", phase));
  endtask

  task automatic drive(input int phase);
    int base = 0;
    for (int k = 0; k < phase; k++) begin
      base += int'(counts[k]);
    end
    for (int n = base; n < base + int'(counts[phase]); n++) begin
      @(negedge clk_core);
      in_valid = stimulus[n][65];
      in_sob = stimulus[n][64];
      in_data = stimulus[n][63:0];
      // driven after falling edge c, so out_valid must be seen at falling edge c + LATENCY
      if (stimulus[n][66]) begin
        sob_cycles.push_back(cycle);
      end
    end
    @(negedge clk_core);
    in_valid = 1'b0;
    in_sob = 1'b0;
    in_data = '0;
    repeat (LATENCY + 40) @(negedge clk_core);
  endtask

  initial begin
    logic [15:0] status;
    logic [15:0] ignored;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "smoke: no +vectors=FOLDER");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/sets.hex"}, sets);
    $readmemh({folder, "/expected.hex"}, expected);
    $display("smoke: EDGE_TAPS %0d, LATENCY %0d, blocks of %0d beats", EDGE_TAPS, LATENCY, NBEAT);
    check(counts[0] > 0 && counts[1] > 0 && counts[2] > 0 && counts[PHASES] > 0, "vectors read");

    repeat (12) @(negedge clk_cfg);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_cfg);

    // no valid page: zero output, framing and error events
    drive(0);
    cfg_access(1'b0, ADDR_STATUS, 16'd0, status);
    check(status[5:4] == 2'b11, "abort and stray errors seen in STATUS");
    cfg_access(1'b1, ADDR_ERR_CLEAR, 16'h00f0, ignored);
    cfg_access(1'b0, ADDR_STATUS, 16'd0, status);
    check(status[7:4] == 4'b0000, "errors cleared");

    // random bins and taps, then zero bins and random taps on the other page
    for (int phase = 1; phase < PHASES; phase++) begin
      load_set(phase);
      drive(phase);
    end

    check(beat_count == int'(counts[PHASES]), $sformatf("%0d beats out, model %0d", beat_count, counts[PHASES]));
    check(data_misses == 0, $sformatf("beats equal to the model (%0d misses)", data_misses));
    check(latency_misses == 0, $sformatf("every block out after LATENCY (%0d misses)", latency_misses));
    check(idle_misses == 0, $sformatf("out_valid and out_data zero between beats (%0d misses)", idle_misses));
    check(extra_blocks == 0 && sob_cycles.size() == 0, "no block missing or extra");
    check(align_misses == 0, $sformatf("edge-tap path aligned with the IFFT output (%0d misses)", align_misses));
    check(LATENCY <= 130, $sformatf("LATENCY %0d within 130", LATENCY));
    check(block_count >= 20, $sformatf("%0d blocks checked, at least 20", block_count));
    $display("smoke: %0d blocks, %0d beats checked", block_count, beat_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000_000;
    $display("smoke: FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
