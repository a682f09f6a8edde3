module cde_iro
  import cde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // beats from u_in
  input  logic                        i_valid,
  input  logic                        i_first,
  input  logic [3:0]                  i_beat,
  input  logic [63:0]                 i_data,
  input  page_tag_t                   i_tag,
  input  logic                        i_abort,

  // reorder memory
  output logic                        ram_wen,
  output logic [5:0]                  ram_waddr,
  output logic [63:0]                 ram_wdata,
  output logic                        ram_ren,
  output logic [5:0]                  ram_raddr,
  input  logic [63:0]                 ram_rdata,

  // frame phase and the records of past read frames
  output logic [3:0]                  frame_phase,
  output frame_rec_t [REC_DEPTH-1:0]  frame_rec,

  // lane-order stream to u_fft and u_hist
  output logic                        o_valid,
  output logic                        o_first,
  output logic [63:0]                 o_data
);

  localparam logic [3:0] FIRST_PHASE = 4'(IRO_READ_TO_OUT - 1);

  // frame counter
  logic [3:0] phase;
  logic       frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign frame_end = (phase == 4'd15);
  assign frame_phase = phase;

  // write side
  // A block keeps its slot once its read has started or it is complete. A block
  // dropped before its read started leaves its slot to the next block.
  logic [1:0] open_slot;
  logic [1:0] next_slot;
  logic       open_started;

  assign ram_wen = i_valid;
  assign ram_waddr = {i_first ? next_slot : open_slot, i_beat};
  assign ram_wdata = i_data;

  // block waiting for its read frame
  // A read frame may start in the cycle after beat IRO_READY_BEAT is written.
  // Every later beat is then still written before it is read, beat 12 (read in
  // cycle 3) by one cycle.
  logic       pend_valid;
  logic       pend_open;
  logic [1:0] pend_slot;
  page_tag_t  pend_tag;
  logic [3:0] pend_wait;
  logic       ready_now;
  logic       complete;
  logic       choice_valid;
  logic       choice_open;
  logic [1:0] choice_slot;
  page_tag_t  choice_tag;
  logic [3:0] choice_wait;
  logic       start;
  logic       start_open;

  assign ready_now = i_valid & (i_beat == 4'(IRO_READY_BEAT));
  assign complete = i_valid & (i_beat == 4'd15);

  assign choice_valid = ready_now | (pend_valid & ~(i_abort & pend_open));
  assign choice_open = pend_valid ? pend_open : 1'b1;
  assign choice_slot = pend_valid ? pend_slot : open_slot;
  assign choice_tag = pend_valid ? pend_tag : i_tag;
  assign choice_wait = pend_valid ? pend_wait : 4'd0;

  assign start = frame_end & choice_valid;
  assign start_open = start & choice_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_open <= 1'b0;
      pend_slot <= '0;
      pend_tag <= '0;
      pend_wait <= '0;
    end else if (start) begin
      pend_valid <= 1'b0;
      pend_open <= 1'b0;
    end else if (ready_now) begin
      pend_valid <= 1'b1;
      pend_open <= 1'b1;
      pend_slot <= open_slot;
      pend_tag <= i_tag;
      pend_wait <= 4'd1;
    end else begin
      if (i_abort & pend_open) begin
        pend_valid <= 1'b0;
      end
      if (i_abort | complete) begin
        pend_open <= 1'b0;
      end
      if (pend_valid) begin
        pend_wait <= pend_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_slot <= '0;
      next_slot <= '0;
      open_started <= 1'b0;
    end else begin
      if (i_first) begin
        open_slot <= next_slot;
        open_started <= 1'b0;
      end else if (start_open) begin
        open_started <= 1'b1;
      end else if (i_abort | complete) begin
        open_started <= 1'b0;
      end
      if (start_open | complete) begin
        next_slot <= open_slot + 2'd1;
      end
    end
  end

  // frame records
  // Two blocks never want the same frame. A block that completes opens the next
  // at least 16 cycles later, so the next one is ready after this one's frame.
  // A block dropped before its frame is never started and the next block may
  // take that frame. A block dropped after its read started is marked dropped
  // in its record, which is still the current one because every drop comes at
  // most 5 cycles into the frame.
  frame_rec_t current;

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
      frame_rec <= '0;
    end else if (frame_end) begin
      current.active <= start;
      current.dropped <= 1'b0;
      current.wait_cycles <= choice_wait;
      current.tag <= choice_tag;
      frame_rec[0] <= current;
      for (int k = 1; k < REC_DEPTH; k++) begin
        frame_rec[k] <= frame_rec[k-1];
      end
    end else if (i_abort & open_started) begin
      current.dropped <= 1'b1;
    end
  end

  // read address, natural beat 4 (r mod 4) + r div 4 in read cycle r
  logic [1:0] read_slot;
  logic [3:0] next_read;

  assign next_read = phase + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
      ram_ren <= 1'b0;
      ram_raddr <= '0;
    end else begin
      if (frame_end) begin
        read_slot <= choice_slot;
      end
      ram_ren <= frame_end ? start : current.active;
      ram_raddr <= {frame_end ? choice_slot : read_slot, next_read[1:0], next_read[3:2]};
    end
  end

  // stream control
  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      o_first <= 1'b0;
    end else begin
      o_valid <= (phase >= FIRST_PHASE) ? current.active : frame_rec[0].active;
      o_first <= (phase == FIRST_PHASE) & current.active;
    end
  end

  // datapath clock
  logic turn_enable;
  logic turn_clock;

  assign turn_enable = current.active | frame_rec[0].active | rst;

  cde_icg u_turn_icg (
    .clk    (clk),
    .en     (turn_enable),
    .scan_en(scan_en),
    .gclk   (turn_clock)
  );

  // landing register
  logic [63:0] landing;

  always_ff @(posedge turn_clock) begin
    landing <= ram_rdata;
  end

  // corner turn: lane j waits j cycles, then the switch, then lane t waits 3 - t
  // cycles and the output register
  // Read cycle r lands 2 cycles into the frame, so the switch slot is phase - 2.
  logic [1:0]  switch_slot;
  logic [15:0] skewed [4];
  logic [15:0] switched [4];

  assign switch_slot = phase[1:0] - 2'd2;

  for (genvar lane = 0; lane < 4; lane++) begin : g_skew
    if (lane == 0) begin : g_wire
      assign skewed[lane] = landing[15:0];
    end else begin : g_line
      logic [15:0] line [lane];
      always_ff @(posedge turn_clock) begin
        line[0] <= landing[16*lane +: 16];
        for (int k = 1; k < lane; k++) begin
          line[k] <= line[k-1];
        end
      end
      assign skewed[lane] = line[lane-1];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      switched[lane] = skewed[switch_slot - 2'(lane)];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_deskew
    localparam int DEPTH = 4 - lane;
    logic [15:0] line [DEPTH];
    always_ff @(posedge turn_clock) begin
      line[0] <= switched[lane];
      for (int k = 1; k < DEPTH; k++) begin
        line[k] <= line[k-1];
      end
    end
    assign o_data[16*lane +: 16] = line[DEPTH-1];
  end

endmodule
