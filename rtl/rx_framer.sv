// Receive framer: checks link bursts and writes their data words into the crossing FIFO.
module rx_framer
  import lar_pkg::*;
  import crc24_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // LINK
  input  logic                 rx_valid,
  input  logic                 rx_ctrl,
  input  logic [WORD_BITS-1:0] rx_data,

  // CROSSING FIFO WRITE SIDE
  output logic                 write_enable,
  output logic [WORD_BITS-1:0] write_data,
  output logic                 write_commit,
  output logic                 write_rewind,
  input  logic [7:0]           write_free,
  input  logic                 write_ready,

  // FLOW CONTROL AND EVENTS
  output logic                 xoff_received,
  output logic                 count_good,
  output logic                 count_bad,
  output logic                 count_dropped,
  output logic                 count_stray
);

  // A word sampled at edge 24 after the reset is the first one taken. The reset
  // output falls after edge 2, so the counter reads 22 while that word is decoded.
  localparam int FIRST_EDGE = 24;
  localparam logic [4:0] EDGE_COUNT_OPEN = 5'(FIRST_EDGE - 2);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BURST,                        // burst accepted, words go into the FIFO
    STATE_DISCARD                       // dropped or bad burst, words ignored up to its end
  } state_t;

  // INPUT REGISTERS
  logic                 in_valid;
  logic                 in_ctrl;
  logic [WORD_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= rx_valid;
    in_ctrl <= rx_ctrl;
    in_data <= rx_data;
  end

  // RESET RECOVERY
  logic [4:0] edge_count;
  logic       open;

  assign open = edge_count == EDGE_COUNT_OPEN;

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_count <= '0;
    end else if (~open) begin
      edge_count <= edge_count + 5'd1;
    end
  end

  // WORD DECODE
  logic       take;
  logic       take_ctrl;
  logic       is_start;
  logic       is_end;
  logic       is_data;
  logic [1:0] ctrl_type;

  assign ctrl_type = in_data[CTRL_TYPE_LSB +: 2];
  assign take = in_valid & open;
  assign take_ctrl = take & in_ctrl;
  assign is_start = take_ctrl & (ctrl_type == CTRL_START);
  assign is_end = take_ctrl & (ctrl_type == CTRL_END);
  assign is_data = take & ~in_ctrl;

  // FLOW CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      xoff_received <= 1'b0;
    end else if (take_ctrl) begin
      xoff_received <= in_data[CTRL_XOFF_BIT];
    end
  end

  // CRC CHECK PIPELINE
  // Stage one forms the terms of the four quarters of each data word taken from
  // the input register, stage two folds them into the running CRC. The end word is compared
  // one cycle after it arrives, when the last data term has been folded.
  localparam int PARTS = 4;
  localparam int PART_BITS = WORD_BITS / PARTS;

  logic [PARTS-1:0][23:0] part_term;
  logic [PARTS-1:0][23:0] part_term_next;
  logic [WORD_BITS-1:0]   part_data;
  logic [23:0]            data_term;
  logic                   data_term_valid;
  logic [23:0]            received_crc;
  logic [23:0]            crc;
  logic                   crc_load;
  logic                   crc_gated_clk;
  logic                   part_gated_clk;
  logic                   check_pending;
  logic                   crc_match;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_data = '0;
      part_data[p * PART_BITS +: PART_BITS] = in_data[p * PART_BITS +: PART_BITS];
      part_term_next[p] = crc24_data_term(part_data);
    end
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (part_gated_clk)
  );

  always_ff @(posedge part_gated_clk) begin
    part_term <= part_term_next;
  end

  always_ff @(posedge clk) begin
    received_crc <= in_data[CTRL_CRC_LSB +: 24];
  end

  always_comb begin
    data_term = '0;
    for (int p = 0; p < PARTS; p++) begin
      data_term = data_term ^ part_term[p];
    end
  end

  assign crc_load = is_start | data_term_valid;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_gated_clk)
  );

  // A start word wins over a data term still in flight, which belongs to the burst it ends.
  always_ff @(posedge crc_gated_clk) begin
    crc <= is_start ? CRC24_INIT : crc24_state_term(crc) ^ data_term;
  end

  assign crc_match = crc == received_crc;

  // BURST STATE
  state_t     state;
  state_t     state_next;
  logic [3:0] word_count;               // data words of the burst so far
  logic [3:0] word_count_next;
  logic       burst_full;
  logic       room;
  logic       room_after_rewind;
  logic [7:0] free_after_rewind;
  logic       check_good;
  logic       check_bad;
  logic       bad;
  logic       dropped;
  logic       stray;
  logic       start_burst;
  logic       end_burst;

  // A start word in the cycle of a rewind also gets the entries the rewind returns.
  assign free_after_rewind = write_free + 8'(word_count);
  assign room_after_rewind = write_ready & (free_after_rewind >= 8'(BURST_MAX));
  assign room = write_ready & (write_free >= 8'(BURST_MAX));
  assign burst_full = word_count == 4'(BURST_MAX);

  // A burst whose FIFO is flushed before its commit counts as bad, like one cut off
  // in the middle, so that every burst is counted exactly once.
  assign check_good = check_pending & write_ready & crc_match;
  assign check_bad = check_pending & ~(write_ready & crc_match);

  always_comb begin
    state_next = state;
    word_count_next = word_count;
    write_enable = 1'b0;
    write_rewind = check_bad;
    bad = check_bad;
    dropped = 1'b0;
    stray = 1'b0;
    start_burst = 1'b0;
    end_burst = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (is_start) begin
          start_burst = check_bad ? room_after_rewind : room;
        end else if (is_data | is_end) begin
          stray = 1'b1;
        end
      end
      STATE_BURST: begin
        if (~write_ready) begin
          bad = 1'b1;
          if (~is_start) begin
            state_next = is_end ? STATE_IDLE : STATE_DISCARD;
          end
        end else if (is_start) begin
          write_rewind = 1'b1;
          bad = 1'b1;
          start_burst = room_after_rewind;
        end else if (is_data & burst_full) begin
          write_rewind = 1'b1;
          bad = 1'b1;
          state_next = STATE_DISCARD;
        end else if (is_data) begin
          write_enable = 1'b1;
          word_count_next = word_count + 4'd1;
        end else if (is_end & (word_count == 4'd0)) begin
          bad = 1'b1;
          state_next = STATE_IDLE;
        end else if (is_end) begin
          end_burst = 1'b1;
          state_next = STATE_IDLE;
        end
      end
      default: begin
        if (is_start) begin
          start_burst = room;
        end else if (is_end) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
    if (is_start) begin
      dropped = ~start_burst;
      word_count_next = '0;
      state_next = start_burst ? STATE_BURST : STATE_DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      word_count <= '0;
      check_pending <= 1'b0;
      data_term_valid <= 1'b0;
    end else begin
      state <= state_next;
      word_count <= word_count_next;
      check_pending <= end_burst;
      data_term_valid <= write_enable;
    end
  end

  // FIFO WRITE
  assign write_data = in_data;
  assign write_commit = check_good;

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      count_good <= 1'b0;
      count_bad <= 1'b0;
      count_dropped <= 1'b0;
      count_stray <= 1'b0;
    end else begin
      count_good <= check_good;
      count_bad <= bad;
      count_dropped <= dropped;
      count_stray <= stray;
    end
  end

endmodule
