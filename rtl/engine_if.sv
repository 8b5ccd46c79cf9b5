// Interface to the local search engine.
module engine_if
  import lar_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int QUEUE_BITS  = $clog2(QUEUE_DEPTH)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 drain_active,

  // ALLOCATION
  input  logic [1:0]           push_local,
  input  logic [WORD_BITS-1:0] alloc_word,
  input  logic [SEQ_BITS-1:0]  slot0_seq,
  input  logic [SEQ_BITS-1:0]  slot1_seq,
  output logic [QUEUE_BITS:0]  queue_free,

  // SEARCH ENGINE
  output logic                 se_req_valid,
  output logic [15:0]          se_req_seq,
  output logic [WORD_BITS-1:0] se_req_data,
  input  logic                 se_req_ready,
  input  logic                 se_rsp_valid,
  input  logic [15:0]          se_rsp_seq,
  input  logic [WORD_BITS-1:0] se_rsp_data,
  output logic                 se_rsp_ready,

  // WINDOW
  output logic [1:0][63:0]     lookup_low_select,
  input  logic [7:0]           lookup_group_written,
  output logic                 accepted_valid,
  output logic [SEQ_BITS-1:0]  accepted_seq,

  // LOCAL STORE
  output logic                 store_write_enable,
  output logic [SEQ_BITS-1:0]  store_write_address,
  output logic [WORD_BITS-1:0] store_write_data,

  // EVENTS
  output logic                 request_sent,
  output logic                 result_dropped
);

  localparam int ENTRY_BITS = SEQ_BITS + SLOT_BITS;

  // LOCAL REQUEST QUEUE
  // The two pushes of one cycle land on neighbouring entries, so each entry takes its data
  // from the port of its own parity.
  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] second_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0]   queue_count;
  logic [1:0]            push_count;
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [ENTRY_BITS-1:0] even_entry;
  logic [ENTRY_BITS-1:0] odd_entry;
  logic                  queue_pop;

  assign push_count = {1'b0, push_local[0]} + {1'b0, push_local[1]};
  assign first_entry = push_local[0] ? {slot0_seq, alloc_word[SLOT_BITS-1:0]} : {slot1_seq, alloc_word[WORD_BITS-1:SLOT_BITS]};
  assign second_entry = {slot1_seq, alloc_word[WORD_BITS-1:SLOT_BITS]};
  assign even_entry = write_pointer[0] ? second_entry : first_entry;
  assign odd_entry = write_pointer[0] ? first_entry : second_entry;
  assign second_pointer = write_pointer + QUEUE_BITS'(1);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic                  entry_load;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_value;

    assign entry_load = ((push_count != 2'd0) & (write_pointer == QUEUE_BITS'(entry)))
                      | ((push_count == 2'd2) & (second_pointer == QUEUE_BITS'(entry)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= (entry % 2 == 0) ? even_entry : odd_entry;
    end

    assign queue_entry[entry] = entry_value;
  end

  // ENGINE REQUEST REGISTERS
  // Two request registers take turns at the port, and a select register names the one shown. The queue pops
  // into a free register on registered state alone, so the engine's ready, which arrives late, reaches only
  // the select copies and the two valid flags and never the loads of the wide registers.
  localparam int SELECT_COPIES = 8;

  logic [1:0]                  held_valid;
  logic [1:0][ENTRY_BITS-1:0]  held_entry;
  logic [1:0]                  held_load;
  logic [SELECT_COPIES-1:0]    shown;           // one copy for each eighth of the port bits
  logic                        front;
  logic [ENTRY_BITS-1:0]       request_entry;
  logic                        taken;

  // The port is low from the edge at which the core enters reset, a cycle before the reset clears the flags.
  // The flags themselves follow the ungated handshake, since the reset overrides them at the next edge.
  assign front = shown[0];
  assign se_req_valid = held_valid[front] & ~reset;
  assign taken = held_valid[front] & se_req_ready;

  assign queue_pop = ~(held_valid[0] & held_valid[1]) & (queue_count != '0);
  assign queue_free = (QUEUE_BITS+1)'(QUEUE_DEPTH) - queue_count;
  assign held_load[0] = queue_pop & (held_valid[front] ? front : ~front);
  assign held_load[1] = queue_pop & (held_valid[front] ? ~front : front);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + QUEUE_BITS'(push_count);
      read_pointer <= read_pointer + QUEUE_BITS'(queue_pop);
      queue_count <= queue_count + (QUEUE_BITS+1)'(push_count) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      shown <= '0;
    end else begin
      held_valid[0] <= (held_valid[0] & ~(taken & ~front)) | held_load[0];
      held_valid[1] <= (held_valid[1] & ~(taken & front)) | held_load[1];
      shown <= shown ^ {SELECT_COPIES{taken}};
    end
  end

  for (genvar held = 0; held < 2; held++) begin : gen_held
    logic held_clk;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_load[held]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_entry[held] <= queue_entry[read_pointer];
    end
  end

  for (genvar port_bit = 0; port_bit < ENTRY_BITS; port_bit++) begin : gen_port_bit
    assign request_entry[port_bit] = shown[port_bit * SELECT_COPIES / ENTRY_BITS] ? held_entry[1][port_bit]
                                                                                    : held_entry[0][port_bit];
  end

  assign se_req_seq = {{(16-SEQ_BITS){1'b0}}, request_entry[ENTRY_BITS-1:SLOT_BITS]};
  assign se_req_data = {{(WORD_BITS-SLOT_BITS){1'b0}}, request_entry[SLOT_BITS-1:0]};

  // ENGINE RESULT REGISTERS
  logic                 result_ready;
  logic                 result_valid;
  logic                 result_clk;
  logic [15:0]          result_seq;
  logic [WORD_BITS-1:0] result_data;
  logic [7:0]           lookup_high_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_ready <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_ready <= 1'b1;
      result_valid <= se_rsp_valid & result_ready;
    end
  end

  // As se_req_valid, the port is low from the edge at which the core enters reset.
  assign se_rsp_ready = result_ready & ~reset;

  // The result registers load whenever the port is ready, valid or not, because se_rsp_valid arrives too
  // late for a gate's enable. result_valid marks the cycles whose contents count.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_ready),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The window lookup takes the sequence as one-hot selects, decoded here from the port. The
  // lower select is kept twice, one copy for each half of the window, to halve its load.
  always_ff @(posedge result_clk) begin
    result_seq <= se_rsp_seq;
    result_data <= se_rsp_data;
    lookup_low_select[0] <= 64'd1 << se_rsp_seq[5:0];
    lookup_low_select[1] <= 64'd1 << se_rsp_seq[5:0];
    lookup_high_select <= 8'd1 << se_rsp_seq[8:6];
  end

  // LOOKUP SECOND STAGE
  // The window selects within each group of 64 in the result cycle, and the written flags of
  // the eight groups are registered with the result for the acceptance in the next cycle.
  logic                 examined;
  logic                 examined_clk;
  logic [7:0]           group_written;
  logic [7:0]           group_select;
  logic                 seq_in_range;
  logic [SEQ_BITS-1:0]  stored_seq;
  logic [WORD_BITS-1:0] stored_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      examined <= 1'b0;
    end else begin
      examined <= result_valid;
    end
  end

  clock_gate u_examined_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (examined_clk)
  );

  always_ff @(posedge examined_clk) begin
    group_written <= lookup_group_written;
    group_select <= lookup_high_select;
    seq_in_range <= result_seq[15:SEQ_BITS] == '0;
    stored_seq <= result_seq[SEQ_BITS-1:0];
    stored_data <= result_data;
  end

  // ACCEPTANCE
  // The written flag is clear only for a local request in flight whose result has not been
  // taken. An accepted result reaches that flag two cycles after the acceptance, so a repeat
  // in between is caught by comparing with the two acceptances still on their way.
  logic                accept;
  logic                written;
  logic                repeat_of_accepted;
  logic                older_valid;
  logic [SEQ_BITS-1:0] older_seq;

  assign written = |(group_written & group_select);
  assign repeat_of_accepted = (accepted_valid & (accepted_seq == stored_seq))
                            | (older_valid & (older_seq == stored_seq));
  assign accept = examined
                & ~drain_active
                & seq_in_range
                & ~written
                & ~repeat_of_accepted;

  // LOCAL STORE WRITE
  assign store_write_enable = accept;
  assign store_write_address = stored_seq;
  assign store_write_data = stored_data;

  // WRITTEN AND READY ONE CYCLE AFTER THE STORE WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      accepted_valid <= accept;
      older_valid <= accepted_valid;
    end
  end

  always_ff @(posedge clk) begin
    accepted_seq <= stored_seq;
    older_seq <= accepted_seq;
  end

  // EVENTS
  // Registered here, off the long wires to the counters.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_sent <= 1'b0;
      result_dropped <= 1'b0;
    end else begin
      request_sent <= taken;
      result_dropped <= examined & ~accept;
    end
  end

  // CHECKS
  // The register behind the port is never full while the one at the port is empty, and the shown copies
  // always agree.
  next_behind_front: assert property (@(posedge clk) disable iff (reset)
    !held_valid[~front] || held_valid[front]);
  select_copies_agree: assert property (@(posedge clk) disable iff (reset)
    (shown == '0) || (shown == '1));

endmodule
