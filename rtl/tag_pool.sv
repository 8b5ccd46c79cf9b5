// Pool of 256 router tags with their response, age and quarantine state.
module tag_pool
  import lar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // CONFIGURATION
  input  logic [15:0]          tick_period,
  input  logic [3:0]           timeout,

  // ALLOCATION
  input  logic [1:0]           alloc_forward,
  output logic [TAG_BITS-1:0]  slot0_tag,
  output logic [TAG_BITS-1:0]  slot1_tag,
  output logic [1:0][7:0]      bank_free,

  // RESPONSE MATCHING
  input  logic [TAG_BITS-1:0]  lookup_tag,
  output logic                 lookup_awaiting,
  output logic                 expired_valid,
  output logic [TAG_BITS-1:0]  expired_tag,
  input  logic                 claim_valid,
  input  logic                 claim_timeout,
  input  logic [TAG_BITS-1:0]  claim_tag,

  // MERGE
  input  logic                 release_valid,
  input  logic [TAG_BITS-1:0]  release_tag,

  // DOWNSTREAM TRANSMIT FIFO
  input  logic [7:0]           write_position,
  input  logic [7:0]           read_count,
  input  logic                 fifo_ready
);

  localparam int BANK_TAGS = TAGS / 2;
  localparam int BANK_BITS = TAG_BITS - 1;

  // DECODERS
  // Written as compares, so that a decoder with a clear valid stays zero in four-state
  // simulation while its index register still holds its unknown start value.
  function automatic logic [TAGS-1:0] decode_tag(input logic valid, input logic [TAG_BITS-1:0] tag);
    logic [TAGS-1:0] hot;
    for (int index = 0; index < TAGS; index++) begin
      hot[index] = valid & (tag == TAG_BITS'(index));
    end
    return hot;
  endfunction

  function automatic logic [BANK_TAGS-1:0] decode_index(input logic valid, input logic [BANK_BITS-1:0] bank_index);
    logic [BANK_TAGS-1:0] hot;
    for (int index = 0; index < BANK_TAGS; index++) begin
      hot[index] = valid & (bank_index == BANK_BITS'(index));
    end
    return hot;
  endfunction

  // TAG STATE
  logic [TAGS-1:0] allocated;
  logic [TAGS-1:0] awaiting;
  logic [TAGS-1:0] timed_out;
  logic [TAGS-1:0] left_fifo;    // request seen out of the downstream FIFO after the timeout
  logic [TAGS-1:0] merged;       // timeout result passed to the host FIFO
  logic [TAGS-1:0] generation;
  logic [3:0]      ticks_left [TAGS];

  // TICK
  logic        timeout_enabled;
  logic [15:0] tick_count;
  logic        tick;

  assign timeout_enabled = (timeout != 4'd0) & (tick_period != 16'd0);

  always_ff @(posedge clk) begin
    if (reset | ~timeout_enabled) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else if (tick_count >= tick_period - 16'd1) begin
      tick_count <= '0;
      tick <= 1'b1;
    end else begin
      tick_count <= tick_count + 16'd1;
      tick <= 1'b0;
    end
  end

  // ALLOCATION
  // Each bank keeps a free tag ready. When it is taken the next one comes from the free map
  // without it, so the search never waits for this cycle's allocation.
  logic [1:0]                 candidate_valid;
  logic [1:0][BANK_BITS-1:0]  candidate;
  logic [1:0]                 take;
  logic                       both_forward;
  logic                       lone_forward;
  logic                       prefer_bank0;
  logic [TAG_BITS-1:0]        lone_tag;

  assign both_forward = &alloc_forward;
  assign lone_forward = ^alloc_forward;
  assign prefer_bank0 = bank_free[0] >= bank_free[1];
  assign take[0] = both_forward | (lone_forward & prefer_bank0);
  assign take[1] = both_forward | (lone_forward & ~prefer_bank0);
  assign lone_tag = prefer_bank0 ? {candidate[0], 1'b0} : {candidate[1], 1'b1};
  assign slot0_tag = both_forward ? {candidate[0], 1'b0} : lone_tag;
  assign slot1_tag = both_forward ? {candidate[1], 1'b1} : lone_tag;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic [BANK_TAGS-1:0] free_map;
    logic [BANK_TAGS-1:0] candidate_mask;
    logic                 next_found;
    logic [BANK_BITS-1:0] next_candidate;

    for (genvar index = 0; index < BANK_TAGS; index++) begin : gen_map
      assign free_map[index] = ~allocated[2*index+bank];
    end

    assign candidate_mask = decode_index(candidate_valid[bank], candidate[bank]);

    first_set_index #(.WIDTH(BANK_TAGS)) u_next_free (
      .bits  (free_map & ~candidate_mask),
      .found (next_found),
      .index (next_candidate)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        candidate_valid[bank] <= 1'b0;
      end else if (take[bank] | ~candidate_valid[bank]) begin
        candidate_valid[bank] <= next_found;
      end
    end

    always_ff @(posedge clk) begin
      if (take[bank] | ~candidate_valid[bank]) begin
        candidate[bank] <= next_candidate;
      end
    end
  end

  // Awaiting starts one cycle after allocation, with the tag table write, so that a response
  // never reads a tag table entry in the cycle it is written.
  logic [1:0]                await_valid;
  logic [1:0][BANK_BITS-1:0] await_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      await_valid <= '0;
    end else begin
      await_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    await_index <= candidate;
  end

  // EXPIRED TAG SEARCH
  // A search runs only in a cycle without a found tag, so the next search sees the state after
  // a claim of the last one. A search may still find a tag whose claim is on its way here;
  // the matcher drops such a stale find.
  logic [TAGS-1:0]     expired;
  logic                expired_found;
  logic [TAG_BITS-1:0] expired_next;

  for (genvar tag = 0; tag < TAGS; tag++) begin : gen_expired
    assign expired[tag] = awaiting[tag] & (ticks_left[tag] == 4'd0);
  end

  first_set_index #(.WIDTH(TAGS)) u_expired (
    .bits  (expired & {TAGS{timeout_enabled}}),
    .found (expired_found),
    .index (expired_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      expired_valid <= 1'b0;
    end else begin
      expired_valid <= expired_found & ~expired_valid;
    end
  end

  always_ff @(posedge clk) begin
    expired_tag <= expired_next;
  end

  // QUARANTINE RELEASE SEARCH
  // One release every other cycle, so a search never sees the tag it released last.
  logic [TAGS-1:0]     releasable;
  logic                quarantine_found;
  logic [TAG_BITS-1:0] quarantine_next;
  logic                quarantine_valid;
  logic [TAG_BITS-1:0] quarantine_tag;

  for (genvar tag = 0; tag < TAGS; tag++) begin : gen_releasable
    assign releasable[tag] = timed_out[tag] & left_fifo[tag] & merged[tag] & ((ticks_left[tag] == 4'd0) | ~timeout_enabled);
  end

  first_set_index #(.WIDTH(TAGS)) u_quarantine (
    .bits  (releasable),
    .found (quarantine_found),
    .index (quarantine_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      quarantine_valid <= 1'b0;
    end else begin
      quarantine_valid <= quarantine_found & ~quarantine_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarantine_tag <= quarantine_next;
  end

  // DOWNSTREAM FIFO BARRIER
  // Timed-out tags are stamped with the current generation. A barrier then takes the FIFO
  // write position and flips the generation, and once the read count has reached that
  // position every request of the old generation has left the FIFO. Requests are written
  // one cycle after allocation, long before they can time out, so none is missed.
  logic       current_generation;
  logic       generation_pending;
  logic       barrier_active;
  logic [7:0] barrier_position;
  logic       barrier_create;
  logic       barrier_passed;
  logic       barrier_reached;

  assign barrier_create = generation_pending & ~barrier_active;
  assign barrier_reached = barrier_active & ~barrier_passed & (~fifo_ready | (read_count - barrier_position < 8'd128));

  always_ff @(posedge clk) begin
    if (reset) begin
      current_generation <= 1'b0;
      generation_pending <= 1'b0;
      barrier_active <= 1'b0;
      barrier_passed <= 1'b0;
    end else begin
      barrier_passed <= barrier_reached;
      generation_pending <= ~barrier_create & (generation_pending | (claim_valid & claim_timeout));
      if (barrier_create) begin
        current_generation <= ~current_generation;
        barrier_active <= 1'b1;
      end else if (barrier_passed) begin
        barrier_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (barrier_create) begin
      barrier_position <= write_position;
    end
  end

  // STATE EVENTS
  // The merge's release is registered first, to keep the state lookup and the free count
  // update off the merge's own timing.
  logic                returned_valid;
  logic [TAG_BITS-1:0] returned_tag;
  logic                release_timed;
  logic [TAGS-1:0]     alloc_set;
  logic [TAGS-1:0]     await_set;
  logic [TAGS-1:0]     claim_clear;
  logic [TAGS-1:0]     timeout_set;
  logic [TAGS-1:0]     merge_free;
  logic [TAGS-1:0]     merge_mark;
  logic [TAGS-1:0]     quarantine_free;
  logic [TAGS-1:0]     left_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_tag <= release_tag;
  end

  assign release_timed = timed_out[returned_tag];

  assign alloc_set = decode_tag(take[0], {candidate[0], 1'b0}) | decode_tag(take[1], {candidate[1], 1'b1});
  assign await_set = decode_tag(await_valid[0], {await_index[0], 1'b0}) | decode_tag(await_valid[1], {await_index[1], 1'b1});
  assign claim_clear = decode_tag(claim_valid, claim_tag);
  assign timeout_set = claim_clear & {TAGS{claim_timeout}};
  assign merge_free = decode_tag(returned_valid & ~release_timed, returned_tag);
  assign merge_mark = decode_tag(returned_valid & release_timed, returned_tag);
  assign quarantine_free = decode_tag(quarantine_valid, quarantine_tag);
  assign left_set = {TAGS{barrier_passed}} & timed_out & ~left_fifo & (generation ^ {TAGS{current_generation}});

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      awaiting <= '0;
      timed_out <= '0;
    end else begin
      allocated <= (allocated | alloc_set) & ~merge_free & ~quarantine_free;
      awaiting <= (awaiting | await_set) & ~claim_clear;
      timed_out <= (timed_out | timeout_set) & ~quarantine_free;
    end
  end

  always_ff @(posedge clk) begin
    left_fifo <= (left_fifo | left_set) & ~timeout_set;
    merged <= (merged | merge_mark) & ~timeout_set;
    generation <= (generation & ~timeout_set) | (timeout_set & {TAGS{current_generation}});
  end

  // Ages count down from TIMEOUT, from the allocation and again from leaving the FIFO.
  for (genvar tag = 0; tag < TAGS; tag++) begin : gen_age
    always_ff @(posedge clk) begin
      if (alloc_set[tag] | left_set[tag]) begin
        ticks_left[tag] <= timeout;
      end else if (tick & (ticks_left[tag] != 4'd0)) begin
        ticks_left[tag] <= ticks_left[tag] - 4'd1;
      end
    end
  end

  // FREE COUNTS
  for (genvar bank = 0; bank < 2; bank++) begin : gen_count
    logic merge_returns;
    logic quarantine_returns;

    assign merge_returns = returned_valid & ~release_timed & (returned_tag[0] == 1'(bank));
    assign quarantine_returns = quarantine_valid & (quarantine_tag[0] == 1'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_free[bank] <= 8'(BANK_TAGS);
      end else begin
        bank_free[bank] <= bank_free[bank] - 8'(take[bank]) + 8'(merge_returns) + 8'(quarantine_returns);
      end
    end
  end

  // LOOKUP
  // A tag whose age has run out takes no response, even before the matcher has found a free
  // cycle to make its timeout result.
  logic [TAGS-1:0] answerable;

  assign answerable = awaiting & ~(expired & {TAGS{timeout_enabled}});
  assign lookup_awaiting = answerable[lookup_tag];

  // CHECKS
  take_has_candidate: assert property (@(posedge clk) disable iff (reset)
    (take & ~candidate_valid) == 2'b00);
  tag_allocated_once: assert property (@(posedge clk) disable iff (reset)
    (alloc_set & allocated) == '0);
  claim_awaits: assert property (@(posedge clk) disable iff (reset)
    (claim_clear & ~awaiting) == '0);
  release_allocated: assert property (@(posedge clk) disable iff (reset)
    !returned_valid || allocated[returned_tag]);
  release_answered: assert property (@(posedge clk) disable iff (reset)
    !returned_valid || !awaiting[returned_tag]);

endmodule
