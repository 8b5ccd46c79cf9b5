// In-order merge of results into the host transmit FIFO.
module merge
  import lar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // WINDOW
  output logic [SEQ_BITS-1:0]  head,
  output logic [63:0]          ready_low_select,
  output logic [7:0]           ready_high_select,
  input  logic                 head_ready,
  output logic [63:0]          record_low_select,
  input  logic [7:0][2+TAG_BITS-1:0] record_group,
  output logic                 clear_valid,
  output logic [SEQ_BITS-1:0]  clear_seq,
  output logic                 release_entry,

  // STORES
  output logic                 local_read_enable,
  output logic [SEQ_BITS-1:0]  local_read_address,
  input  logic [WORD_BITS-1:0] local_read_data,
  output logic                 forward_read_enable,
  output logic [TAG_BITS-1:0]  forward_read_address,
  input  logic [WORD_BITS-1:0] forward_read_data,

  // TAG POOL
  output logic                 release_tag_valid,
  output logic [TAG_BITS-1:0]  release_tag,

  // HOST TRANSMIT FIFO
  output logic                 host_tx_fifo_write_enable,
  output logic [WORD_BITS-1:0] host_tx_fifo_write_data,
  input  logic [7:0]           host_tx_fifo_write_free,
  input  logic                 host_tx_fifo_write_ready,

  // EVENTS
  output logic                 result_written,
  output logic                 open_cycle
);

  // HEAD ADVANCE
  // room says that the FIFO keeps a free entry for one more issue, counting the issues still
  // in the pipeline or not yet seen in the free count. It is worked out a cycle ahead for
  // both outcomes of this cycle's issue, from the free count compared in its own register
  // against every value the pending count can take, so the head loop only selects.
  logic                room;
  logic                issue;
  logic [8:0]          free_above;     // free count above 0 to 8
  logic [2:0]          pending;
  logic [2:0]          pending_kept;
  logic [2:0]          pending_issued;
  logic                room_kept;
  logic                room_issued;
  logic [SEQ_BITS-1:0] head_next;
  logic                write_seen;

  assign issue = head_ready & room;
  assign head_next = head + SEQ_BITS'(1);
  assign pending_kept = pending - 3'(write_seen);
  assign pending_issued = pending_kept + 3'd1;
  assign room_kept = free_above[4'(pending)];
  assign room_issued = free_above[4'(pending) + 4'd1];

  always_ff @(posedge clk) begin
    for (int level = 0; level < 9; level++) begin
      free_above[level] <= host_tx_fifo_write_free > 8'(level);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      room <= 1'b0;
      pending <= '0;
    end else begin
      head <= issue ? head_next : head;
      pending <= issue ? pending_issued : pending_kept;
      room <= host_tx_fifo_write_ready & (issue ? room_issued : room_kept);
    end
  end

  // The open cycle event is registered here, so that the head loop does not drive the long
  // wire to the counters.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_cycle <= 1'b0;
    end else begin
      open_cycle <= issue;
    end
  end

  // The head's record is read through one-hot selects that follow the head. The window
  // selects within each group of 64 in the head cycle, the merge among the groups next cycle.
  logic [7:0] record_high_select;

  // A second copy of the selects takes the head's ready flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_low_select <= 64'd1;
      record_high_select <= 8'd1;
      ready_low_select <= 64'd1;
      ready_high_select <= 8'd1;
    end else if (issue) begin
      record_low_select <= {record_low_select[62:0], record_low_select[63]};
      ready_low_select <= {ready_low_select[62:0], ready_low_select[63]};
      if (record_low_select[63]) begin
        record_high_select <= {record_high_select[6:0], record_high_select[7]};
      end
      if (ready_low_select[63]) begin
        ready_high_select <= {ready_high_select[6:0], ready_high_select[7]};
      end
    end
  end

  // STAGE 1: RECORD AND STORE READ
  logic                            stage1_valid;
  logic [SEQ_BITS-1:0]             stage1_seq;
  logic [7:0][2+TAG_BITS-1:0]      stage1_group;
  logic [7:0]                      stage1_high_select;
  logic [2+TAG_BITS-1:0]           stage1_record;
  logic [1:0]                      stage1_kind;
  logic [TAG_BITS-1:0]             stage1_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_seq <= head;
    stage1_group <= record_group;
    stage1_high_select <= record_high_select;
  end

  always_comb begin
    stage1_record = '0;
    for (int high = 0; high < 8; high++) begin
      stage1_record = stage1_record | (stage1_group[high] & {(2+TAG_BITS){stage1_high_select[high]}});
    end
  end

  assign stage1_kind = stage1_record[2+TAG_BITS-1 -: 2];
  assign stage1_tag = stage1_record[TAG_BITS-1:0];

  assign clear_valid = stage1_valid;
  assign clear_seq = stage1_seq;
  assign local_read_enable = stage1_valid & (stage1_kind == KIND_LOCAL);
  assign local_read_address = stage1_seq;
  assign forward_read_enable = stage1_valid & (stage1_kind == KIND_FORWARD);
  assign forward_read_address = stage1_tag;

  // STAGE 2: RESULT SELECT
  logic                 stage2_valid;
  logic [1:0]           stage2_kind;
  logic [TAG_BITS-1:0]  stage2_tag;
  logic [WORD_BITS-1:0] result;
  logic [7:0]           error_status;
  logic                 result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind <= stage1_kind;
    stage2_tag <= stage1_tag;
  end

  assign error_status = (stage2_kind == KIND_REJECTED) ? STATUS_REJECTED : STATUS_NO_MATCH;

  always_comb begin
    case (stage2_kind)
      KIND_LOCAL:   result = local_read_data;
      KIND_FORWARD: result = forward_read_data;
      default:      result = {error_status, stage2_tag, {RESULT_TAG_LSB{1'b0}}};
    endcase
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    host_tx_fifo_write_data <= result;
  end

  // STAGE 3: HOST FIFO WRITE
  logic                stage3_valid;
  logic                stage3_forward;
  logic [TAG_BITS-1:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      write_seen <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      write_seen <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_forward <= stage2_kind == KIND_FORWARD;
    stage3_tag <= stage2_tag;
  end

  // A result offered while the FIFO is in its reset handshake is lost with the FIFO contents.
  assign host_tx_fifo_write_enable = stage3_valid & host_tx_fifo_write_ready;
  assign result_written = host_tx_fifo_write_enable;
  assign release_entry = stage3_valid;
  assign release_tag_valid = stage3_valid & stage3_forward;
  assign release_tag = stage3_tag;

endmodule
