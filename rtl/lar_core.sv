// Core clock domain of the router, from the upstream receive FIFO to both transmit FIFOs.
module lar_core
  import lar_pkg::*;
#(
  parameter int RANGE_ENTRIES = 64,
  parameter int QUEUE_DEPTH   = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // UPSTREAM RECEIVE FIFO
  output logic                 up_rx_fifo_read_enable,
  input  logic                 up_rx_fifo_read_valid,
  input  logic [WORD_BITS-1:0] up_rx_fifo_read_data,
  input  logic [7:0]           up_rx_fifo_read_count,
  input  logic                 up_rx_fifo_read_ready,

  // DOWNSTREAM RECEIVE FIFO
  output logic                 dn_rx_fifo_read_enable,
  input  logic                 dn_rx_fifo_read_valid,
  input  logic [WORD_BITS-1:0] dn_rx_fifo_read_data,
  input  logic [7:0]           dn_rx_fifo_read_count,
  input  logic                 dn_rx_fifo_read_ready,

  // HOST TRANSMIT FIFO
  output logic                 host_tx_fifo_write_enable,
  output logic [WORD_BITS-1:0] host_tx_fifo_write_data,
  input  logic [7:0]           host_tx_fifo_write_free,
  input  logic                 host_tx_fifo_write_ready,

  // DOWNSTREAM TRANSMIT FIFO
  output logic                 dn_tx_fifo_write_enable,
  output logic [WORD_BITS-1:0] dn_tx_fifo_write_data,
  input  logic [7:0]           dn_tx_fifo_write_free,
  input  logic                 dn_tx_fifo_write_ready,
  input  logic [7:0]           dn_tx_fifo_write_read_count,

  // XOFF REQUESTS
  output logic                 up_xoff_request,
  output logic                 dn_xoff_request,

  // SEARCH ENGINE
  output logic                 se_req_valid,
  output logic [15:0]          se_req_seq,
  output logic [WORD_BITS-1:0] se_req_data,
  input  logic                 se_req_ready,
  input  logic                 se_rsp_valid,
  input  logic [15:0]          se_rsp_seq,
  input  logic [WORD_BITS-1:0] se_rsp_data,
  output logic                 se_rsp_ready,

  // CONFIGURATION
  input  logic [6:0]           xoff_level,
  input  logic [15:0]          tick_period,
  input  logic [3:0]           timeout,
  input  logic [15:0]          drain_cycles,

  // RANGE TABLE ACCESS
  input  logic [6:0]           range_index,
  input  logic [23:0]          range_low,
  input  logic [23:0]          range_high,
  input  logic [1:0]           range_action,
  input  logic                 range_valid,
  input  logic                 range_commit_toggle,
  output logic [23:0]          entry_low,
  output logic [23:0]          entry_high,
  output logic [1:0]           entry_action,
  output logic                 entry_valid,

  // COUNTERS AND STATUS
  input  logic                 perf_snapshot_toggle,
  output logic [11*32-1:0]     core_counters,
  output logic                 drain_active
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_BITS = TAG_BITS + SEQ_BITS;

  // DRAIN TIME AFTER RESET
  // The engine interface and the matcher get copies of the flag of their own, to be placed
  // next to them.
  logic [15:0] drain_left;
  logic        drain_engine;
  logic        drain_matcher;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_left <= drain_cycles;
      drain_active <= 1'b1;
      drain_engine <= 1'b1;
      drain_matcher <= 1'b1;
    end else begin
      drain_active <= drain_left != 16'd0;
      drain_engine <= drain_left != 16'd0;
      drain_matcher <= drain_left != 16'd0;
      if (drain_left != 16'd0) begin
        drain_left <= drain_left - 16'd1;
      end
    end
  end

  // XOFF REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      up_xoff_request <= 1'b0;
      dn_xoff_request <= 1'b0;
    end else begin
      up_xoff_request <= up_rx_fifo_read_count > {1'b0, xoff_level};
      dn_xoff_request <= dn_rx_fifo_read_count > {1'b0, xoff_level};
    end
  end

  // RANGE TABLE AND CLASSIFIER
  logic [RANGE_ENTRIES*24-1:0] table_low;
  logic [RANGE_ENTRIES*24-1:0] table_high;
  logic [RANGE_ENTRIES*2-1:0]  table_action;
  logic [RANGE_ENTRIES-1:0]    table_valid;
  logic                        class_valid;
  logic [WORD_BITS-1:0]        class_word;
  logic [1:0]                  class_used;
  logic [3:0]                  class_kind;

  range_table #(.ENTRIES(RANGE_ENTRIES)) u_range_table (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .commit_toggle (range_commit_toggle),
    .commit_index  (range_index),
    .commit_low    (range_low),
    .commit_high   (range_high),
    .commit_action (range_action),
    .commit_valid  (range_valid),
    .entry_index   (range_index),
    .entry_low     (entry_low),
    .entry_high    (entry_high),
    .entry_action  (entry_action),
    .entry_valid   (entry_valid),
    .table_low     (table_low),
    .table_high    (table_high),
    .table_action  (table_action),
    .table_valid   (table_valid)
  );

  classifier #(.ENTRIES(RANGE_ENTRIES)) u_classifier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (up_rx_fifo_read_valid),
    .in_word      (up_rx_fifo_read_data),
    .table_low    (table_low),
    .table_high   (table_high),
    .table_action (table_action),
    .table_valid  (table_valid),
    .out_valid    (class_valid),
    .out_word     (class_word),
    .out_used     (class_used),
    .out_kind     (class_kind)
  );

  // ALLOCATION
  logic [1:0]          alloc_used;
  logic [1:0]          alloc_local;
  logic [1:0]          alloc_forward;
  logic [1:0]          alloc_reject;
  logic [TAG_BITS-1:0] slot0_tag;
  logic [TAG_BITS-1:0] slot1_tag;
  logic [SEQ_BITS-1:0] slot0_seq;
  logic [SEQ_BITS-1:0] slot1_seq;
  logic [15:0]         record_tags;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [1:0] kind;

    assign kind = class_kind[2*slot +: 2];
    assign alloc_used[slot] = class_valid & class_used[slot];
    assign alloc_local[slot] = alloc_used[slot] & (kind == KIND_LOCAL);
    assign alloc_forward[slot] = alloc_used[slot] & (kind == KIND_FORWARD);
    assign alloc_reject[slot] = alloc_used[slot] & kind[1];
  end

  // A forward's record keeps the router tag, every other record the host tag.
  assign record_tags[7:0] = alloc_forward[0] ? slot0_tag : class_word[SLOT_TAG_LSB +: TAG_BITS];
  assign record_tags[15:8] = alloc_forward[1] ? slot1_tag : class_word[SLOT_BITS+SLOT_TAG_LSB +: TAG_BITS];

  // ADMISSION
  logic [SEQ_BITS:0]   window_free;
  logic [QUEUE_BITS:0] queue_free;
  logic [1:0][7:0]     bank_free;

  admission #(
    .CLASSIFY_STAGES (CLASSIFY_STAGES),
    .QUEUE_BITS      (QUEUE_BITS)
  ) u_admission (
    .clk                    (clk),
    .reset                  (reset),
    .drain_active           (drain_active),
    .up_rx_fifo_read_enable (up_rx_fifo_read_enable),
    .up_rx_fifo_read_count  (up_rx_fifo_read_count),
    .up_rx_fifo_read_ready  (up_rx_fifo_read_ready),
    .window_free            (window_free),
    .queue_free             (queue_free),
    .bank_free              (bank_free),
    .dn_tx_fifo_write_free  (dn_tx_fifo_write_free),
    .dn_tx_fifo_write_ready (dn_tx_fifo_write_ready)
  );

  // REORDER WINDOW
  logic [SEQ_BITS-1:0] head;
  logic                head_ready;
  logic [63:0]         merge_low_select;
  logic [63:0]         ready_low_select;
  logic [7:0]          ready_high_select;
  logic [7:0][2+TAG_BITS-1:0] merge_group;
  logic                clear_valid;
  logic [SEQ_BITS-1:0] clear_seq;
  logic                release_entry;
  logic [1:0][63:0]    engine_low_select;
  logic [7:0]          engine_group_written;
  logic                engine_set_valid;
  logic [SEQ_BITS-1:0] engine_set_seq;
  logic                response_set_valid;
  logic [SEQ_BITS-1:0] response_set_seq;

  reorder_window u_reorder_window (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .alloc_used           (alloc_used),
    .alloc_kind           (class_kind),
    .alloc_tag            (record_tags),
    .slot0_seq            (slot0_seq),
    .slot1_seq            (slot1_seq),
    .free_entries         (window_free),
    .release_entry        (release_entry),
    .head                 (head),
    .ready_low_select     (ready_low_select),
    .ready_high_select    (ready_high_select),
    .head_ready           (head_ready),
    .merge_low_select     (merge_low_select),
    .merge_group          (merge_group),
    .clear_valid          (clear_valid),
    .clear_seq            (clear_seq),
    .engine_low_select    (engine_low_select),
    .engine_group_written (engine_group_written),
    .engine_set_valid     (engine_set_valid),
    .engine_set_seq       (engine_set_seq),
    .response_set_valid   (response_set_valid),
    .response_set_seq     (response_set_seq)
  );

  // TAG POOL
  logic [15:0]         lookup_high_select;
  logic [15:0]         lookup_low_select;
  logic                lookup_awaiting;
  logic                expired_valid;
  logic [TAG_BITS-1:0] expired_tag;
  logic                claim_valid;
  logic                claim_timeout;
  logic [TAG_BITS-1:0] claim_tag;
  logic                release_tag_valid;
  logic [TAG_BITS-1:0] release_tag;
  logic [7:0]          dn_write_position;

  tag_pool u_tag_pool (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .tick_period        (tick_period),
    .timeout            (timeout),
    .alloc_forward      (alloc_forward),
    .slot0_tag          (slot0_tag),
    .slot1_tag          (slot1_tag),
    .bank_free          (bank_free),
    .lookup_high_select (lookup_high_select),
    .lookup_low_select  (lookup_low_select),
    .lookup_awaiting    (lookup_awaiting),
    .expired_valid      (expired_valid),
    .expired_tag        (expired_tag),
    .claim_valid        (claim_valid),
    .claim_timeout      (claim_timeout),
    .claim_tag          (claim_tag),
    .release_valid      (release_tag_valid),
    .release_tag        (release_tag),
    .write_position     (dn_write_position),
    .read_count         (dn_tx_fifo_write_read_count),
    .fifo_ready         (dn_tx_fifo_write_ready)
  );

  // TAG TABLE, BANK BY TAG LSB
  logic [1:0]                 tag_table_write_enable;
  logic [1:0][TAG_BITS-2:0]   tag_table_write_address;
  logic [1:0][ENTRY_BITS-1:0] tag_table_write_entry;
  logic [1:0]                 tag_table_read_enable;
  logic [TAG_BITS-2:0]        tag_table_read_address;
  logic [1:0][ENTRY_BITS-1:0] tag_table_read_entry;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_tag_table
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_word;    // entry in the low bits, the rest written as zero
    /* verilator lint_on UNUSEDSIGNAL */

    sram_128x64_2clk u_tag_table (
      .write_clk     (clk),
      .write_enable  (tag_table_write_enable[bank]),
      .write_address (tag_table_write_address[bank]),
      .write_data    ({{(64-ENTRY_BITS){1'b0}}, tag_table_write_entry[bank]}),
      .read_clk      (clk),
      .read_enable   (tag_table_read_enable[bank]),
      .read_address  (tag_table_read_address),
      .read_data     (read_word)
    );

    assign tag_table_read_entry[bank] = read_word[ENTRY_BITS-1:0];
  end

  // ENGINE INTERFACE AND LOCAL STORE
  logic                 local_write_enable;
  logic [SEQ_BITS-1:0]  local_write_address;
  logic [WORD_BITS-1:0] local_write_data;
  logic                 local_read_enable;
  logic [SEQ_BITS-1:0]  local_read_address;
  logic [WORD_BITS-1:0] local_read_data;
  logic                 local_sent;
  logic                 engine_dropped;

  engine_if #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_engine_if (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .drain_active         (drain_engine),
    .push_local           (alloc_local),
    .alloc_word           (class_word),
    .slot0_seq            (slot0_seq),
    .slot1_seq            (slot1_seq),
    .queue_free           (queue_free),
    .se_req_valid         (se_req_valid),
    .se_req_seq           (se_req_seq),
    .se_req_data          (se_req_data),
    .se_req_ready         (se_req_ready),
    .se_rsp_valid         (se_rsp_valid),
    .se_rsp_seq           (se_rsp_seq),
    .se_rsp_data          (se_rsp_data),
    .se_rsp_ready         (se_rsp_ready),
    .lookup_low_select    (engine_low_select),
    .lookup_group_written (engine_group_written),
    .accepted_valid       (engine_set_valid),
    .accepted_seq         (engine_set_seq),
    .store_write_enable   (local_write_enable),
    .store_write_address  (local_write_address),
    .store_write_data     (local_write_data),
    .request_sent         (local_sent),
    .result_dropped       (engine_dropped)
  );

  result_store #(.ROWS(4)) u_local_store (
    .clk           (clk),
    .write_enable  (local_write_enable),
    .write_address (local_write_address),
    .write_data    (local_write_data),
    .read_enable   (local_read_enable),
    .read_address  (local_read_address),
    .read_data     (local_read_data)
  );

  // FORWARD PACKER
  logic [1:0] forwarded;

  forward_packer u_forward_packer (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .alloc_forward           (alloc_forward),
    .alloc_word              (class_word),
    .slot0_tag               (slot0_tag),
    .slot1_tag               (slot1_tag),
    .slot0_seq               (slot0_seq),
    .slot1_seq               (slot1_seq),
    .dn_tx_fifo_write_enable (dn_tx_fifo_write_enable),
    .dn_tx_fifo_write_data   (dn_tx_fifo_write_data),
    .dn_tx_fifo_write_ready  (dn_tx_fifo_write_ready),
    .write_position          (dn_write_position),
    .tag_table_write_enable  (tag_table_write_enable),
    .tag_table_write_address (tag_table_write_address),
    .tag_table_write_entry   (tag_table_write_entry),
    .forwarded               (forwarded)
  );

  // RESPONSE MATCHER AND FORWARDED STORE
  logic                 forward_write_enable;
  logic [TAG_BITS-1:0]  forward_write_address;
  logic [WORD_BITS-1:0] forward_write_data;
  logic                 forward_read_enable;
  logic [TAG_BITS-1:0]  forward_read_address;
  logic [WORD_BITS-1:0] forward_read_data;
  logic                 unknown_response;
  logic                 timeout_made;

  response_matcher u_response_matcher (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .drain_active           (drain_matcher),
    .dn_rx_fifo_read_enable (dn_rx_fifo_read_enable),
    .dn_rx_fifo_read_valid  (dn_rx_fifo_read_valid),
    .dn_rx_fifo_read_data   (dn_rx_fifo_read_data),
    .dn_rx_fifo_read_count  (dn_rx_fifo_read_count),
    .dn_rx_fifo_read_ready  (dn_rx_fifo_read_ready),
    .lookup_high_select     (lookup_high_select),
    .lookup_low_select      (lookup_low_select),
    .lookup_awaiting        (lookup_awaiting),
    .expired_valid          (expired_valid),
    .expired_tag            (expired_tag),
    .claim_valid            (claim_valid),
    .claim_timeout          (claim_timeout),
    .claim_tag              (claim_tag),
    .tag_table_read_enable  (tag_table_read_enable),
    .tag_table_read_address (tag_table_read_address),
    .tag_table_read_entry   (tag_table_read_entry),
    .store_write_enable     (forward_write_enable),
    .store_write_address    (forward_write_address),
    .store_write_data       (forward_write_data),
    .ready_set_valid        (response_set_valid),
    .ready_set_seq          (response_set_seq),
    .response_dropped       (unknown_response),
    .timeout_made           (timeout_made)
  );

  result_store #(.ROWS(2)) u_forward_store (
    .clk           (clk),
    .write_enable  (forward_write_enable),
    .write_address (forward_write_address),
    .write_data    (forward_write_data),
    .read_enable   (forward_read_enable),
    .read_address  (forward_read_address),
    .read_data     (forward_read_data)
  );

  // MERGE
  logic merge_result;
  logic merge_open;

  merge u_merge (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .head                      (head),
    .ready_low_select          (ready_low_select),
    .ready_high_select         (ready_high_select),
    .head_ready                (head_ready),
    .record_low_select         (merge_low_select),
    .record_group              (merge_group),
    .clear_valid               (clear_valid),
    .clear_seq                 (clear_seq),
    .release_entry             (release_entry),
    .local_read_enable         (local_read_enable),
    .local_read_address        (local_read_address),
    .local_read_data           (local_read_data),
    .forward_read_enable       (forward_read_enable),
    .forward_read_address      (forward_read_address),
    .forward_read_data         (forward_read_data),
    .release_tag_valid         (release_tag_valid),
    .release_tag               (release_tag),
    .host_tx_fifo_write_enable (host_tx_fifo_write_enable),
    .host_tx_fifo_write_data   (host_tx_fifo_write_data),
    .host_tx_fifo_write_free   (host_tx_fifo_write_free),
    .host_tx_fifo_write_ready  (host_tx_fifo_write_ready),
    .result_written            (merge_result),
    .open_cycle                (merge_open)
  );

  // COUNTERS
  core_counters u_core_counters (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .requests             ({alloc_used[0] & alloc_used[1], alloc_used[0] ^ alloc_used[1]}),
    .local_sent           (local_sent),
    .forwarded            (forwarded),
    .rejected             ({alloc_reject[0] & alloc_reject[1], alloc_reject[0] ^ alloc_reject[1]}),
    .unknown_response     (unknown_response),
    .engine_dropped       (engine_dropped),
    .timeout_made         (timeout_made),
    .merge_result         (merge_result),
    .merge_open           (merge_open),
    .perf_snapshot_toggle (perf_snapshot_toggle),
    .core_counters        (core_counters)
  );

  // CHECKS
  // Results are marked ready a cycle after their store write, so the merge never reads an
  // entry in the cycle it is written.
  local_store_read_after_write: assert property (@(posedge clk) disable iff (reset)
    !(local_write_enable && local_read_enable && local_write_address == local_read_address));
  forward_store_read_after_write: assert property (@(posedge clk) disable iff (reset)
    !(forward_write_enable && forward_read_enable && forward_write_address == forward_read_address));
  upstream_read_expected: assert property (@(posedge clk) disable iff (reset)
    !up_rx_fifo_read_valid || $past(up_rx_fifo_read_enable));

endmodule
