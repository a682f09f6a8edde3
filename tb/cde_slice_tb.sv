module cde_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cde_pkg::*;

  // vector files
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_SETS = 8;
  localparam int SET_WORDS = 64 + NPAIR;
  localparam logic [31:0] MAGIC = 32'hCDE5;

  // clocks and reset
  localparam real DEFAULT_PERIOD_NS = 0.888889;
  localparam real CFG_HALF_NS = 2.5;
  localparam real CFG_PHASE_NS = 1.3;
  localparam real RESET_NS = 20.0;
  localparam real CORE_PULSE_NS = 3.0;

  // a reset cuts output after two synchronizer flops and the output register; one cycle spare
  localparam int RESET_GRACE = 4;

  // outputs are judged once reset has been low this long, since they start random in gate simulation
  localparam int ARM_CORE_CYCLES = 8;
  localparam int ARM_CFG_CYCLES = 4;

  // time-outs
  localparam int CFG_TIMEOUT = 200;
  localparam int SWAP_POLLS = 400;
  localparam int DRAIN_CYCLES = LATENCY + NBEAT + 32;
  localparam real WATCHDOG_NS = 400000.0;

  // status bits
  localparam int STATUS_PENDING = 2;
  localparam logic [15:0] ERR_ABORT = 16'h0010;
  localparam logic [15:0] ERR_STRAY = 16'h0020;
  localparam logic [15:0] ERR_WRITE = 16'h0040;
  localparam logic [15:0] ERR_SWAP = 16'h0080;
  localparam logic [15:0] ERR_ALL = 16'h00F0;

  localparam int NEVER = 32'h3FFF_FFFF;

  // ports
  logic clk_core;
  logic clk_cfg;
  logic rst_n;
  logic in_valid;
  logic in_sob;
  logic [63:0] in_data;
  logic out_valid;
  logic [63:0] out_data;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic cfg_ack;
  logic [15:0] cfg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  // scan_out is tied low in the RTL and carries a chain in the netlist, so it is not judged
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  cde_slice dut (
    .clk_core  (clk_core),
    .clk_cfg   (clk_cfg),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sob    (in_sob),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // vectors
  logic [31:0] meta_words [0:15];
  logic [63:0] in_words [0:MAX_BLOCKS*16];
  logic [15:0] coef_words [0:MAX_SETS*SET_WORDS];
  logic [63:0] exp_words [0:MAX_BLOCKS*MAX_SETS*NBEAT];
  int block_count = 0;
  int set_count = 0;
  int special_block = 0;
  int special_set = 0;

  // a block on its way through the slice
  typedef struct {
    int serial;
    int index;
    int start;
    int cut;
    int set_old;
    int set_new;
    int epoch;
    logic [NBEAT-1:0][63:0] got;
    logic [NBEAT-1:0] seen;
  } block_t;

  block_t pending[$];

  string test_name = "";
  real period_ns = DEFAULT_PERIOD_NS;
  real core_half_ns = 0.444;
  bit core_clock_run = 1'b1;
  int cycle;

  // page state as the host sees it; set -1 means undefined output
  int core_set = 0;
  int swap_set = 0;
  bit swap_window = 1'b0;
  int epoch = 0;
  int switched_epoch = -1;
  bit active_page = 1'b0;
  bit page_valid = 1'b0;
  logic [15:0] sticky = 16'h0000;
  int last_set = 0;
  int next_block = 0;
  int serial = 0;
  bit traffic_stop = 1'b0;
  bit reset_abort = 1'b0;

  // monitor state
  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;
  bit core_reset_seen = 1'b0;
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;
  int host_phase = 0;
  int cfg_req_cycle = 0;
  int cfg_ack_cycle = 0;
  event ctrl_request;
  event ctrl_acked;
  event block_opened;

  // counts
  int errors = 0;
  int blocks_sent = 0;
  int blocks_dropped = 0;
  int blocks_checked = 0;
  int blocks_framing = 0;
  int blocks_cut = 0;
  int beats_checked = 0;
  int latency_checks = 0;
  int ambiguous_old = 0;
  int ambiguous_new = 0;
  int review_checks = 0;
  int cfg_writes = 0;
  int cfg_reads = 0;
  int status_checks = 0;
  int swaps_done = 0;
  int swaps_refused = 0;
  int writes_refused = 0;
  int resets = 0;
  int race_trials = 0;
  int race_inside = 0;
  int valid_beats = 0;
  int blocks_out = 0;
  int pad_lanes_zero = 0;
  int first_sob_cycle = -1;
  int first_out_cycle = -1;
  real traffic_start_ns = 0.0;
  real traffic_end_ns = 0.0;
  real last_core_edge = 0.0;
  real last_cfg_edge = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [63:0] expected_word(int index, int set, int beat);
    return exp_words[(index * set_count + set) * NBEAT + beat];
  endfunction

  function automatic logic [15:0] set_word(int set, int word);
    return coef_words[set * SET_WORDS + word];
  endfunction

  // clocks
  // the half period comes from +period_ns, so the simulator cannot see that it is never zero
  task automatic run_core_clock();
    clk_core = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(core_half_ns);
      /* verilator lint_on ZERODLY */
      clk_core = core_clock_run ? ~clk_core : 1'b0;
      last_core_edge = $realtime;
    end
  endtask

  task automatic run_cfg_clock();
    clk_cfg = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_HALF_NS);
      clk_cfg = ~clk_cfg;
      last_cfg_edge = $realtime;
    end
  endtask

  task automatic run_watchdog();
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
  end

  // output monitor
  function automatic int first_mismatch(block_t blk, int set);
    for (int beat = 0; beat < NBEAT; beat++) begin
      if (blk.seen[beat] && blk.got[beat] !== expected_word(blk.index, set, beat)) begin
        return beat;
      end
    end
    return -1;
  endfunction

  function automatic void report_mismatch(block_t blk, int set, int beat);
    fail($sformatf("block %0d (data %0d, set %0d, in_sob at cycle %0d) beat %0d at cycle %0d: expected %016h got %016h",
                   blk.serial, blk.index, set, blk.start, beat, blk.start + LATENCY + beat,
                   expected_word(blk.index, set, beat), blk.got[beat]));
  endfunction

  function automatic void check_review(block_t blk, int set);
    if (test_name != "saturate" || blk.index != special_block || set != special_set) begin
      return;
    end
    review_checks++;
    for (int beat = 0; beat < NBEAT; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (blk.seen[beat] && 4 * beat + lane < NOUT && blk.got[beat][16 * lane + 7]) begin
          fail($sformatf("review case: block %0d beat %0d lane %0d imaginary part %0d wrapped negative",
                         blk.serial, beat, lane, $signed(blk.got[beat][16 * lane +: 8])));
        end
      end
    end
  endfunction

  function automatic void evaluate(block_t blk);
    int old_bad;
    int new_bad;
    bit old_ok;
    bit new_ok;

    // a block cut by a reset before its first beat is counted as cut
    if (blk.seen == '0) begin
      blocks_cut++;
      return;
    end
    if (blk.set_new < 0) begin
      blocks_framing++;
      return;
    end

    if (blk.set_old == blk.set_new) begin
      old_bad = first_mismatch(blk, blk.set_old);
      if (old_bad >= 0) begin
        report_mismatch(blk, blk.set_old, old_bad);
      end else begin
        blocks_checked++;
      end
      check_review(blk, blk.set_old);
      return;
    end

    // page changes during a swap: either page, but never back to the old one
    new_bad = first_mismatch(blk, blk.set_new);
    new_ok = new_bad < 0;
    old_bad = blk.set_old < 0 ? -1 : first_mismatch(blk, blk.set_old);
    old_ok = old_bad < 0;
    if (!new_ok && !old_ok) begin
      report_mismatch(blk, blk.set_old, old_bad);
      report_mismatch(blk, blk.set_new, new_bad);
    end else if (new_ok && !old_ok) begin
      ambiguous_new++;
      blocks_checked++;
      switched_epoch = blk.epoch;
    end else if (!new_ok && old_ok) begin
      ambiguous_old++;
      if (blk.set_old >= 0) begin
        blocks_checked++;
      end else begin
        blocks_framing++;
      end
      if (switched_epoch == blk.epoch) begin
        fail($sformatf("block %0d used the old page after an earlier block used the new one", blk.serial));
      end
    end else begin
      blocks_checked++;
    end
    check_review(blk, new_ok ? blk.set_new : blk.set_old);
  endfunction

  function automatic void cut_pending(int cut);
    block_t kept[$];
    foreach (pending[position]) begin
      if (pending[position].start + LATENCY < cut) begin
        pending[position].cut = cut;
        kept.push_back(pending[position]);
      end else begin
        blocks_cut++;
      end
    end
    pending = kept;
  endfunction

  always @(negedge clk_core) begin
    monitor_core();
  end

  function automatic void monitor_core();
    block_t head;
    int beat;
    bit expected;
    bit optional;

    if (rst_n !== 1'b1) begin
      if (!core_reset_seen) begin
        core_reset_seen = 1'b1;
        cut_pending(cycle + RESET_GRACE);
      end
      core_reset_cycles++;
      if (core_reset_cycles >= ARM_CORE_CYCLES) begin
        core_armed = 1'b1;
      end
    end else begin
      core_reset_seen = 1'b0;
      core_reset_cycles = 0;
      core_armed = 1'b1;
    end
    if (!core_armed) begin
      return;
    end

    if ($isunknown(out_valid) || $isunknown(out_data)) begin
      fail($sformatf("out_valid %b or out_data %016h unknown", out_valid, out_data));
    end
    if (out_valid !== 1'b1 && out_data !== 64'h0) begin
      fail($sformatf("out_data %016h while out_valid is low", out_data));
    end

    expected = 1'b0;
    optional = 1'b0;
    if (pending.size() > 0) begin
      head = pending[0];
      beat = cycle - (head.start + LATENCY);
      if (beat >= NBEAT) begin
        fail($sformatf("block %0d passed its output slot unseen", head.serial));
        void'(pending.pop_front());
      end else if (beat >= 0) begin
        if (cycle < head.cut - RESET_GRACE) begin
          expected = 1'b1;
        end else if (cycle < head.cut) begin
          optional = 1'b1;
        end
        if (out_valid === 1'b1 && (expected || optional)) begin
          head.got[beat] = out_data;
          head.seen[beat] = 1'b1;
          beats_checked++;
          valid_beats++;
          if (beat == 0) begin
            latency_checks++;
            blocks_out++;
            if (first_out_cycle < 0) begin
              first_out_cycle = cycle;
            end
          end
          if (beat == NBEAT - 1) begin
            for (int lane = 0; lane < 4; lane++) begin
              if (4 * beat + lane >= NOUT && out_data[16 * lane +: 16] == 16'h0) begin
                pad_lanes_zero++;
              end
            end
          end
        end else if (expected) begin
          fail($sformatf("block %0d (in_sob at cycle %0d): beat %0d missing, out_valid %b",
                         head.serial, head.start, beat, out_valid));
        end
        pending[0] = head;
        if (beat == NBEAT - 1) begin
          evaluate(head);
          void'(pending.pop_front());
        end
      end
    end
    if (out_valid !== 1'b0 && !expected && !optional) begin
      if (pending.size() > 0) begin
        fail($sformatf("unexpected output beat %016h; next block %0d due at cycle %0d (in_sob %0d + LATENCY %0d)",
                       out_data, pending[0].serial, pending[0].start + LATENCY, pending[0].start, LATENCY));
      end else begin
        fail($sformatf("unexpected output beat %016h with no block in flight", out_data));
      end
    end
  endfunction

  // configuration port monitor
  always @(negedge clk_cfg) begin
    monitor_cfg();
  end

  function automatic void monitor_cfg();
    if (rst_n === 1'b1) begin
      cfg_armed = 1'b1;
      cfg_reset_cycles = 0;
    end else begin
      cfg_reset_cycles++;
      if (cfg_reset_cycles >= ARM_CFG_CYCLES) begin
        cfg_armed = 1'b1;
      end
    end
    if (!cfg_armed) begin
      return;
    end
    if ($isunknown(cfg_ack) || $isunknown(cfg_rdata)) begin
      fail($sformatf("cfg_ack %b or cfg_rdata %04h unknown", cfg_ack, cfg_rdata));
    end
    if (cfg_ack !== 1'b1 && cfg_rdata !== 16'h0) begin
      fail($sformatf("cfg_rdata %04h while cfg_ack is low", cfg_rdata));
    end
    if (cfg_ack === 1'b1 && host_phase == 0) begin
      fail("cfg_ack high with no request");
    end
  endfunction

  // data port driver
  function automatic logic [63:0] idle_data();
    return {2{cycle[31:0]}} ^ 64'h5A5A_0F0F_3C3C_9696;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      in_valid = 1'b0;
      in_sob = 1'b0;
      in_data = idle_data();
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic stray_beat(int index);
    @(negedge clk_core);
    in_valid = 1'b1;
    in_sob = 1'b0;
    in_data = in_words[(index % block_count) * 16 + 5];
  endtask

  function automatic int take_index();
    int index;
    index = next_block;
    next_block = (next_block + 1) % block_count;
    return index;
  endfunction

  // sends the first beats of a block; a block shorter than 16 beats is dropped by the slice
  task automatic send_block(int beats = 16);
    block_t blk;
    bit aborted;
    int index;

    index = take_index();
    aborted = 1'b0;
    reset_abort = 1'b0;
    blk.serial = serial;
    serial++;
    blk.index = index;
    blk.cut = NEVER;
    blk.seen = '0;
    blk.got = '0;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk_core);
      if (rst_n !== 1'b1) begin
        aborted = 1'b1;
        reset_abort = 1'b1;
        in_valid = 1'b0;
        in_sob = 1'b0;
        in_data = idle_data();
        break;
      end
      in_valid = 1'b1;
      in_sob = beat == 0;
      in_data = in_words[index * 16 + beat];
      if (beat == 0) begin
        blk.start = cycle;
        blk.set_old = core_set;
        blk.set_new = swap_window ? swap_set : core_set;
        blk.epoch = epoch;
        if (first_sob_cycle < 0) begin
          first_sob_cycle = cycle;
        end
        -> block_opened;
      end
    end
    blocks_sent++;
    if (beats == 16 && !aborted) begin
      pending.push_back(blk);
    end else begin
      blocks_dropped++;
    end
  endtask

  task automatic send_blocks(int count, int gap);
    repeat (count) begin
      send_block();
      idle(gap > 0 ? gap : 0);
    end
    if (gap == 0) begin
      idle(1);
    end
  endtask

  // keeps sending until told to stop; after a reset it waits for the first cycle out of reset
  task automatic traffic(int gap);
    while (!traffic_stop) begin
      send_block();
      if (reset_abort) begin
        wait_core_reset_end();
      end else if (gap > 0) begin
        idle(gap);
      end
    end
    idle(1);
  endtask

  task automatic drain();
    int guard;
    idle(1);
    guard = 0;
    while (pending.size() > 0 && guard < DRAIN_CYCLES) begin
      @(negedge clk_core);
      guard++;
    end
    if (pending.size() > 0) begin
      fail($sformatf("%0d blocks gave no complete output", pending.size()));
      pending.delete();
    end
    idle(16);
  endtask

  // configuration port driver
  task automatic cfg_access(bit write, logic [7:0] address, logic [15:0] wdata, output logic [15:0] rdata);
    int guard;

    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    host_phase = 1;
    cfg_req_cycle = cycle;
    if (write && address == ADDR_CTRL && wdata[0]) begin
      -> ctrl_request;
    end
    guard = 0;
    do begin
      @(negedge clk_cfg);
      guard++;
    end while (cfg_ack !== 1'b1 && guard < CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %s of address %02h", write ? "write" : "read", address));
      finish_run();
    end
    cfg_ack_cycle = cycle;
    rdata = cfg_rdata;
    if (write && address == ADDR_CTRL && wdata[0]) begin
      -> ctrl_acked;
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 16'h0000;
    host_phase = 2;
    guard = 0;
    do begin
      @(negedge clk_cfg);
      guard++;
    end while (cfg_ack !== 1'b0 && guard < CFG_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stuck high after address %02h", address));
      finish_run();
    end
    host_phase = 0;
    if (write) begin
      cfg_writes++;
    end else begin
      cfg_reads++;
    end
  endtask

  task automatic cfg_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [15:0] data);
    cfg_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic expect_read(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] data;
    cfg_read(address, data);
    status_checks++;
    if (data !== expected) begin
      fail($sformatf("%s: address %02h read %04h, expected %04h", what, address, data, expected));
    end
  endtask

  function automatic logic [15:0] quiet_status();
    return sticky | {14'h0, page_valid, active_page};
  endfunction

  // during a swap the host cannot know when pending falls, nor which page STATUS shows
  task automatic expect_status(string what);
    logic [15:0] data;
    logic [15:0] mask;
    mask = swap_window ? ERR_ALL : 16'hFFFF;
    cfg_read(ADDR_STATUS, data);
    status_checks++;
    if ((data & mask) !== (quiet_status() & mask)) begin
      fail($sformatf("%s: STATUS read %04h, expected %04h under mask %04h", what, data, quiet_status(), mask));
    end
  endtask

  // waits for the first edge at which the domain is out of reset, two flops after rst_n rises
  task automatic wait_core_reset_end();
    wait (rst_n === 1'b1);
    @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic wait_cfg_reset_end();
    wait (rst_n === 1'b1);
    @(posedge clk_cfg);
    @(posedge clk_cfg);
  endtask

  // pages
  function automatic int take_set();
    last_set = last_set % (set_count - 1) + 1;
    return last_set;
  endfunction

  task automatic write_taps(int set);
    for (int tap = 0; tap < NPAIR; tap++) begin
      cfg_write(ADDR_TAP + 8'(tap), set_word(set, 64 + tap));
    end
  endtask

  // bins in a scrambled order, so that a write that spills into a neighbour lane is overwritten late
  task automatic write_bins(int set, int skip_bin);
    int bin;
    for (int step = 0; step < 64; step++) begin
      bin = (step * 29) % 64;
      if (bin != skip_bin) begin
        cfg_write(8'(bin), set_word(set, bin));
      end
    end
  endtask

  // bins first: bin 0 is read first, so a page made live too early is overwritten where it shows
  task automatic load_page(int set);
    write_bins(set, -1);
    write_taps(set);
  endtask

  task automatic swap_start(int set);
    swap_set = set;
    epoch++;
    swap_window = 1'b1;
    cfg_write(ADDR_CTRL, 16'h0001);
  endtask

  task automatic swap_finish();
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_PENDING] !== 1'b0 && polls < SWAP_POLLS);
    if (status[STATUS_PENDING] !== 1'b0) begin
      fail("swap still pending after the time-out");
      finish_run();
    end
    active_page = ~active_page;
    page_valid = 1'b1;
    core_set = swap_set;
    swap_window = 1'b0;
    swaps_done++;
    status_checks++;
    if (status !== quiet_status()) begin
      fail($sformatf("status %04h after the swap, expected %04h", status, quiet_status()));
    end
  endtask

  task automatic swap(int set);
    swap_start(set);
    swap_finish();
  endtask

  task automatic swap_refused(string what);
    cfg_write(ADDR_CTRL, 16'h0001);
    sticky |= ERR_SWAP;
    swaps_refused++;
    expect_status(what);
  endtask

  task automatic clear_errors(logic [15:0] mask);
    cfg_write(ADDR_ERR_CLEAR, mask);
    sticky &= ~mask;
    expect_status($sformatf("after ERR_CLEAR %02h", mask));
  endtask

  // resets
  // rst_n never moves within 50 ps of a clock edge, so the synchronizers see it one edge or the other
  function automatic bit near_edge(real last_edge, real half_period);
    real since;
    since = $realtime - last_edge;
    return since < 0.05 || (since <= half_period && half_period - since < 0.05);
  endfunction

  task automatic clear_of_edges();
    while (near_edge(last_core_edge, core_half_ns) || near_edge(last_cfg_edge, CFG_HALF_NS)) begin
      #0.05;
    end
  endtask

  task automatic reset_both();
    clear_of_edges();
    rst_n = 1'b0;
    resets++;
    core_set = 0;
    swap_window = 1'b0;
    epoch++;
    active_page = 1'b0;
    page_valid = 1'b0;
    sticky = 16'h0000;
    #(RESET_NS);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  // a pulse between two clk_cfg edges, so only clk_core sees it
  task automatic reset_core_only();
    @(posedge clk_cfg);
    #0.5;
    clear_of_edges();
    rst_n = 1'b0;
    resets++;
    core_set = 0;
    epoch++;
    sticky &= ~(ERR_ABORT | ERR_STRAY);
    #(CORE_PULSE_NS);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic reset_cfg_only();
    core_clock_run = 1'b0;
    /* verilator lint_off ZERODLY */
    #(4 * core_half_ns);
    /* verilator lint_on ZERODLY */
    clear_of_edges();
    rst_n = 1'b0;
    resets++;
    core_set = -1;
    swap_window = 1'b0;
    epoch++;
    active_page = 1'b0;
    page_valid = 1'b0;
    sticky &= ~(ERR_WRITE | ERR_SWAP);
    #(RESET_NS);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  // a block and a write in the first cycle of each domain after reset
  task automatic first_cycle_accesses(int set);
    fork
      begin
        wait_core_reset_end();
        send_block();
        idle(1);
      end
      begin
        wait_cfg_reset_end();
        write_taps(set);
      end
    join
  endtask

  // runs
  task automatic run_workload();
    logic [15:0] id;
    int samples;
    int set;

    set = take_set();
    load_page(set);
    swap(set);
    cfg_read(ADDR_ID, id);
    status_checks++;
    if (id !== ID_WORD) begin
      fail($sformatf("ID read %04h, expected %04h", id, ID_WORD));
    end

    first_sob_cycle = -1;
    first_out_cycle = -1;
    valid_beats = 0;
    blocks_out = 0;
    pad_lanes_zero = 0;
    traffic_start_ns = $realtime;
    send_blocks(32, 0);
    drain();
    traffic_end_ns = $realtime;
    expect_status("after the workload");

    samples = 0;
    if (blocks_out > 0) begin
      samples = int'((4 * valid_beats - pad_lanes_zero) / blocks_out);
    end
    $display("FIGURE samples_per_block %0d", samples);
    $display("FIGURE latency_cycles %0d", first_out_cycle - first_sob_cycle);
    $display("FIGURE edge_taps %0d", id[3:0]);
    $display("FIGURE traffic_start_ns %0d", int'(traffic_start_ns));
    $display("FIGURE traffic_end_ns %0d", int'(traffic_end_ns));
    if (samples != NOUT) begin
      fail($sformatf("%0d samples a block, expected %0d", samples, NOUT));
    end
  endtask

  task automatic run_gaps();
    int gaps[] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17, 16, 18, 20, 23, 31, 32, 33, 47, 1, 0, 0};
    int set;

    set = take_set();
    load_page(set);
    swap(set);
    foreach (gaps[position]) begin
      send_block();
      idle(gaps[position]);
    end
    drain();
    expect_status("after the gaps");
  endtask

  task automatic run_td_only();
    int set;

    set = take_set();
    load_page(set);
    swap(set);
    send_blocks(8, 0);
    send_blocks(4, 5);
    set = take_set();
    load_page(set);
    swap(set);
    send_blocks(4, 0);
    send_blocks(4, 19);
    drain();
    expect_status("after the time-domain blocks");
  endtask

  task automatic run_saturate();
    for (int round = 0; round < set_count - 1; round++) begin
      int set;
      set = take_set();
      load_page(set);
      swap(set);
      next_block = 0;
      send_blocks(block_count / 2, 0);
      send_blocks(block_count - block_count / 2, 3);
      drain();
    end
    expect_status("after the saturating blocks");
    if (review_checks == 0) begin
      fail("the review case did not run");
    end
  endtask

  task automatic run_swap();
    logic [15:0] status;
    logic [15:0] tap_value;
    int set;

    set = take_set();
    load_page(set);
    swap(set);
    send_blocks(2, 0);
    drain();

    // blocks in flight, writes refused while pending, then a second swap at once
    traffic_stop = 1'b0;
    fork
      traffic(0);
      begin
        set = take_set();
        load_page(set);
        swap_start(set);
        cfg_write(8'd3, ~set_word(set, 3));
        cfg_read(ADDR_STATUS, status);
        status_checks++;
        if (status[STATUS_PENDING] !== 1'b1) begin
          fail($sformatf("status %04h: swap no longer pending, so the refused write was not tested", status));
        end else begin
          writes_refused++;
          sticky |= ERR_WRITE;
          if ((status & ERR_ALL) !== sticky) begin
            fail($sformatf("status %04h: a BIN write during the pending swap not flagged", status));
          end
        end
        clear_errors(ERR_WRITE);

        // the incoming page is the inactive one until the swap completes
        cfg_write(ADDR_TAP, ~set_word(set, 64));
        cfg_write(ADDR_CTRL, 16'h0001);
        cfg_read(ADDR_TAP, tap_value);
        cfg_read(ADDR_STATUS, status);
        status_checks += 2;
        if (status[STATUS_PENDING] === 1'b1) begin
          writes_refused += 2;
          sticky |= ERR_WRITE;
          if ((status & ERR_ALL) !== sticky) begin
            fail($sformatf("status %04h: TAP and CTRL writes during the pending swap not flagged", status));
          end
          if (tap_value !== set_word(set, 64)) begin
            fail($sformatf("TAP read %04h during the pending swap: the refused write was performed", tap_value));
          end
        end
        swap_finish();
        set = take_set();
        load_page(set);
        swap(set);
        #200;
        traffic_stop = 1'b1;
      end
    join
    drain();
    clear_errors(ERR_WRITE);

    // incomplete pages refused, with blocks flowing
    traffic_stop = 1'b0;
    fork
      traffic(3);
      begin
        set = take_set();
        write_taps(set);
        write_bins(set, 40);
        swap_refused("after a swap with bin 40 unwritten");
        cfg_write(8'd40, set_word(set, 40));
        swap(set);
        clear_errors(ERR_SWAP);
        set = take_set();
        write_bins(set, -1);
        swap_refused("after a swap with the taps unwritten");
        write_taps(set);
        swap(set);
        #200;
        traffic_stop = 1'b1;
      end
    join
    drain();
    clear_errors(ERR_SWAP);

    // idle slice: a block 0 to 3 cycles after the swap request, or just after its acknowledge
    for (int delay = 0; delay <= 4; delay++) begin
      set = take_set();
      load_page(set);
      fork
        swap(set);
        begin
          if (delay < 4) begin
            @(ctrl_request);
            if (delay > 0) begin
              idle(delay);
            end
          end else begin
            @(ctrl_acked);
          end
          send_block();
          idle(1);
        end
      join
      send_blocks(2, 0);
    end
    drain();
    expect_status("after the swaps");
    if (swaps_done < 10) begin
      fail($sformatf("only %0d swaps completed", swaps_done));
    end
  endtask

  task automatic run_reset();
    int set;

    // first cycle after the power-on reset: no page yet, so the block gives zeros
    set = take_set();
    first_cycle_accesses(set);
    expect_read(ADDR_TAP, set_word(set, 64), "tap written in the first cycle after reset");
    write_bins(set, -1);
    swap(set);
    send_blocks(3, 0);

    // minimum reset in the middle of a block, with blocks in flight
    traffic_stop = 1'b0;
    fork
      traffic(0);
      begin
        repeat (3) @(block_opened);
        wait_cycles(7);
        #0.1;
        traffic_stop = 1'b1;
        reset_both();
      end
    join
    set = take_set();
    first_cycle_accesses(set);
    expect_status("after a reset in the middle of a block");
    write_bins(set, -1);
    send_blocks(2, 0);
    swap(set);
    send_blocks(3, 0);
    drain();

    // minimum reset in the middle of a swap
    set = take_set();
    load_page(set);
    traffic_stop = 1'b0;
    fork
      traffic(2);
      begin
        swap_start(set);
        wait_cycles(20);
        #0.1;
        traffic_stop = 1'b1;
        reset_both();
      end
    join
    set = take_set();
    first_cycle_accesses(set);
    expect_status("after a reset in the middle of a swap");
    write_bins(set, 12);
    swap_refused("after reset, with the written bits cleared and bin 12 unwritten");
    cfg_write(8'd12, set_word(set, 12));
    swap(set);
    clear_errors(ERR_SWAP);
    send_blocks(4, 0);
    drain();

    // a pulse that only clk_core sees, in mid-traffic: the core forgets its page
    traffic_stop = 1'b0;
    fork
      traffic(0);
      begin
        repeat (2) @(block_opened);
        wait_cycles(5);
        traffic_stop = 1'b1;
        reset_core_only();
      end
    join
    wait_core_reset_end();
    send_blocks(3, 0);
    expect_status("after a reset of clk_core alone");
    set = take_set();
    load_page(set);
    swap(set);
    send_blocks(3, 0);
    drain();

    // the same pulse while a swap is pending: the swap completes afterwards
    set = take_set();
    load_page(set);
    traffic_stop = 1'b0;
    fork
      traffic(1);
      begin
        swap_start(set);
        reset_core_only();
        swap_finish();
        #100;
        traffic_stop = 1'b1;
      end
    join
    send_blocks(3, 0);
    drain();
    expect_status("after a reset of clk_core alone during a swap");

    // a reset that only clk_cfg sees: output undefined until the next swap
    reset_cfg_only();
    wait_cfg_reset_end();
    expect_status("first access after a reset of clk_cfg alone");
    expect_read(ADDR_TAP, 16'h0000, "tap after a reset of clk_cfg alone");
    core_clock_run = 1'b1;
    send_blocks(2, 0);
    set = take_set();
    load_page(set);
    swap(set);
    send_blocks(3, 0);
    drain();
    expect_status("after the resets");
  endtask

  task automatic run_errors();
    logic [15:0] status;
    int set;
    int clear_cycles;

    set = take_set();
    load_page(set);
    swap(set);
    send_blocks(3, 0);

    // one stray beat
    idle(5);
    stray_beat(0);
    idle(5);
    send_blocks(2, 0);
    sticky |= ERR_STRAY;
    #20;
    expect_status("after a stray beat");
    clear_errors(ERR_STRAY);

    // one block cut short by in_valid low
    send_block(7);
    idle(4);
    send_blocks(2, 0);
    sticky |= ERR_ABORT;
    #20;
    expect_status("after a block cut by in_valid");
    clear_errors(ERR_ABORT);

    // one block cut by an early in_sob, which opens the next at once
    send_block(5);
    send_blocks(3, 0);
    sticky |= ERR_ABORT;
    #20;
    expect_status("after a block cut by in_sob");
    clear_errors(ERR_ABORT);

    // a stray beat straight after a block and a block cut at its last beat; cleared one at a time
    send_block();
    stray_beat(1);
    idle(2);
    send_block(15);
    idle(1);
    send_blocks(2, 3);
    sticky |= ERR_ABORT | ERR_STRAY;
    #20;
    expect_status("after a stray beat and a cut block");
    clear_errors(ERR_ABORT);
    clear_errors(ERR_STRAY);

    // errors of the configuration port
    cfg_write(ADDR_TAP + 8'(NPAIR), 16'h1234);
    sticky |= ERR_WRITE;
    expect_status("after a write to an unmapped tap");
    cfg_write(8'h60, 16'h5555);
    cfg_write(ADDR_CTRL, 16'h0000);
    expect_status("after a write to an unmapped address and CTRL 0");
    swap_refused("after a swap of an unwritten page");
    expect_read(8'h05, 16'h0000, "BIN read");
    expect_read(8'h60, 16'h0000, "unmapped read");
    expect_read(ADDR_ID, ID_WORD, "ID");
    clear_errors(ERR_WRITE);
    clear_errors(ERR_SWAP);
    send_blocks(2, 0);
    drain();

    // an abort while an error clear is in progress stays set, and so does the stray error outside the mask;
    // the sweep ends past the acknowledge, so some aborts fall after the clear cycle and before the acknowledge
    cfg_write(ADDR_ERR_CLEAR, ERR_ABORT);
    clear_cycles = int'(cfg_ack_cycle - cfg_req_cycle);
    stray_beat(2);
    idle(1);
    sticky |= ERR_STRAY;
    for (int delay = 4; delay <= clear_cycles + 4; delay += delay < clear_cycles - 12 ? 4 : 1) begin
      int request_cycle;
      int ack_cycle;
      int abort_cycle;
      fork
        begin
          cfg_write(ADDR_ERR_CLEAR, ERR_ABORT);
          request_cycle = cfg_req_cycle;
          ack_cycle = cfg_ack_cycle;
        end
        begin
          wait (cfg_req === 1'b1);
          idle(delay - 3);
          send_block(2);
          abort_cycle = cycle + 1;
          idle(1);
        end
      join
      race_trials++;
      sticky |= ERR_ABORT;
      #20;
      cfg_read(ADDR_STATUS, status);
      status_checks++;
      // the clear cycle lies at least one clk_cfg period before the acknowledge
      if (abort_cycle >= ack_cycle - 5 && abort_cycle < ack_cycle) begin
        race_inside++;
      end
      if (abort_cycle >= ack_cycle - 5 && status[4] !== 1'b1) begin
        fail($sformatf("abort at cycle %0d, ERR_CLEAR acknowledged at cycle %0d: ERR_ABORT lost (status %04h)",
                       abort_cycle, ack_cycle, status));
      end
      if ((status & ~ERR_ABORT) !== (quiet_status() & ~ERR_ABORT)) begin
        fail($sformatf("status %04h after clearing ERR_ABORT alone, expected %04h", status, quiet_status() & ~ERR_ABORT));
      end
      $display("clear race: abort %0d cycles after the ERR_CLEAR request, %0d before its acknowledge: ERR_ABORT %b",
               abort_cycle - request_cycle, ack_cycle - abort_cycle, status[4]);
      clear_errors(ERR_ABORT);
    end
    clear_errors(ERR_STRAY);
    if (race_inside == 0) begin
      fail("no abort fell between the clear cycle and the acknowledge");
    end
    send_blocks(2, 0);
    drain();
    expect_status("after the errors");
  endtask

  // end of run
  task automatic finish_run();
    bit passed;
    $display("SUMMARY test=%s edge_taps=%0d latency=%0d blocks_sent=%0d dropped=%0d checked=%0d framing_only=%0d cut_by_reset=%0d beats=%0d latency_checks=%0d ambiguous_old=%0d ambiguous_new=%0d review=%0d cfg_writes=%0d cfg_reads=%0d status_checks=%0d swaps=%0d refused_swaps=%0d refused_writes=%0d resets=%0d clear_races=%0d/%0d errors=%0d",
             test_name, EDGE_TAPS, LATENCY, blocks_sent, blocks_dropped, blocks_checked, blocks_framing, blocks_cut,
             beats_checked, latency_checks, ambiguous_old, ambiguous_new, review_checks, cfg_writes, cfg_reads,
             status_checks, swaps_done, swaps_refused, writes_refused, resets, race_inside, race_trials, errors);
    passed = errors == 0 && blocks_checked > 0 && latency_checks > 0;
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    // the simulator stops at the end of this time step; nothing more may print
    #1;
  endtask

  // every file ends with an end mark after its last word, so a short file is seen
  function automatic bit load_vectors();
    string base;
    foreach (meta_words[position]) begin
      meta_words[position] = 32'h0;
    end
    base = $sformatf("tests/cases/e%0d/%s", EDGE_TAPS, test_name);
    $readmemh({base, "_meta.hex"}, meta_words);
    if (meta_words[0] !== MAGIC || meta_words[1] != EDGE_TAPS || meta_words[2] != NBEAT) begin
      $display("ERROR vectors %s_meta.hex missing or made for another EDGE_TAPS", base);
      return 1'b0;
    end
    block_count = int'(meta_words[3]);
    set_count = int'(meta_words[4]);
    special_block = int'(meta_words[5]);
    special_set = int'(meta_words[6]);
    if (block_count < 1 || block_count > MAX_BLOCKS || set_count < 2 || set_count > MAX_SETS) begin
      $display("ERROR vectors %s_meta.hex give %0d blocks and %0d sets", base, block_count, set_count);
      return 1'b0;
    end
    $readmemh({base, "_in.hex"}, in_words);
    $readmemh({base, "_coef.hex"}, coef_words);
    $readmemh({base, "_exp.hex"}, exp_words);
    if (in_words[block_count * 16] !== {4{MAGIC[15:0]}} || coef_words[set_count * SET_WORDS] !== MAGIC[15:0]
        || exp_words[block_count * set_count * NBEAT] !== {4{MAGIC[15:0]}}) begin
      $display("ERROR vectors %s_*.hex incomplete", base);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    core_half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sob = 1'b0;
    in_data = 64'h0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 16'h0000;
    scan_en = 1'b0;
    scan_in = 8'h00;
    foreach (in_words[position]) begin
      in_words[position] = '0;
    end
    foreach (coef_words[position]) begin
      coef_words[position] = '0;
    end
    foreach (exp_words[position]) begin
      exp_words[position] = '0;
    end
    if (!load_vectors()) begin
      $display("BENCH FAIL");
      $finish;
    end

    fork
      run_core_clock();
      run_cfg_clock();
      run_watchdog();
    join_none

    // power-on reset with both clocks running
    #(2 * RESET_NS);
    clear_of_edges();
    rst_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "td_only": run_td_only();
      "saturate": run_saturate();
      "swap": run_swap();
      "reset": run_reset();
      "errors": run_errors();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    finish_run();
  end

endmodule
