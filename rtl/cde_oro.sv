module cde_oro
  import cde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // equalized lane-order words from u_sum
  input  logic        i_valid,
  input  logic        i_first,
  input  logic [63:0] i_data,

  // frame phase, and the record read at SAMPLE_PHASE
  input  logic [3:0]  frame_phase,
  input  logic        i_active,
  input  logic        i_dropped,
  input  logic [3:0]  i_wait,

  // output reorder memory
  output logic        ram_wen,
  output logic [5:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic        ram_ren,
  output logic [5:0]  ram_raddr,
  input  logic [63:0] ram_rdata,

  // data out
  output logic        out_valid,
  output logic [63:0] out_data
);

  localparam logic [1:0] INPUT_PHASE = 2'((IRO_READ_TO_OUT + LAT_FD + LAT_SUM) % 4);
  localparam logic [3:0] SAMPLE_PHASE = 4'(AT_ORO % FRAME);
  localparam logic [3:0] FIRST_BEAT = 4'(ORO_FIRST_BEAT);
  localparam logic [3:0] LAST_READ = 4'(ORO_READS - 1);
  localparam int SHIFT = ORO_LANE_SHIFT;

  // write control, 3 cycles of turn then the write register
  // Four slots are enough: a block's last read comes at most 39 cycles after its
  // first write, and its slot is written again 64 cycles later at the earliest.
  logic [2:0] valid_delay;
  logic [2:0] first_delay;
  logic [1:0] write_slot;
  logic [1:0] next_write_slot;
  logic [3:0] write_index;
  logic [3:0] next_index;

  assign next_index = first_delay[2] ? 4'd0 : write_index + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      first_delay <= '0;
      write_slot <= '0;
      next_write_slot <= '0;
      write_index <= '0;
      ram_wen <= 1'b0;
      ram_waddr <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], i_valid};
      first_delay <= {first_delay[1:0], i_first};
      write_index <= next_index;
      if (first_delay[2]) begin
        write_slot <= next_write_slot;
        next_write_slot <= next_write_slot + 2'd1;
      end
      ram_wen <= valid_delay[2];
      ram_waddr <= {first_delay[2] ? next_write_slot : write_slot, next_index[1:0], next_index[3:2]};
    end
  end

  logic turn_enable;
  logic turn_clock;

  assign turn_enable = i_valid | (|valid_delay) | rst;

  cde_icg u_turn_icg (
    .clk    (clk),
    .en     (turn_enable),
    .scan_en(scan_en),
    .gclk   (turn_clock)
  );

  // corner turn: lane j waits j cycles, then the switch, then lane t waits 3 - t
  // cycles and the write register, so that each memory word is one natural beat
  logic [1:0]  switch_slot;
  logic [15:0] skewed [4];
  logic [15:0] switched [4];

  assign switch_slot = frame_phase[1:0] - INPUT_PHASE;

  for (genvar lane = 0; lane < 4; lane++) begin : g_skew
    if (lane == 0) begin : g_wire
      assign skewed[lane] = i_data[15:0];
    end else begin : g_line
      logic [15:0] line [lane];
      always_ff @(posedge turn_clock) begin
        line[0] <= i_data[16*lane +: 16];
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
    assign ram_wdata[16*lane +: 16] = line[DEPTH-1];
  end

  // read start
  // The record is taken at a fixed frame phase and the read waits WAIT_MAX - wait
  // more cycles, so every block leaves LATENCY cycles after its first beat.
  logic       sample;
  logic       pend_valid;
  logic [3:0] pend_count;
  logic [1:0] pend_slot;
  logic [1:0] next_read_slot;
  logic       start;

  assign sample = (frame_phase == SAMPLE_PHASE) & i_active;
  assign start = pend_valid & (pend_count == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_count <= '0;
      pend_slot <= '0;
      next_read_slot <= '0;
    end else begin
      if (sample) begin
        next_read_slot <= next_read_slot + 2'd1;
      end
      if (sample & ~i_dropped) begin
        pend_valid <= 1'b1;
        pend_count <= 4'(WAIT_MAX) - i_wait;
        pend_slot <= next_read_slot;
      end else if (start) begin
        pend_valid <= 1'b0;
      end else if (pend_valid) begin
        pend_count <= pend_count - 4'd1;
      end
    end
  end

  // read address, beats N0 div 4 on in order
  logic [1:0] read_slot;
  logic [3:0] read_index;
  logic       read_more;

  assign read_more = ram_ren & (read_index != LAST_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
      read_index <= '0;
      ram_ren <= 1'b0;
      ram_raddr <= '0;
    end else begin
      ram_ren <= start | read_more;
      if (start) begin
        read_slot <= pend_slot;
        read_index <= '0;
        ram_raddr <= {pend_slot, FIRST_BEAT};
      end else begin
        read_index <= read_index + 4'd1;
        ram_raddr <= {read_slot, FIRST_BEAT + read_index + 4'd1};
      end
    end
  end

  // read data control
  logic data_valid;
  logic data_first;
  logic landing_valid;
  logic landing_first;
  logic send;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      landing_valid <= 1'b0;
      landing_first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      data_valid <= ram_ren;
      data_first <= ram_ren & (read_index == 4'd0);
      landing_valid <= data_valid;
      landing_first <= data_first;
      out_valid <= send;
    end
  end

  // with a lane shift the first landed beat only fills the previous register
  assign send = landing_valid & ~((SHIFT != 0) & landing_first);

  logic read_enable;
  logic read_clock;

  assign read_enable = ram_ren | data_valid | landing_valid | out_valid | rst;

  cde_icg u_read_icg (
    .clk    (clk),
    .en     (read_enable),
    .scan_en(scan_en),
    .gclk   (read_clock)
  );

  // landing, previous beat and output registers
  // Output beat t takes samples N0 + 4t .. N0 + 4t + 3: lanes from N0 mod 4 on
  // of beat N0 div 4 + t, then the first lanes of the next beat.
  logic [63:0] landing;
  logic [63:0] previous;
  logic [63:0] aligned;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (SHIFT == 0) begin
        aligned[16*s +: 16] = landing[16*s +: 16];
      end else if (s + SHIFT < 4) begin
        aligned[16*s +: 16] = previous[16*(s+SHIFT) +: 16];
      end else begin
        aligned[16*s +: 16] = landing[16*(s+SHIFT-4) +: 16];
      end
    end
  end

  always_ff @(posedge read_clock) begin
    landing <= ram_rdata;
    previous <= landing;
    out_data <= send ? aligned : 64'd0;
  end

endmodule
