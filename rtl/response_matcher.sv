// Matches downstream responses and timeouts to their tags and origin sequences.
module response_matcher
  import lar_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           drain_active,

  // DOWNSTREAM RECEIVE FIFO
  output logic                           dn_rx_fifo_read_enable,
  input  logic                           dn_rx_fifo_read_valid,
  input  logic [WORD_BITS-1:0]           dn_rx_fifo_read_data,
  input  logic [7:0]                     dn_rx_fifo_read_count,
  input  logic                           dn_rx_fifo_read_ready,

  // TAG POOL
  output logic [15:0]                    lookup_high_select,
  output logic [15:0]                    lookup_low_select,
  input  logic                           lookup_awaiting,
  input  logic                           expired_valid,
  input  logic [TAG_BITS-1:0]            expired_tag,
  output logic                           claim_valid,
  output logic                           claim_timeout,
  output logic [TAG_BITS-1:0]            claim_tag,

  // TAG TABLE
  output logic [1:0]                     tag_table_read_enable,
  output logic [TAG_BITS-2:0]            tag_table_read_address,
  input  logic [1:0][TAG_BITS+SEQ_BITS-1:0] tag_table_read_entry,

  // FORWARDED STORE
  output logic                           store_write_enable,
  output logic [TAG_BITS-1:0]            store_write_address,
  output logic [WORD_BITS-1:0]           store_write_data,

  // WINDOW
  output logic                           ready_set_valid,
  output logic [SEQ_BITS-1:0]            ready_set_seq,

  // EVENTS
  output logic                           response_dropped,
  output logic                           timeout_made
);

  // FIFO READ
  logic read_allowed;

  assign dn_rx_fifo_read_enable = read_allowed & dn_rx_fifo_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_allowed <= 1'b0;
    end else begin
      read_allowed <= dn_rx_fifo_read_ready & (dn_rx_fifo_read_count > {7'd0, dn_rx_fifo_read_enable});
    end
  end

  // RESPONSE REGISTER
  // The word comes straight from the FIFO's memories, so its tag is registered before the
  // 256-way lookup, also as one-hot selects of its two halves. The payload follows in two
  // registers, one for each cycle to the store.
  logic                      word_clk;
  logic                      response_valid;
  logic [TAG_BITS-1:0]       response_tag;
  logic [7:0]                word_status;
  logic [RESULT_TAG_LSB-1:0] word_payload;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= dn_rx_fifo_read_valid;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (dn_rx_fifo_read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    response_tag <= dn_rx_fifo_read_data[RESULT_TAG_LSB +: TAG_BITS];
    lookup_high_select <= 16'd1 << dn_rx_fifo_read_data[RESULT_TAG_LSB+4 +: 4];
    lookup_low_select <= 16'd1 << dn_rx_fifo_read_data[RESULT_TAG_LSB +: 4];
    word_status <= dn_rx_fifo_read_data[RESULT_STATUS_LSB +: 8];
    word_payload <= dn_rx_fifo_read_data[RESULT_TAG_LSB-1:0];
  end

  // CLAIM
  // A claim reaches the tag pool one cycle later and the expired search sees it one more
  // cycle after that, so both are compared here against the claims still on their way.
  logic                response_claim;
  logic                timeout_claim;
  logic                expired_stale;
  logic                older_claim_valid;
  logic [TAG_BITS-1:0] older_claim_tag;
  logic [TAG_BITS-1:0] table_tag;

  assign response_claim = response_valid
                        & ~drain_active
                        & lookup_awaiting
                        & ~(claim_valid & (claim_tag == response_tag));
  assign expired_stale = (claim_valid & (claim_tag == expired_tag))
                       | (older_claim_valid & (older_claim_tag == expired_tag));
  assign timeout_claim = ~response_valid & expired_valid & ~expired_stale;

  // Events are registered here, off the long wires to the counters.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_dropped <= 1'b0;
      timeout_made <= 1'b0;
    end else begin
      response_dropped <= response_valid & ~response_claim;
      timeout_made <= timeout_claim;
    end
  end

  // Timeouts take the tag table port only in cycles without a response word.
  assign table_tag = response_valid ? response_tag : expired_tag;
  assign tag_table_read_address = table_tag[TAG_BITS-1:1];
  assign tag_table_read_enable[0] = (response_valid | expired_valid) & ~table_tag[0];
  assign tag_table_read_enable[1] = (response_valid | expired_valid) & table_tag[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= response_claim | timeout_claim;
    end
  end

  always_ff @(posedge clk) begin
    claim_timeout <= timeout_claim;
    claim_tag <= table_tag;
  end

  // RESPONSE PAYLOAD AT THE CLAIM
  logic                      response_clk;
  logic [7:0]                response_status;
  logic [RESULT_TAG_LSB-1:0] response_payload;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status <= word_status;
    response_payload <= word_payload;
  end

  // FORWARDED STORE WRITE
  // The host tag passes from the tag table output through one select into the store's write
  // data. This macro to macro path is short only while the two memories are placed together.
  logic [TAG_BITS+SEQ_BITS-1:0] table_entry;
  logic [TAG_BITS-1:0]          host_tag;
  logic [SEQ_BITS-1:0]          origin_seq;

  assign table_entry = tag_table_read_entry[claim_tag[0]];
  assign host_tag = table_entry[SEQ_BITS +: TAG_BITS];
  assign origin_seq = table_entry[SEQ_BITS-1:0];

  assign store_write_enable = claim_valid;
  assign store_write_address = claim_tag;
  assign store_write_data = {claim_timeout ? STATUS_TIMEOUT : response_status,
                             host_tag,
                             response_payload & {RESULT_TAG_LSB{~claim_timeout}}};

  // READY ONE CYCLE AFTER THE STORE WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      older_claim_valid <= 1'b0;
    end else begin
      older_claim_valid <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    older_claim_tag <= claim_tag;
    ready_set_seq <= origin_seq;
  end

  assign ready_set_valid = older_claim_valid;

endmodule
