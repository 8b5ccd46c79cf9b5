// Transmit framer: sends the crossing FIFO's words as link bursts between idle words.
module tx_framer
  import lar_pkg::*;
  import crc24_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // CROSSING FIFO READ SIDE
  output logic                 read_enable,
  input  logic                 read_valid,
  input  logic [WORD_BITS-1:0] read_data,
  input  logic [7:0]           read_count,
  input  logic                 read_ready,

  // LINK
  output logic                 tx_valid,
  output logic                 tx_ctrl,
  output logic [WORD_BITS-1:0] tx_data,
  input  logic                 tx_ready,

  // FLOW CONTROL AND EVENTS
  input  logic                 xoff_to_send,
  input  logic                 pause,
  output logic                 count_burst,
  output logic                 count_word
);

  localparam int PARTS = 8;
  localparam int PART_BITS = WORD_BITS / PARTS;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_END
  } state_t;

  // The output register is the second stage of a two-word pipeline whose first
  // stage is the macro output. The macro holds a popped word until the next pop,
  // so one pop is issued for every data word that moves into the output register.
  state_t     state;
  logic [3:0] words_to_send;
  logic [3:0] words_to_read;
  logic       advance;
  logic       can_start;
  logic [3:0] burst_words;
  logic       send_start;
  logic       send_data;
  logic       send_end;
  logic       abort;
  logic       cut;                      // FIFO flushed during this burst
  logic       valid_held;

  assign advance = ~valid_held | tx_ready;
  assign can_start = valid_held & read_ready & (read_count != 8'd0) & ~pause;
  assign burst_words = (read_count >= 8'(BURST_MAX)) ? 4'(BURST_MAX) : read_count[3:0];

  // NEXT WORD
  always_comb begin
    send_start = 1'b0;
    send_data = 1'b0;
    send_end = 1'b0;
    abort = 1'b0;
    read_enable = 1'b0;
    case (state)
      STATE_IDLE: begin
        send_start = can_start;
        read_enable = advance & can_start;
      end
      STATE_DATA: begin
        abort = cut | ~read_ready;
        send_end = abort;
        send_data = ~abort;
        read_enable = advance & ~abort & (words_to_read != 4'd0);
      end
      default: begin
        send_end = 1'b1;
      end
    endcase
  end

  // BURST STATE
  // A flush stays remembered until the burst has ended, because the FIFO may be
  // ready again, with other words, before a stalled link takes the end word.
  always_ff @(posedge clk) begin
    if (reset | (state != STATE_DATA)) begin
      cut <= 1'b0;
    end else if (~read_ready) begin
      cut <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      words_to_send <= '0;
      words_to_read <= '0;
    end else if (advance) begin
      if (send_start) begin
        state <= STATE_DATA;
        words_to_send <= burst_words;
        words_to_read <= burst_words - 4'd1;
      end else if (send_data) begin
        state <= (words_to_send == 4'd1) ? STATE_END : STATE_DATA;
        words_to_send <= words_to_send - 4'd1;
        words_to_read <= words_to_read - 4'(read_enable);
      end else begin
        state <= STATE_IDLE;
      end
    end
  end

  // CRC PIPELINE
  // Stage one takes the terms of eight slices of each popped word straight from
  // the macro output, stage two folds them into the CRC once the word has moved
  // into the output register. The end word takes the folded value from the fold
  // logic itself, one cycle before the register has it, so that it can follow
  // the last data word directly.
  logic [PARTS-1:0][23:0] part_term;
  logic [PARTS-1:0][23:0] part_term_next;
  logic [WORD_BITS-1:0]   part_data;
  logic                   term_valid;
  logic [23:0]            word_term;
  logic [23:0]            crc;
  logic [23:0]            crc_folded;
  logic [23:0]            crc_current;
  logic                   crc_init;
  logic                   crc_load;
  logic                   crc_gated_clk;
  logic                   part_gated_clk;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_data = '0;
      part_data[p * PART_BITS +: PART_BITS] = read_data[p * PART_BITS +: PART_BITS];
      part_term_next[p] = crc24_data_term(part_data);
    end
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (part_gated_clk)
  );

  always_ff @(posedge part_gated_clk) begin
    part_term <= part_term_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= advance & send_data;
    end
  end

  always_comb begin
    word_term = '0;
    for (int p = 0; p < PARTS; p++) begin
      word_term = word_term ^ part_term[p];
    end
  end

  assign crc_folded = crc24_state_term(crc) ^ word_term;
  assign crc_current = term_valid ? crc_folded : crc;
  assign crc_init = advance & send_start;
  assign crc_load = crc_init | term_valid;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_gated_clk)
  );

  always_ff @(posedge crc_gated_clk) begin
    crc <= crc_init ? CRC24_INIT : crc_folded;
  end

  // OUTPUT REGISTERS
  logic [WORD_BITS-1:0] control_word;
  logic                 output_gated_clk;

  always_comb begin
    control_word = '0;
    control_word[CTRL_XOFF_BIT] = xoff_to_send;
    if (send_start) begin
      control_word[CTRL_TYPE_LSB +: 2] = CTRL_START;
    end else if (send_end) begin
      control_word[CTRL_TYPE_LSB +: 2] = CTRL_END;
      control_word[CTRL_CRC_LSB +: 24] = crc_current ^ {24{abort}};
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    tx_ctrl <= ~send_data;
    tx_data <= send_data ? read_data : control_word;
  end

  // Valid rises once the FIFO handshake is complete and stays up until the next reset. The port is low from
  // the edge at which the domain enters reset, a cycle before the reset clears the register.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_held <= 1'b0;
    end else begin
      valid_held <= valid_held | read_ready;
    end
  end

  assign tx_valid = valid_held & ~reset;

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      count_burst <= 1'b0;
      count_word <= 1'b0;
    end else begin
      count_burst <= valid_held & tx_ready & tx_ctrl & (tx_data[CTRL_TYPE_LSB +: 2] == CTRL_START);
      count_word <= valid_held & tx_ready & ~tx_ctrl;
    end
  end

endmodule
