// Pool of 256 router tags with their response, age and quarantine state.
module tag_pool
  import lar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // CONFIGURATION
  input  logic [15:0]          tick_period,
  input  logic [3:0]           timeout,

  // ALLOCATION
  input  logic [1:0]           alloc_forward,
  output logic [TAG_BITS-1:0]  slot0_tag,
  output logic [TAG_BITS-1:0]  slot1_tag,
  output logic [1:0][7:0]      bank_free,

  // RESPONSE MATCHING
  input  logic [15:0]          lookup_high_select,    // one-hot of the tag's upper four bits
  input  logic [15:0]          lookup_low_select,     // and of its lower four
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

  // SELECT BY ONE-HOT NIBBLES
  function automatic logic select_by_nibbles(input logic [TAGS-1:0] flags, input logic [15:0] high, input logic [15:0] low);
    logic [15:0] group;
    for (int upper = 0; upper < 16; upper++) begin
      group[upper] = |(flags[16*upper +: 16] & low);
    end
    return |(group & high);
  endfunction

  // TAG STATE
  logic [TAGS-1:0] allocated;
  logic [TAGS-1:0] awaiting;
  logic [TAGS-1:0] timed_out;
  logic [TAGS-1:0] left_fifo;    // request seen out of the downstream FIFO after the timeout
  logic [TAGS-1:0] merged;       // timeout result passed to the host FIFO
  logic [TAGS-1:0] generation;
  logic [3:0]      ticks_left [TAGS];

  // LOCAL COPIES OF THE CONFIGURATION
  // The registers come from the bus clock and fan out to every tag, so the pool takes its own
  // copies. A change takes effect one cycle later.
  logic        timeout_enabled;
  logic [15:0] tick_limit;     // TICK_PERIOD-1
  logic [3:0]  timeout_ticks;  // TIMEOUT, or 15 while it is 0

  always_ff @(posedge clk) begin
    timeout_enabled <= (timeout != 4'd0) & (tick_period != 16'd0);
    tick_limit <= tick_period - 16'd1;
    timeout_ticks <= (timeout == 4'd0) ? 4'd15 : timeout;
  end

  // TICK
  // A count down from TICK_PERIOD-1, so that the end of a period is a zero detect. While the
  // timeout is off the count is loaded from the register itself, because the local copies
  // change together, so that the first period after the timeout is turned on is a whole new one.
  logic [15:0] tick_left;
  logic        tick;

  always_ff @(posedge clk) begin
    if (reset | ~timeout_enabled) begin
      tick_left <= tick_period - 16'd1;
      tick <= 1'b0;
    end else if (tick_left == 16'd0) begin
      tick_left <= tick_limit;
      tick <= 1'b1;
    end else begin
      tick_left <= tick_left - 16'd1;
      tick <= 1'b0;
    end
  end

  // ALLOCATION
  // Each bank keeps a free tag ready. When it is taken the next one comes from the free map
  // without it, so the search never waits for this cycle's allocation. A lone forward goes to
  // the bank with more free tags.
  logic [1:0]                 candidate_valid;
  logic [1:0][BANK_BITS-1:0]  candidate;
  logic [1:0]                 take;
  logic                       both_forward;
  logic                       lone_forward;
  logic                       prefer_bank0;
  logic [TAG_BITS-1:0]        lone_tag;

  assign both_forward = &alloc_forward;
  assign lone_forward = ^alloc_forward;

  assign take[0] = both_forward | (lone_forward & prefer_bank0);
  assign take[1] = both_forward | (lone_forward & ~prefer_bank0);
  assign lone_tag = prefer_bank0 ? {candidate[0], 1'b0} : {candidate[1], 1'b1};
  assign slot0_tag = both_forward ? {candidate[0], 1'b0} : lone_tag;
  assign slot1_tag = both_forward ? {candidate[1], 1'b1} : lone_tag;

  // The candidate is kept one-hot as well, so that its mask in front of the search needs no
  // decode.
  localparam int PARTS     = BANK_TAGS / 16;
  localparam int PART_BITS = $clog2(PARTS);

  logic [1:0][BANK_TAGS-1:0] candidate_hot;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic [BANK_TAGS-1:0] free_map;
    logic                 next_found;
    logic [BANK_BITS-1:0] next_candidate;
    logic [BANK_TAGS-1:0] next_hot;

    for (genvar index = 0; index < BANK_TAGS; index++) begin : gen_map
      assign free_map[index] = ~allocated[2*index+bank];
    end

    // Lowest free tag in each part of 16, then the lowest part.
    logic [PARTS-1:0]       part_found;
    logic [PARTS-1:0][3:0]  part_index;
    logic [PARTS-1:0][15:0] part_first;
    logic [PARTS-1:0]       part_chosen;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PART_BITS-1:0]   part_number;    // the one-hot select is used instead
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar part = 0; part < PARTS; part++) begin : gen_part
      first_set_index #(.WIDTH(16)) u_part (
        .bits  (free_map[16*part +: 16] & ~candidate_hot[bank][16*part +: 16]),
        .found (part_found[part]),
        .index (part_index[part]),
        .first (part_first[part])
      );

      assign next_hot[16*part +: 16] = part_first[part] & {16{part_chosen[part]}};
    end

    first_set_index #(.WIDTH(PARTS)) u_next_free (
      .bits  (part_found),
      .found (next_found),
      .index (part_number),
      .first (part_chosen)
    );

    always_comb begin
      next_candidate = '0;
      for (int part = 0; part < PARTS; part++) begin
        next_candidate = next_candidate | ({BANK_BITS{part_chosen[part]}} & {PART_BITS'(part), part_index[part]});
      end
    end

    logic candidate_clk;

    clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (reset | take[bank] | ~candidate_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    logic                 valid_value;
    logic [BANK_TAGS-1:0] hot_value;
    logic [BANK_BITS-1:0] index_value;

    always_ff @(posedge candidate_clk) begin
      if (reset) begin
        valid_value <= 1'b0;
        hot_value <= '0;
      end else begin
        valid_value <= next_found;
        hot_value <= next_hot;
      end
    end

    always_ff @(posedge candidate_clk) begin
      index_value <= next_candidate;
    end

    assign candidate_valid[bank] = valid_value;
    assign candidate_hot[bank] = hot_value;
    assign candidate[bank] = index_value;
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
  // Two stages: the first finds the lowest expired tag in each group of 16, the second the
  // lowest group. The first stage leaves out the tag of the claim now reaching the pool, and
  // the matcher drops a find whose claim is still on its way from the last two cycles.
  localparam int GROUPS     = TAGS / 16;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [TAGS-1:0]        age_zero;     // ticks_left is zero
  logic [TAGS-1:0]        expired;
  logic [TAGS-1:0]        claim_clear;
  logic [GROUPS-1:0]      expired_group_found;
  logic [GROUPS-1:0][3:0] expired_group_index;
  logic                   expired_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUP_BITS-1:0]  expired_group;    // the one-hot select is used instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0]      expired_group_first;
  logic [TAG_BITS-1:0]    expired_next;

  // Turning the timeout off stops the ticks alone: a tag whose age has already run out still
  // gets its timeout result.
  assign expired = awaiting & age_zero;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_expired_group
    logic        found;
    logic [3:0]  index;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] first;
    /* verilator lint_on UNUSEDSIGNAL */

    first_set_index #(.WIDTH(16)) u_group (
      .bits  (expired[16*group +: 16] & ~claim_clear[16*group +: 16]),
      .found (found),
      .index (index),
      .first (first)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        expired_group_found[group] <= 1'b0;
      end else begin
        expired_group_found[group] <= found;
      end
    end

    always_ff @(posedge clk) begin
      expired_group_index[group] <= index;
    end
  end

  first_set_index #(.WIDTH(GROUPS)) u_expired (
    .bits  (expired_group_found),
    .found (expired_found),
    .index (expired_group),
    .first (expired_group_first)
  );

  always_comb begin
    expired_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      expired_next = expired_next | ({TAG_BITS{expired_group_first[group]}} & {GROUP_BITS'(group), expired_group_index[group]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expired_valid <= 1'b0;
    end else begin
      expired_valid <= expired_found;
    end
  end

  always_ff @(posedge clk) begin
    expired_tag <= expired_next;
  end

  // QUARANTINE RELEASE SEARCH
  // The same two stages, leaving out the tag released in this cycle. A release every other
  // cycle at most, so that the find made from the state before the release is dropped.
  logic [TAGS-1:0]        releasable;
  logic [TAGS-1:0]        quarantine_free;
  logic [GROUPS-1:0]      quarantine_group_found;
  logic [GROUPS-1:0][3:0] quarantine_group_index;
  logic                   quarantine_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUP_BITS-1:0]  quarantine_group;    // the one-hot select is used instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0]      quarantine_group_first;
  logic [TAG_BITS-1:0]    quarantine_next;
  logic                   quarantine_valid;
  logic [TAG_BITS-1:0]    quarantine_tag;

  // A quarantine ends only by its ticks, so while the timeout is off it holds.
  assign releasable = timed_out & left_fifo & merged & age_zero;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_quarantine_group
    logic        found;
    logic [3:0]  index;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] first;
    /* verilator lint_on UNUSEDSIGNAL */

    first_set_index #(.WIDTH(16)) u_group (
      .bits  (releasable[16*group +: 16] & ~quarantine_free[16*group +: 16]),
      .found (found),
      .index (index),
      .first (first)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        quarantine_group_found[group] <= 1'b0;
      end else begin
        quarantine_group_found[group] <= found;
      end
    end

    always_ff @(posedge clk) begin
      quarantine_group_index[group] <= index;
    end
  end

  first_set_index #(.WIDTH(GROUPS)) u_quarantine (
    .bits  (quarantine_group_found),
    .found (quarantine_found),
    .index (quarantine_group),
    .first (quarantine_group_first)
  );

  always_comb begin
    quarantine_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      quarantine_next = quarantine_next | ({TAG_BITS{quarantine_group_first[group]}} & {GROUP_BITS'(group), quarantine_group_index[group]});
    end
  end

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

  logic [7:0] read_copy;
  logic       ready_copy;

  // The FIFO's read count comes from the far side of the block, so a copy is taken first; it
  // only makes the barrier pass a cycle later.
  always_ff @(posedge clk) begin
    read_copy <= read_count;
    ready_copy <= fifo_ready;
  end

  assign barrier_create = generation_pending & ~barrier_active;
  assign barrier_reached = barrier_active & ~barrier_passed & (~ready_copy | (read_copy - barrier_position < 8'd128));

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
  // The merge's release is registered twice before it acts, first to bring it across from
  // the merge and then with its timed-out flag looked up. The flag was set with the claim,
  // long before the result reached the merge. A tag coming back a cycle later only delays
  // its next allocation.
  logic                arrived_valid;
  logic [TAG_BITS-1:0] arrived_tag;
  logic [15:0]         arrived_high;
  logic [15:0]         arrived_low;
  logic                returned_valid;
  logic [TAG_BITS-1:0] returned_tag;
  logic                release_timed;
  logic [TAGS-1:0]     alloc_set;
  logic [TAGS-1:0]     await_set;
  logic [TAGS-1:0]     timeout_set;
  logic [TAGS-1:0]     merge_free;
  logic [TAGS-1:0]     merge_mark;
  logic [TAGS-1:0]     left_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      arrived_valid <= release_valid;
      returned_valid <= arrived_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_tag <= release_tag;
    arrived_high <= 16'd1 << release_tag[7:4];
    arrived_low <= 16'd1 << release_tag[3:0];
    returned_tag <= arrived_tag;
    release_timed <= select_by_nibbles(timed_out, arrived_high, arrived_low);
  end

  for (genvar index = 0; index < BANK_TAGS; index++) begin : gen_alloc_set
    assign alloc_set[2*index] = take[0] & candidate_hot[0][index];
    assign alloc_set[2*index+1] = take[1] & candidate_hot[1][index];
  end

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

  // AGES
  // Ages count down from TIMEOUT, from the tag table write that follows the allocation and
  // again from leaving the FIFO. age_zero follows ticks_left, so that no compare sits in front
  // of the searches and the lookup. A count that starts while TIMEOUT is 0 starts from 15, so
  // that neither a request nor a quarantine ends for the lack of a timeout.
  //
  // The barrier sees a request leave only after its timeout, so the quarantine takes the
  // highest TIMEOUT since the tag table write. TIMEOUT as it stood when the request left is
  // then never cut short by a lower value written later. The barrier passes at least three
  // cycles after the departure, so the highest value up to the cycle before is enough.
  for (genvar tag = 0; tag < TAGS; tag++) begin : gen_age
    logic [3:0] timeout_high;
    logic       timeout_raised;

    assign timeout_raised = timeout_ticks > timeout_high;

    always_ff @(posedge clk) begin
      if (await_set[tag] | timeout_raised) begin
        timeout_high <= timeout_ticks;
      end
    end

    always_ff @(posedge clk) begin
      if (await_set[tag]) begin
        ticks_left[tag] <= timeout_ticks;
        age_zero[tag] <= 1'b0;
      end else if (left_set[tag]) begin
        ticks_left[tag] <= timeout_high;
        age_zero[tag] <= 1'b0;
      end else if (tick & ~age_zero[tag]) begin
        ticks_left[tag] <= ticks_left[tag] - 4'd1;
        age_zero[tag] <= ticks_left[tag] == 4'd1;
      end
    end
  end

  // FREE COUNTS
  // The counts and the bank preference are worked out for every take of this cycle, and the
  // take, which comes with the classifier's result, only selects.
  logic [1:0] merge_returns;
  logic [1:0] quarantine_returns;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_count
    logic [7:0] free_kept;

    assign merge_returns[bank] = returned_valid & ~release_timed & (returned_tag[0] == 1'(bank));
    assign quarantine_returns[bank] = quarantine_valid & (quarantine_tag[0] == 1'(bank));
    assign free_kept = bank_free[bank] + 8'(merge_returns[bank]) + 8'(quarantine_returns[bank]);

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_free[bank] <= 8'(BANK_TAGS);
      end else begin
        bank_free[bank] <= take[bank] ? free_kept - 8'd1 : free_kept;
      end
    end
  end

  // Bank 0's lead over bank 1 changes by -3 to 3 in a cycle. Its present lead is compared
  // against every change.
  logic [6:0] lead_enough;    // lead of at least 3 down to -3
  logic [2:0] lead_returned;
  logic [3:0] prefer_by_take;

  for (genvar change = 0; change < 7; change++) begin : gen_lead
    assign lead_enough[change] = 10'(bank_free[0]) + 10'd3 >= 10'(bank_free[1]) + 10'(change);
  end

  assign lead_returned = 3'd3 + 3'(merge_returns[1]) + 3'(quarantine_returns[1])
                       - 3'(merge_returns[0]) - 3'(quarantine_returns[0]);

  for (genvar taken = 0; taken < 4; taken++) begin : gen_prefer
    assign prefer_by_take[taken] = lead_enough[lead_returned + 3'(taken & 1) - 3'(taken >> 1)];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_bank0 <= 1'b1;
    end else begin
      prefer_bank0 <= prefer_by_take[take];
    end
  end

  // LOOKUP
  // A tag whose age has run out takes no response, even before the matcher has found a free
  // cycle to make its timeout result.
  logic [TAGS-1:0] answerable;

  assign answerable = awaiting & ~expired;
  assign lookup_awaiting = select_by_nibbles(answerable, lookup_high_select, lookup_low_select);

  // CHECKS
  logic [TAGS-1:0] ticks_zero;

  for (genvar tag = 0; tag < TAGS; tag++) begin : gen_ticks_zero
    assign ticks_zero[tag] = ticks_left[tag] == 4'd0;
  end

  take_has_candidate: assert property (@(posedge clk) disable iff (reset)
    (take & ~candidate_valid) == 2'b00);
  candidate_hot_bank0: assert property (@(posedge clk) disable iff (reset)
    candidate_hot[0] == decode_index(candidate_valid[0], candidate[0]));
  candidate_hot_bank1: assert property (@(posedge clk) disable iff (reset)
    candidate_hot[1] == decode_index(candidate_valid[1], candidate[1]));
  tag_allocated_once: assert property (@(posedge clk) disable iff (reset)
    (alloc_set & allocated) == '0);
  claim_awaits: assert property (@(posedge clk) disable iff (reset)
    (claim_clear & ~awaiting) == '0);
  release_allocated: assert property (@(posedge clk) disable iff (reset)
    !returned_valid || allocated[returned_tag]);
  release_answered: assert property (@(posedge clk) disable iff (reset)
    !returned_valid || !awaiting[returned_tag]);
  prefer_follows_counts: assert property (@(posedge clk) disable iff (reset)
    prefer_bank0 == (bank_free[0] >= bank_free[1]));
  release_flag_steady: assert property (@(posedge clk) disable iff (reset)
    !returned_valid || (release_timed == timed_out[returned_tag]));
  age_zero_follows: assert property (@(posedge clk) disable iff (reset)
    (awaiting & (age_zero ^ ticks_zero)) == '0);

endmodule
