module cde_hist
  import cde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // lane-order stream from u_iro
  input  logic        i_valid,
  input  logic        i_first,
  input  logic [63:0] i_data,

  // frame phase, and a block in the record read at READ_PHASE
  input  logic [3:0]  frame_phase,
  input  logic        i_active,

  // history banks, bank = block parity
  output logic [1:0]  ram_wen,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic [1:0]  ram_ren,
  output logic [6:0]  ram_raddr,
  input  logic [63:0] ram_rdata0,
  input  logic [63:0] ram_rdata1,

  // history words in the edge-tap order to u_td
  output logic        o_valid,
  output logic        o_first,
  output logic [63:0] o_data
);

  localparam logic [3:0] READ_PHASE = 4'(AT_HIST % FRAME);
  localparam logic [3:0] FIRST_WORD = 4'(8 - NPAIR);
  localparam logic [3:0] WRAP_INDEX = 4'(8 + NPAIR);

  // write register
  logic [3:0] write_block;
  logic [3:0] write_word;
  logic [3:0] block_now;
  logic [3:0] word_now;

  assign block_now = i_first ? write_block + 4'd1 : write_block;
  assign word_now = i_first ? 4'd0 : write_word + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_block <= '0;
      write_word <= '0;
      ram_wen <= '0;
      ram_waddr <= '0;
    end else begin
      if (i_valid) begin
        write_block <= block_now;
        write_word <= word_now;
      end
      ram_wen <= {i_valid & block_now[0], i_valid & ~block_now[0]};
      ram_waddr <= {block_now[3:1], word_now};
    end
  end

  logic write_enable;
  logic write_clock;

  assign write_enable = i_valid | rst;

  cde_icg u_write_icg (
    .clk    (clk),
    .en     (write_enable),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    ram_wdata <= i_data;
  end

  // read address
  // The block's words are read from 8 - E/2 on, 16 of them, wrapping at word 15.
  logic       read_start;
  logic       read_active;
  logic [3:0] read_block;
  logic [3:0] read_index;
  logic [3:0] next_block;
  logic [3:0] next_index;

  assign read_start = (frame_phase == READ_PHASE) & i_active;
  assign next_block = read_start ? read_block + 4'd1 : read_block;
  assign next_index = read_start ? 4'd0 : read_index + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_block <= '0;
      read_index <= '0;
      ram_ren <= '0;
      ram_raddr <= '0;
    end else begin
      read_active <= read_start | (read_active & (read_index != 4'd15));
      read_block <= next_block;
      read_index <= next_index;
      if (read_start | (read_active & (read_index != 4'd15))) begin
        ram_ren <= {next_block[0], ~next_block[0]};
      end else begin
        ram_ren <= '0;
      end
      ram_raddr <= {next_block[3:1], FIRST_WORD + next_index};
    end
  end

  // read cycle: bank select and lane rotation only
  logic data_valid;
  logic data_first;
  logic data_bank;
  logic data_wrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_bank <= 1'b0;
      data_wrap <= 1'b0;
      o_valid <= 1'b0;
      o_first <= 1'b0;
    end else begin
      data_valid <= read_active;
      data_first <= read_active & (read_index == 4'd0);
      data_bank <= read_block[0];
      data_wrap <= (read_index >= WRAP_INDEX);
      o_valid <= data_valid;
      o_first <= data_first;
    end
  end

  logic [63:0] bank_data;
  logic [63:0] rotated;

  // words after the wrap belong to the next lane: lane q takes lane q + 1
  assign bank_data = data_bank ? ram_rdata1 : ram_rdata0;
  assign rotated = data_wrap ? {bank_data[15:0], bank_data[63:16]} : bank_data;

  logic landing_enable;
  logic landing_clock;

  assign landing_enable = data_valid | rst;

  cde_icg u_landing_icg (
    .clk    (clk),
    .en     (landing_enable),
    .scan_en(scan_en),
    .gclk   (landing_clock)
  );

  always_ff @(posedge landing_clock) begin
    o_data <= rotated;
  end

endmodule
