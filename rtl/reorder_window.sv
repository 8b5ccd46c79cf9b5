// Reorder window of 512 sequence numbers with their records and ready map.
module reorder_window
  import lar_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ALLOCATION
  input  logic [1:0]          alloc_used,
  input  logic [3:0]          alloc_kind,
  input  logic [15:0]         alloc_tag,
  output logic [SEQ_BITS-1:0] slot0_seq,
  output logic [SEQ_BITS-1:0] slot1_seq,
  output logic [SEQ_BITS:0]   free_entries,
  input  logic                release_entry,

  // MERGE
  input  logic [SEQ_BITS-1:0] head,
  input  logic [63:0]         ready_low_select,     // one-hot of the head, lower six bits
  input  logic [7:0]          ready_high_select,    // and upper three
  output logic                head_ready,
  input  logic [63:0]         merge_low_select,
  output logic [7:0][2+TAG_BITS-1:0] merge_group,
  input  logic                clear_valid,
  input  logic [SEQ_BITS-1:0] clear_seq,

  // ENGINE RESULTS
  input  logic [1:0][63:0]    engine_low_select,   // one copy for each half of the window
  output logic [7:0]          engine_group_written,
  input  logic                engine_set_valid,
  input  logic [SEQ_BITS-1:0] engine_set_seq,

  // RESPONSES
  input  logic                response_set_valid,
  input  logic [SEQ_BITS-1:0] response_set_seq
);

  localparam int RECORD_BITS = 2 + TAG_BITS;
  localparam int PAIRS       = WINDOW / 2;

  // DECODERS
  // Written as compares, so that a decoder with a clear valid stays zero in four-state
  // simulation while its index register still holds its unknown start value.
  function automatic logic [WINDOW-1:0] decode_seq(input logic valid, input logic [SEQ_BITS-1:0] seq);
    logic [WINDOW-1:0] hot;
    for (int entry = 0; entry < WINDOW; entry++) begin
      hot[entry] = valid & (seq == SEQ_BITS'(entry));
    end
    return hot;
  endfunction

  function automatic logic [PAIRS-1:0] decode_pair(input logic valid, input logic [SEQ_BITS-2:0] pair);
    logic [PAIRS-1:0] hot;
    for (int index = 0; index < PAIRS; index++) begin
      hot[index] = valid & (pair == (SEQ_BITS-1)'(index));
    end
    return hot;
  endfunction

  // SEQUENCE ALLOCATION
  logic [SEQ_BITS-1:0] tail;
  logic [1:0]          alloc_count;

  assign slot0_seq = tail;
  assign slot1_seq = tail + SEQ_BITS'(alloc_used[0]);
  assign alloc_count = {1'b0, alloc_used[0]} + {1'b0, alloc_used[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      free_entries <= (SEQ_BITS+1)'(WINDOW);
    end else begin
      tail <= tail + SEQ_BITS'(alloc_count);
      free_entries <= free_entries - (SEQ_BITS+1)'(alloc_count) + (SEQ_BITS+1)'(release_entry);
    end
  end

  // RECORD WRITE PORTS
  // Two requests of one word take consecutive sequences, so one port per sequence parity is
  // enough and no record needs a data select of its own.
  logic [1:0]             slot_even;
  logic [1:0]             slot_odd;
  logic                   even_write;
  logic                   odd_write;
  logic [SEQ_BITS-2:0]    even_pair;
  logic [SEQ_BITS-2:0]    odd_pair;
  logic [RECORD_BITS-1:0] even_record;
  logic [RECORD_BITS-1:0] odd_record;

  assign slot_even[0] = alloc_used[0] & ~slot0_seq[0];
  assign slot_even[1] = alloc_used[1] & ~slot1_seq[0];
  assign slot_odd[0] = alloc_used[0] & slot0_seq[0];
  assign slot_odd[1] = alloc_used[1] & slot1_seq[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      even_write <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      even_write <= |slot_even;
      odd_write <= |slot_odd;
    end
  end

  always_ff @(posedge clk) begin
    even_pair <= slot_even[0] ? slot0_seq[SEQ_BITS-1:1] : slot1_seq[SEQ_BITS-1:1];
    odd_pair <= slot_odd[0] ? slot0_seq[SEQ_BITS-1:1] : slot1_seq[SEQ_BITS-1:1];
    even_record <= slot_even[0] ? {alloc_kind[1:0], alloc_tag[7:0]} : {alloc_kind[3:2], alloc_tag[15:8]};
    odd_record <= slot_odd[0] ? {alloc_kind[1:0], alloc_tag[7:0]} : {alloc_kind[3:2], alloc_tag[15:8]};
  end

  // RECORDS
  logic [WINDOW-1:0][RECORD_BITS-1:0] record;
  logic [PAIRS-1:0]       even_load;
  logic [PAIRS-1:0]       odd_load;
  logic [WINDOW-1:0]      record_load;

  assign even_load = decode_pair(even_write, even_pair);
  assign odd_load = decode_pair(odd_write, odd_pair);

  for (genvar entry = 0; entry < WINDOW; entry++) begin : gen_record
    logic                   record_clk;
    logic [RECORD_BITS-1:0] record_value;

    if (entry % 2 == 0) begin : gen_even
      assign record_load[entry] = even_load[entry/2];

      always_ff @(posedge record_clk) begin
        record_value <= even_record;
      end
    end else begin : gen_odd
      assign record_load[entry] = odd_load[entry/2];

      always_ff @(posedge record_clk) begin
        record_value <= odd_record;
      end
    end

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    assign record[entry] = record_value;
  end

  // READY AND WRITTEN MAPS
  // written is set from reset and cleared only when a local request takes the entry, so an
  // engine result is taken once, and only for a local request in flight.
  logic [WINDOW-1:0] ready;
  logic [WINDOW-1:0] written;
  logic [WINDOW-1:0] alloc_local;
  logic [WINDOW-1:0] alloc_reject;
  logic [WINDOW-1:0] engine_set;
  logic [WINDOW-1:0] response_set;
  logic [WINDOW-1:0] clear;

  for (genvar entry = 0; entry < WINDOW; entry++) begin : gen_kind
    if (entry % 2 == 0) begin : gen_even
      assign alloc_local[entry] = record_load[entry] & (even_record[RECORD_BITS-1 -: 2] == KIND_LOCAL);
      assign alloc_reject[entry] = record_load[entry] & even_record[RECORD_BITS-1];
    end else begin : gen_odd
      assign alloc_local[entry] = record_load[entry] & (odd_record[RECORD_BITS-1 -: 2] == KIND_LOCAL);
      assign alloc_reject[entry] = record_load[entry] & odd_record[RECORD_BITS-1];
    end
  end

  assign engine_set = decode_seq(engine_set_valid, engine_set_seq);
  assign response_set = decode_seq(response_set_valid, response_set_seq);
  assign clear = decode_seq(clear_valid, clear_seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      written <= '1;
    end else begin
      ready <= (ready & ~clear) | alloc_reject | engine_set | response_set;
      written <= (written & ~alloc_local) | engine_set;
    end
  end

  // LOOKUPS
  // Lookups take one-hot selects of the sequence's lower six bits from registers, so that no
  // decode sits in front of the select. The merge and the engine interface take the eight
  // groups of the lower select and finish the select in their next cycle.
  function automatic logic [7:0][RECORD_BITS:0] select_group(
    input logic [WINDOW-1:0][RECORD_BITS:0] entries,
    input logic [1:0][63:0]                 low_select
  );
    logic [7:0][RECORD_BITS:0] group;

    group = '0;
    for (int high = 0; high < 8; high++) begin
      for (int low = 0; low < 64; low++) begin
        group[high] = group[high] | (entries[64*high+low] & {(RECORD_BITS+1){low_select[high/4][low]}});
      end
    end
    return group;
  endfunction

  logic [WINDOW-1:0][RECORD_BITS:0] entry_record;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][RECORD_BITS:0]        merge_state;    // constant zero written flag
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar entry = 0; entry < WINDOW; entry++) begin : gen_state
    assign entry_record[entry] = {1'b0, record[entry]};
  end

  assign merge_state = select_group(entry_record, {2{merge_low_select}});

  for (genvar high = 0; high < 8; high++) begin : gen_group
    assign merge_group[high] = merge_state[high][RECORD_BITS-1:0];
    assign engine_group_written[high] = |(written[64*high +: 64] & engine_low_select[high/4]);
  end

  // The head's ready flag is taken through the merge's one-hot selects of the head, which
  // load each select bit with only eight gates.
  logic [7:0] group_ready;

  for (genvar high = 0; high < 8; high++) begin : gen_group_ready
    assign group_ready[high] = |(ready[64*high +: 64] & ready_low_select);
  end

  assign head_ready = |(group_ready & ready_high_select);

  // CHECKS
  ready_select_follows_head: assert property (@(posedge clk) disable iff (reset)
    (ready_low_select == 64'd1 << head[5:0]) && (ready_high_select == 8'd1 << head[8:6]));
  allocation_fits: assert property (@(posedge clk) disable iff (reset)
    free_entries >= (SEQ_BITS+1)'(alloc_count));
  ready_set_once: assert property (@(posedge clk) disable iff (reset)
    ((alloc_reject | engine_set | response_set) & ready) == '0);
  clear_only_ready: assert property (@(posedge clk) disable iff (reset)
    (clear & ~ready) == '0);

endmodule
