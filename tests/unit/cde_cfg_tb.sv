module cde_cfg_tb;
  import cde_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAP_BITS = NPAIR * 16;
  localparam int CFG_HALF = 2500;
  localparam int CORE_HALF = 444;
  localparam longint CFG_PERIOD = 2 * CFG_HALF;
  // a clear of core errors waits for a round trip through clk_core
  localparam int ACK_TIMEOUT = 64;
  // a swap takes T_DRAIN core cycles and two synchronizers each way
  localparam int SWAP_POLLS = 100;
  localparam logic [15:0] ID_EXPECTED = {8'hCE, 4'h0, 4'(EDGE_TAPS)};
  localparam longint LONG_AGO = -1000000;

  // clocks, each can be stopped low
  logic clk_cfg = 1'b0;
  logic clk_core = 1'b0;
  logic cfg_running = 1'b1;
  logic core_running = 1'b1;

  always begin
    #CFG_HALF;
    if (cfg_running || clk_cfg) begin
      clk_cfg = ~clk_cfg;
    end
  end

  always begin
    #CORE_HALF;
    if (core_running || clk_core) begin
      clk_core = ~clk_core;
    end
  end

  // units under test
  logic                  rst_cfg = 1'b1;
  logic                  rst_core = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  cfg_req = 1'b0;
  logic                  cfg_we = 1'b0;
  logic [7:0]            cfg_addr = '0;
  logic [15:0]           cfg_wdata = '0;
  logic                  cfg_ack;
  logic [15:0]           cfg_rdata;
  logic                  coef_wen;
  logic [5:0]            coef_waddr;
  logic [63:0]           coef_wdata;
  logic [63:0]           coef_wmask;
  logic [TAP_BITS-1:0]   swap_taps;
  logic                  swap_req;
  logic                  swap_page;
  logic                  swap_ack;
  logic [1:0]            core_err;
  logic                  err_clr_req;
  logic [1:0]            err_clr_mask;
  logic                  err_clr_ack;
  logic                  ev_abort = 1'b0;
  logic                  ev_stray = 1'b0;
  page_tag_t             cur_tag;
  logic [2*TAP_BITS-1:0] core_taps;

  cde_cfg u_cfg (
    .clk         (clk_cfg),
    .rst         (rst_cfg),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .coef_wen    (coef_wen),
    .coef_waddr  (coef_waddr),
    .coef_wdata  (coef_wdata),
    .coef_wmask  (coef_wmask),
    .swap_taps   (swap_taps),
    .swap_req    (swap_req),
    .swap_page   (swap_page),
    .swap_ack    (swap_ack),
    .core_err    (core_err),
    .err_clr_req (err_clr_req),
    .err_clr_mask(err_clr_mask),
    .err_clr_ack (err_clr_ack)
  );

  cde_ctrl u_ctrl (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .swap_req    (swap_req),
    .swap_page   (swap_page),
    .swap_taps   (swap_taps),
    .swap_ack    (swap_ack),
    .err_clr_req (err_clr_req),
    .err_clr_mask(err_clr_mask),
    .err_clr_ack (err_clr_ack),
    .core_err    (core_err),
    .ev_abort    (ev_abort),
    .ev_stray    (ev_stray),
    .cur_tag     (cur_tag),
    .core_taps   (core_taps)
  );

  // results
  string test_name = "start";
  int    test_errors = 0;
  int    tests_passed = 0;
  int    tests_failed = 0;
  int    checks = 0;

  function automatic void fail(string message);
    test_errors++;
    $display("FAIL %s: %s (at %0t ps)", test_name, message, $time);
  endfunction

  function automatic void check(logic condition, string message);
    checks++;
    if (condition !== 1'b1) begin
      fail(message);
    end
  endfunction

  task automatic start_test(string name);
    test_name = name;
    test_errors = 0;
  endtask

  task automatic end_test(string checked);
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s: %s", test_name, checked);
    end else begin
      tests_failed++;
      $display("MISS %s: %0d errors; checked %s", test_name, test_errors, checked);
    end
  endtask

  // register model
  logic                model_active;
  logic                model_valid;
  logic                model_pending;
  logic                model_err_write;
  logic                model_err_swap;
  logic [1:0]          model_core_err;
  logic [TAP_BITS-1:0] model_taps [2];
  logic [63:0]         model_bins_written;
  logic [NPAIR-1:0]    model_taps_written;
  logic [63:0]         model_coef [64];

  function automatic void model_reset_cfg();
    model_active = 1'b0;
    model_valid = 1'b0;
    model_pending = 1'b0;
    model_err_write = 1'b0;
    model_err_swap = 1'b0;
    model_taps[0] = '0;
    model_taps[1] = '0;
    model_bins_written = '0;
    model_taps_written = '0;
  endfunction

  function automatic logic [15:0] expected_status();
    return {8'h00, model_err_swap, model_err_write, model_core_err, 1'b0, model_pending, model_valid, model_active};
  endfunction

  function automatic logic [15:0] expected_read(logic [7:0] addr);
    int tap_index;
    tap_index = int'(addr) - 'h40;
    if (tap_index >= 0 && tap_index < NPAIR) begin
      return model_taps[~model_active][tap_index*16 +: 16];
    end
    if (addr == 8'h51) begin
      return expected_status();
    end
    if (addr == 8'h53) begin
      return ID_EXPECTED;
    end
    return 16'h0000;
  endfunction

  // memory written through the coefficient port
  logic [63:0] coef_mem [64];
  int          coef_writes = 0;
  logic [5:0]  last_waddr;
  logic [63:0] last_wmask;
  logic [63:0] last_wdata;

  // core-side record
  longint    core_cycle = 0;
  longint    switch_cycle = LONG_AGO;
  longint    released_cycle [2];
  page_tag_t tag_before = '0;
  logic [2*TAP_BITS-1:0] taps_before = '0;
  logic      swap_ack_before = 1'b0;
  logic      rst_core_at_edge = 1'b1;
  int        swap_acks = 0;
  int        tag_switches = 0;
  logic      swap_ack_since_req = 1'b0;
  logic      clear_ack_since_req = 1'b0;
  bit        page_safety = 1'b1;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    rst_core_at_edge <= rst_core;
  end

  always @(negedge clk_core) begin
    if (cur_tag != tag_before) begin
      if (!rst_core_at_edge) begin
        check(swap_req, "the tag switches only while a swap is requested");
        check(cur_tag.valid && cur_tag.page == swap_page, "the tag switches to the requested page");
        switch_cycle = core_cycle;
        tag_switches++;
      end
      if (!rst_core_at_edge && tag_before.valid && !(cur_tag.valid && cur_tag.page == tag_before.page)) begin
        released_cycle[tag_before.page] = core_cycle;
      end
    end
    // a core reset drops every block in flight
    if (rst_core_at_edge) begin
      released_cycle[0] = LONG_AGO;
      released_cycle[1] = LONG_AGO;
    end
    for (int page = 0; page < 2; page++) begin
      if (core_taps[page*TAP_BITS +: TAP_BITS] != taps_before[page*TAP_BITS +: TAP_BITS] && !rst_core_at_edge) begin
        check(cur_tag.valid && cur_tag.page == 1'(page) && cur_tag != tag_before || !page_safety,
              "core taps of a page change only as that page is switched in");
      end
    end
    if (swap_ack && !swap_ack_before) begin
      swap_acks++;
      check(swap_req, "swap_ack rises only while swap_req is high");
      check(core_cycle - switch_cycle >= longint'(T_DRAIN),
            $sformatf("swap_ack %0d core cycles after the switch, at least %0d expected", core_cycle - switch_cycle, T_DRAIN));
    end
    if (swap_ack && swap_req) begin
      swap_ack_since_req = 1'b1;
    end
    if (err_clr_ack && err_clr_req) begin
      clear_ack_since_req = 1'b1;
    end
    tag_before = cur_tag;
    taps_before = core_taps;
    swap_ack_before = swap_ack;
  end

  // cfg-side record
  logic   rst_cfg_at_edge = 1'b1;
  logic   req_at_edge = 1'b0;
  logic   cfg_ack_before = 1'b0;
  logic   swap_req_before = 1'b0;
  logic   clear_req_before = 1'b0;
  longint ack_rise_time = 0;
  int     clear_requests = 0;

  // acknowledges from clk_core as the edge that raises a request sees them
  logic swap_ack_at_edge = 1'b0;
  logic clear_ack_at_edge = 1'b0;

  always @(posedge clk_cfg) begin
    rst_cfg_at_edge <= rst_cfg;
    req_at_edge <= cfg_req;
    swap_ack_at_edge <= swap_ack;
    clear_ack_at_edge <= err_clr_ack;
  end

  always @(negedge clk_cfg) begin
    if (rst_cfg_at_edge) begin
      check(!cfg_ack && cfg_rdata == '0, "cfg_ack and cfg_rdata are 0 in reset");
      check(!coef_wen && !swap_req && !err_clr_req, "no memory write or handshake in reset");
    end
    if (!cfg_ack) begin
      check(cfg_rdata == '0, "cfg_rdata is 0 while cfg_ack is low");
    end
    if (cfg_ack && !cfg_ack_before) begin
      check(req_at_edge, "cfg_ack rises only for a request");
      ack_rise_time = $time;
    end
    if (swap_req && !swap_req_before) begin
      check(!swap_ack_at_edge, "a new swap request waits for the old acknowledge to fall");
      swap_ack_since_req = 1'b0;
    end
    if (!swap_req && swap_req_before && !rst_cfg_at_edge) begin
      check(swap_ack_since_req, "swap_req falls only after swap_ack");
    end
    if (err_clr_req && !clear_req_before) begin
      check(!clear_ack_at_edge, "a new clear request waits for the old acknowledge to fall");
      clear_ack_since_req = 1'b0;
      clear_requests++;
    end
    if (!err_clr_req && clear_req_before && !rst_cfg_at_edge) begin
      check(clear_ack_since_req, "err_clr_req falls only after err_clr_ack");
    end
    if (coef_wen) begin
      coef_writes++;
      last_waddr = coef_waddr;
      last_wmask = coef_wmask;
      last_wdata = coef_wdata;
      coef_mem[coef_waddr] = (coef_mem[coef_waddr] & ~coef_wmask) | (coef_wdata & coef_wmask);
      if (page_safety) begin
        check(!(cur_tag.valid && cur_tag.page == coef_waddr[4]), "no memory write to the page that new blocks use");
        check(core_cycle - released_cycle[coef_waddr[4]] >= longint'(T_DRAIN), "no memory write to a page that blocks in flight use");
      end
    end
    cfg_ack_before = cfg_ack;
    swap_req_before = swap_req;
    clear_req_before = err_clr_req;
  end

  // host
  task automatic host_access(input logic write, input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata);
    int cycles;
    @(negedge clk_cfg);
    check(!cfg_ack, "cfg_ack is low when a request starts");
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cycles = 0;
    while (!cfg_ack && cycles < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      cycles++;
    end
    check(cfg_ack, $sformatf("request to 0x%02h acknowledged within %0d cycles", addr, ACK_TIMEOUT));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = 16'($urandom);
    cycles = 0;
    while (cfg_ack && cycles < 4) begin
      @(negedge clk_cfg);
      cycles++;
    end
    check(!cfg_ack, "cfg_ack falls after cfg_req");
  endtask

  task automatic reg_read(input logic [7:0] addr, input string what);
    logic [15:0] rdata;
    logic [15:0] expected;
    host_access(1'b0, addr, 16'h0000, rdata);
    expected = expected_read(addr);
    check(rdata === expected, $sformatf("%s: 0x%02h reads %04h, expected %04h", what, addr, rdata, expected));
  endtask

  // performs a write on the model and checks the memory write port
  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    int          writes_before;
    int          tap_index;
    int          word;
    int          lane;
    logic        paged;
    writes_before = coef_writes;
    host_access(1'b1, addr, data, rdata);
    tap_index = int'(addr) - 'h40;
    paged = addr < 8'h40 || (tap_index >= 0 && tap_index < NPAIR) || addr == 8'h50;
    if (paged && model_pending) begin
      model_err_write = 1'b1;
    end else if (addr < 8'h40) begin
      word = 16 * int'(!model_active) + 4 * (int'(addr) % 4) + (int'(addr) / 4) % 4;
      lane = int'(addr) / 16;
      check(coef_writes == writes_before + 1, $sformatf("BIN[%0d]: one memory write", addr));
      check(int'(last_waddr) == word, $sformatf("BIN[%0d]: word %0d, expected %0d", addr, last_waddr, word));
      check(last_wmask == (64'hFFFF << (16 * lane)), $sformatf("BIN[%0d]: mask %016h, lane %0d expected", addr, last_wmask, lane));
      check(last_wdata[16*lane +: 16] == data, $sformatf("BIN[%0d]: data in lane %0d", addr, lane));
      model_coef[word][16*lane +: 16] = data;
      model_bins_written[addr[5:0]] = 1'b1;
    end else if (tap_index >= 0 && tap_index < NPAIR) begin
      model_taps[~model_active][tap_index*16 +: 16] = data;
      model_taps_written[tap_index] = 1'b1;
    end else if (addr == 8'h50) begin
      if (data[0] && (&model_bins_written) && (&model_taps_written)) begin
        model_pending = 1'b1;
      end else if (data[0]) begin
        model_err_swap = 1'b1;
      end
    end else if (addr == 8'h52) begin
      check(!err_clr_req, "ERR_CLEAR is acknowledged after the clear request falls");
      model_err_write = model_err_write & ~data[6];
      model_err_swap = model_err_swap & ~data[7];
      model_core_err = model_core_err & ~data[5:4];
    end else begin
      model_err_write = 1'b1;
    end
    if (!(addr < 8'h40 && !model_pending)) begin
      check(coef_writes == writes_before, $sformatf("write to 0x%02h: no memory write", addr));
    end
  endtask

  task automatic check_status(input string what);
    reg_read(8'h51, what);
  endtask

  task automatic check_memory(input string what);
    for (int word = 0; word < 64; word++) begin
      check(coef_mem[word] === model_coef[word], $sformatf("%s: memory word %0d is %016h, expected %016h", what, word, coef_mem[word], model_coef[word]));
    end
  endtask

  task automatic check_taps(input string what);
    for (int p = 0; p < NPAIR; p++) begin
      reg_read(8'h40 + 8'(p), what);
    end
    check(swap_taps == model_taps[~model_active], $sformatf("%s: swap_taps hold the inactive page", what));
  endtask

  task automatic fill_page(input int skipped_bin, input int skipped_tap);
    for (int k = 0; k < 64; k++) begin
      if (k != skipped_bin) begin
        reg_write(8'(k), 16'($urandom));
      end
    end
    for (int p = 0; p < NPAIR; p++) begin
      if (p != skipped_tap) begin
        reg_write(8'h40 + 8'(p), 16'($urandom));
      end
    end
  endtask

  // swap
  task automatic request_swap();
    reg_write(8'h50, 16'h0001);
    check(model_pending, "swap accepted");
  endtask

  task automatic wait_swap_done(input string what);
    logic [15:0] rdata;
    logic        new_page;
    int          polls;
    new_page = ~model_active;
    polls = 0;
    rdata = 16'h0004;
    while (rdata[2] && polls < SWAP_POLLS) begin
      host_access(1'b0, 8'h51, 16'h0000, rdata);
      polls++;
      if (rdata[2]) begin
        check(rdata === expected_status(), $sformatf("%s: status %04h while pending", what, rdata));
      end
    end
    check(!rdata[2], $sformatf("%s: swap completes", what));
    model_active = new_page;
    model_valid = 1'b1;
    model_pending = 1'b0;
    model_bins_written = '0;
    model_taps_written = '0;
    check(rdata === expected_status(), $sformatf("%s: status %04h after the swap, expected %04h", what, rdata, expected_status()));
    check(cur_tag.valid && cur_tag.page == new_page, $sformatf("%s: new blocks are tagged with page %0d", what, new_page));
    check(core_taps[int'(new_page)*TAP_BITS +: TAP_BITS] == model_taps[new_page], $sformatf("%s: core copy of the taps", what));
    repeat (4) @(negedge clk_cfg);
    check(!swap_req && (!swap_ack || !core_running), $sformatf("%s: handshake back to idle", what));
  endtask

  task automatic swap_and_wait(input string what);
    request_swap();
    wait_swap_done(what);
  endtask

  // core events
  task automatic pulse_event(input logic abort, input logic stray);
    @(negedge clk_core);
    ev_abort = abort;
    ev_stray = stray;
    @(negedge clk_core);
    ev_abort = 1'b0;
    ev_stray = 1'b0;
    model_core_err = model_core_err | {stray, abort};
  endtask

  task automatic settle();
    repeat (4) @(negedge clk_cfg);
  endtask

  // resets, each synchronous to its own clock
  task automatic reset_cfg(input int cycles);
    @(negedge clk_cfg);
    rst_cfg = 1'b1;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg = 1'b0;
    model_reset_cfg();
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (cycles) @(negedge clk_core);
    rst_core = 1'b0;
    model_core_err = '0;
  endtask

  // 20 ns, the minimum pulse, in each clock
  task automatic reset_both();
    fork
      reset_cfg(4);
      reset_core(23);
    join
    settle();
  endtask

  task automatic stop_core_clock();
    core_running = 1'b0;
    #(4 * CORE_HALF);
  endtask

  task automatic start_core_clock();
    core_running = 1'b1;
  endtask

  logic [15:0] held_rdata;
  int          count_before;
  logic [TAP_BITS-1:0] held_taps;
  logic [2*TAP_BITS-1:0] held_core_taps;
  longint      release_time;
  logic        page_before;

  initial begin
    void'($urandom(7));
    for (int word = 0; word < 64; word++) begin
      coef_mem[word] = '0;
      model_coef[word] = '0;
    end
    released_cycle[0] = LONG_AGO;
    released_cycle[1] = LONG_AGO;
    model_reset_cfg();
    model_core_err = '0;

    start_test("reset_values");
    repeat (6) @(negedge clk_cfg);
    rst_cfg = 1'b0;
    rst_core = 1'b0;
    settle();
    check(cur_tag == '0 && core_taps == '0, "no valid page and zero core taps after reset");
    check(!swap_req && !swap_ack && !err_clr_req && !err_clr_ack && core_err == '0, "handshakes idle and no core error after reset");
    check_status("STATUS after reset");
    reg_read(8'h53, "ID");
    end_test("outputs quiet in reset, STATUS 0000, ID, tag and core taps 0");

    start_test("register_reads");
    for (int addr = 0; addr < 256; addr++) begin
      reg_read(8'(addr), "read map");
    end
    check_status("reads set no error");
    end_test("all 256 addresses read as the map gives");

    start_test("tap_read_write");
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < NPAIR; p++) begin
        reg_write(8'h40 + 8'(p), 16'($urandom));
      end
      check_taps("TAP read back");
    end
    check_status("TAP writes set no error");
    end_test("TAP writes read back and appear on swap_taps");

    start_test("bin_writes");
    for (int k = 0; k < 64; k++) begin
      reg_write(8'(k), 16'($urandom));
    end
    check_memory("after 64 BIN writes");
    check_status("BIN writes set no error");
    end_test("word, lane mask and data of each of the 64 bins, memory image");

    start_test("refused_writes");
    for (int addr = 'h40; addr < 256; addr++) begin
      if (!(addr - 'h40 < NPAIR || addr == 'h50 || addr == 'h52)) begin
        reg_write(8'(addr), 16'($urandom));
        check_status("ERR_WRITE after a refused write");
        reg_write(8'h52, 16'h0040);
        check_status("ERR_WRITE cleared");
      end
    end
    check_taps("taps unchanged by refused writes");
    check_memory("memory unchanged by refused writes");
    end_test("every unmapped or read-only address refuses a write with ERR_WRITE, cleared by ERR_CLEAR bit 6");

    start_test("refused_swaps");
    reg_write(8'h50, 16'h0000);
    check_status("CTRL 0 does nothing");
    reset_both();
    check_status("written bits cleared by reset");
    fill_page(37, -1);
    reg_write(8'h50, 16'h0001);
    check(model_err_swap && !model_pending, "swap with a bin unwritten refused");
    settle();
    check(!swap_req, "no swap request after a refusal");
    check_status("ERR_SWAP, page unchanged");
    reg_write(8'h52, 16'h0080);
    check_status("ERR_SWAP cleared");
    reset_both();
    fill_page(-1, NPAIR - 1);
    reg_write(8'h50, 16'h0001);
    check(model_err_swap && !model_pending, "swap with a tap unwritten refused");
    settle();
    check(!swap_req, "no swap request after a refusal");
    check_status("ERR_SWAP, page unchanged");
    reg_write(8'h52, 16'h0080);
    check_status("ERR_SWAP cleared");
    end_test("CTRL 0 ignored; swap refused with one bin or one tap unwritten");

    start_test("swap_handshake");
    reg_write(8'h40 + 8'(NPAIR - 1), 16'($urandom));
    swap_and_wait("first swap");
    check(tag_switches == 1 && swap_acks == 1, "one switch and one acknowledge");
    check_memory("after the first swap");
    check_taps("inactive page taps after the first swap");
    reg_write(8'h50, 16'h0001);
    check(model_err_swap && !model_pending, "written bits cleared by the swap, so a second swap is refused");
    reg_write(8'h52, 16'h0080);
    fill_page(-1, -1);
    swap_and_wait("second swap");
    check(tag_switches == 2 && swap_acks == 2, "two switches and two acknowledges");
    check_memory("both pages");
    check_taps("inactive page taps after the second swap");
    check_status("status after two swaps");
    end_test("two swaps: tag, core taps, drain of T_DRAIN cycles, status, page safety, written bits");

    start_test("writes_during_swap");
    fill_page(-1, -1);
    stop_core_clock();
    request_swap();
    held_taps = swap_taps;
    settle();
    check(swap_req && swap_page == ~model_active, "swap request held with the new page");
    check_status("swap pending");
    reg_write(8'h05, 16'h1234);
    reg_write(8'h40, 16'h5678);
    reg_write(8'h50, 16'h0001);
    check_status("ERR_WRITE after writes during the swap");
    reg_write(8'h52, 16'h0040);
    check_status("ERR_WRITE cleared while pending");
    reg_write(8'h50, 16'h0000);
    check_status("CTRL 0 also refused while pending");
    reg_write(8'h52, 16'h0040);
    check_taps("TAP unchanged by a refused write");
    check_memory("memory unchanged by a refused write");
    reg_read(8'h53, "ID while pending");
    check(swap_taps == held_taps && swap_req, "swap_taps and swap_req held while pending");
    start_core_clock();
    wait_swap_done("swap after the core clock restarts");
    check_memory("after the swap");
    end_test("BIN, TAP, CTRL writes refused with ERR_WRITE while pending, reads served, swap completes");

    start_test("error_clear");
    pulse_event(1'b1, 1'b0);
    pulse_event(1'b0, 1'b1);
    settle();
    check(core_err == 2'b11, "both core errors set");
    check_status("ERR_ABORT and ERR_STRAY seen through the port");
    count_before = clear_requests;
    reg_write(8'h52, 16'h0010);
    check(clear_requests == count_before + 1, "one clear handshake");
    check(core_err == 2'b10, "ERR_ABORT cleared in the core before the host acknowledge");
    check_status("ERR_ABORT cleared, ERR_STRAY kept");
    count_before = clear_requests;
    reg_write(8'h52, 16'h00C0);
    check(clear_requests == count_before, "no handshake for clk_cfg bits alone");
    check_status("clk_cfg bits only leave core errors");
    reg_write(8'h52, 16'h0020);
    check(core_err == 2'b00, "ERR_STRAY cleared");
    check_status("all clear");
    end_test("errors cross as levels, clear by mask, host acknowledge after the core clear");

    start_test("error_during_clear");
    pulse_event(1'b1, 1'b1);
    settle();
    check_status("both set");
    // abort in the clear cycle itself, which the internal rise marks
    fork
      reg_write(8'h52, 16'h0030);
      begin
        @(negedge clk_core iff u_ctrl.clear_rise);
        ev_abort = 1'b1;
        @(negedge clk_core);
        ev_abort = 1'b0;
      end
    join
    model_core_err[0] = 1'b1;
    settle();
    check(core_err == 2'b01, "an abort in the clear cycle stays set");
    check_status("ERR_ABORT kept after a clear in its cycle");
    // stray after the clear cycle, before the host acknowledge
    fork
      reg_write(8'h52, 16'h0020);
      begin
        @(negedge clk_core iff err_clr_ack);
        ev_stray = 1'b1;
        @(negedge clk_core);
        ev_stray = 1'b0;
        check(cfg_req && !cfg_ack, "stray beat while the host still waits for the clear");
      end
    join
    model_core_err[1] = 1'b1;
    settle();
    check(core_err == 2'b11, "a stray beat after the clear cycle stays set");
    check_status("ERR_STRAY kept after a clear that it followed");
    // abort one cycle before the clear cycle is cleared
    reg_write(8'h52, 16'h0030);
    check(core_err == 2'b00, "both cleared");
    fork
      reg_write(8'h52, 16'h0010);
      begin
        @(negedge clk_core iff (u_ctrl.u_clear_sync.first_stage && !u_ctrl.clear_seen));
        ev_abort = 1'b1;
        @(negedge clk_core);
        ev_abort = 1'b0;
      end
    join
    settle();
    check(core_err == 2'b00, "an abort one cycle before the clear is cleared");
    check_status("clear takes an error set the cycle before");
    end_test("event in the clear cycle and after it stays set, one cycle before is cleared");

    start_test("stale_acknowledge");
    // clk_core stops as each request falls, so its acknowledge stays high
    // while the host starts the next request
    pulse_event(1'b1, 1'b1);
    settle();
    fork
      reg_write(8'h52, 16'h0010);
      begin
        @(negedge err_clr_req);
        core_running = 1'b0;
      end
    join
    check(err_clr_ack, "clear acknowledge held high by the stopped clk_core");
    fork
      reg_write(8'h52, 16'h0020);
      begin
        repeat (10) @(negedge clk_cfg);
        check(!err_clr_req && cfg_req && !cfg_ack, "second clear waits for the old acknowledge to fall");
        start_core_clock();
      end
    join
    check(core_err == 2'b00, "second clear done in the core before the host acknowledge");
    check_status("both errors cleared");
    fill_page(-1, -1);
    fork
      swap_and_wait("swap before the clock stop");
      begin
        @(negedge swap_req);
        core_running = 1'b0;
      end
    join
    check(swap_ack, "swap acknowledge held high by the stopped clk_core");
    fill_page(-1, -1);
    request_swap();
    settle();
    check(!swap_req, "next swap request waits for the old acknowledge to fall");
    check_status("swap pending behind the old acknowledge");
    start_core_clock();
    wait_swap_done("swap after the clock restarts");
    end_test("with clk_core stopped after a handshake, the next clear and swap wait for the old acknowledge to fall");

    start_test("reset_both_mid_swap");
    fill_page(-1, -1);
    request_swap();
    wait (u_ctrl.draining);
    repeat (20) @(negedge clk_core);
    pulse_event(1'b1, 1'b0);
    reset_both();
    check(cur_tag == '0 && core_taps == '0, "core page and taps cleared");
    check(!swap_req && !swap_ack && !u_ctrl.draining, "swap handshake cleared");
    check_status("STATUS 0 after reset");
    check_taps("taps 0 after reset");
    fill_page(-1, -1);
    swap_and_wait("swap after reset");
    check_memory("after reset and swap");
    end_test("reset of both domains mid-drain clears page, taps, swap and errors; the next swap works");

    start_test("reset_core_mid_swap");
    fill_page(-1, -1);
    page_before = model_active;
    request_swap();
    wait (u_ctrl.draining);
    repeat (50) @(negedge clk_core);
    pulse_event(1'b0, 1'b1);
    count_before = tag_switches;
    reset_core(3);
    wait_swap_done("swap completed after a core reset");
    check(tag_switches == count_before + 1, "the core switched again after its reset");
    check(model_active != page_before, "new page active");
    check_status("core errors cleared by the core reset");
    check_memory("after the core reset");
    end_test("a 3-cycle core reset mid-drain: the core sees the held request again, drains again, swap completes");

    start_test("reset_core_after_ack");
    fill_page(-1, -1);
    request_swap();
    wait (swap_req);
    @(negedge clk_cfg);
    cfg_running = 1'b0;
    wait (swap_ack);
    count_before = swap_acks;
    repeat (3) @(negedge clk_core);
    reset_core(3);
    check(!swap_ack, "acknowledge dropped by the core reset");
    wait (swap_ack);
    check(swap_acks == count_before + 1, "a second acknowledge after the reset");
    cfg_running = 1'b1;
    wait_swap_done("swap completed after a reset while clk_cfg was stopped");
    end_test("a core reset after swap_ack, with clk_cfg stopped: the core drains again and the swap completes");

    start_test("reset_cfg_mid_swap");
    fill_page(-1, -1);
    request_swap();
    wait (u_ctrl.draining);
    held_core_taps = core_taps;
    page_before = cur_tag.page;
    // the core keeps its page while the cfg page is lost, so blocks are undefined until the next swap
    page_safety = 1'b0;
    count_before = swap_acks;
    reset_cfg(2);
    settle();
    check(!swap_req, "swap request withdrawn");
    check_status("STATUS 0 after a cfg reset");
    check_taps("cfg taps 0");
    repeat (T_DRAIN + 20) @(negedge clk_core);
    check(swap_acks == count_before && !swap_ack && !u_ctrl.draining, "the core stops its drain without an acknowledge");
    check(cur_tag.valid && cur_tag.page == page_before && core_taps == held_core_taps, "core page copy unchanged");
    fill_page(-1, -1);
    swap_and_wait("swap after a cfg reset");
    page_safety = 1'b1;
    fill_page(-1, -1);
    swap_and_wait("next swap");
    check_memory("after the cfg reset");
    end_test("a cfg reset mid-drain withdraws the swap, the core keeps its page, the next swaps work");

    start_test("request_after_reset");
    // ID read held through a reset of both domains
    fork
      begin
        @(negedge clk_cfg);
        rst_cfg = 1'b1;
        rst_core = 1'b1;
        repeat (4) @(negedge clk_cfg);
        rst_cfg = 1'b0;
        rst_core = 1'b0;
        release_time = $time;
        model_reset_cfg();
        model_core_err = '0;
      end
      begin
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        host_access(1'b0, 8'h53, 16'h0000, held_rdata);
      end
    join
    check(held_rdata == ID_EXPECTED, "ID read held through reset");
    check(ack_rise_time - release_time == CFG_PERIOD, $sformatf("taken in the first cycle after reset, acknowledge %0d ps after release", ack_rise_time - release_time));
    // TAP write held through a cfg reset is done once, after it
    fork
      begin
        @(negedge clk_cfg);
        rst_cfg = 1'b1;
        repeat (3) @(negedge clk_cfg);
        rst_cfg = 1'b0;
        release_time = $time;
        model_reset_cfg();
      end
      begin
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        reg_write(8'h40, 16'hA55A);
      end
    join
    check(ack_rise_time - release_time == CFG_PERIOD, "TAP write taken in the first cycle after reset");
    check_taps("TAP written after reset");
    // BIN write held through a reset of both domains gives one memory write
    fork
      begin
        @(negedge clk_cfg);
        rst_cfg = 1'b1;
        rst_core = 1'b1;
        repeat (4) @(negedge clk_cfg);
        rst_cfg = 1'b0;
        rst_core = 1'b0;
        model_reset_cfg();
        model_core_err = '0;
      end
      begin
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        reg_write(8'h2B, 16'h7E81);
      end
    join
    check_memory("BIN write after reset");
    // error event in the first core cycle after a core reset
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core = 1'b0;
    ev_stray = 1'b1;
    @(negedge clk_core);
    ev_stray = 1'b0;
    model_core_err = 2'b10;
    settle();
    check(core_err == 2'b10, "stray beat in the first core cycle after reset recorded");
    check_status("ERR_STRAY after a core reset");
    end_test("requests held through reset are taken once in the first cycle after it; core events too");

    $display("%0d checks", checks);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    tests_failed++;
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
