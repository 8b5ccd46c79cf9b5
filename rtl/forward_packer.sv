// Packs forwarded requests into downstream words and writes their tag table entries.
module forward_packer
  import lar_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // ALLOCATION
  input  logic [1:0]            alloc_forward,
  input  logic [WORD_BITS-1:0]  alloc_word,
  input  logic [TAG_BITS-1:0]   slot0_tag,
  input  logic [TAG_BITS-1:0]   slot1_tag,
  input  logic [SEQ_BITS-1:0]   slot0_seq,
  input  logic [SEQ_BITS-1:0]   slot1_seq,

  // DOWNSTREAM TRANSMIT FIFO
  output logic                  dn_tx_fifo_write_enable,
  output logic [WORD_BITS-1:0]  dn_tx_fifo_write_data,
  input  logic                  dn_tx_fifo_write_ready,
  output logic [7:0]            write_position,

  // TAG TABLE, ONE WRITE PORT PER BANK
  output logic [1:0]                         tag_table_write_enable,
  output logic [1:0][TAG_BITS-2:0]           tag_table_write_address,
  output logic [1:0][TAG_BITS+SEQ_BITS-1:0]  tag_table_write_entry,

  // EVENTS
  output logic [1:0]            forwarded
);

  // DOWNSTREAM WORD
  logic [SLOT_BITS-1:0] slot0_out;
  logic [SLOT_BITS-1:0] slot1_out;
  logic [WORD_BITS-1:0] packed_word;
  logic                 word_clk;
  logic                 word_valid;
  logic                 word_pair;

  assign slot0_out = {alloc_word[127:120], slot0_tag, alloc_word[111:0]};
  assign slot1_out = {alloc_word[255:248], slot1_tag, alloc_word[239:128]};
  assign packed_word = {(&alloc_forward) ? slot1_out : {SLOT_BITS{1'b0}}, alloc_forward[0] ? slot0_out : slot1_out};

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (|alloc_forward),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    dn_tx_fifo_write_data <= packed_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= |alloc_forward;
    end
  end

  always_ff @(posedge clk) begin
    word_pair <= &alloc_forward;
  end

  // A word offered while the FIFO is in its reset handshake is lost, and its requests time out.
  assign dn_tx_fifo_write_enable = word_valid & dn_tx_fifo_write_ready;

  // Write position, modulo 256 as the FIFO counts it, restarting with the FIFO after a flush.
  // It follows the FIFO one cycle late, from registered copies of the write and the ready,
  // which keeps the FIFO's ready off the adder. Timed-out requests were written long before.
  logic position_ready;
  logic position_write;
  logic position_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_ready <= 1'b0;
      position_write <= 1'b0;
    end else begin
      position_ready <= dn_tx_fifo_write_ready;
      position_write <= dn_tx_fifo_write_enable;
    end
  end

  // The forwarded count takes its event from the same registers.
  assign forwarded = position_write ? {position_pair, ~position_pair} : 2'b00;

  always_ff @(posedge clk) begin
    position_pair <= word_pair;
  end

  always_ff @(posedge clk) begin
    if (reset | ~position_ready) begin
      write_position <= '0;
    end else begin
      write_position <= write_position + 8'(position_write);
    end
  end

  // TAG TABLE ENTRIES
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic from_slot0;
    logic from_slot1;

    assign from_slot0 = alloc_forward[0] & (slot0_tag[0] == 1'(bank));
    assign from_slot1 = alloc_forward[1] & (slot1_tag[0] == 1'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        tag_table_write_enable[bank] <= 1'b0;
      end else begin
        tag_table_write_enable[bank] <= from_slot0 | from_slot1;
      end
    end

    always_ff @(posedge clk) begin
      tag_table_write_address[bank] <= from_slot0 ? slot0_tag[TAG_BITS-1:1] : slot1_tag[TAG_BITS-1:1];
      tag_table_write_entry[bank] <= from_slot0 ? {alloc_word[119:112], slot0_seq} : {alloc_word[247:240], slot1_seq};
    end
  end

  // CHECKS
  pair_in_two_banks: assert property (@(posedge clk) disable iff (reset)
    !(&alloc_forward) || (slot0_tag[0] != slot1_tag[0]));

endmodule
