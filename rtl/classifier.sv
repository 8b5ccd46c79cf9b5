// Classifier: compares both slots of a request word against the range table.
module classifier
  import lar_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // REQUEST WORD
  input  logic                  in_valid,
  input  logic [255:0]          in_word,

  // RANGE TABLE
  input  logic [ENTRIES*24-1:0] table_low,
  input  logic [ENTRIES*24-1:0] table_high,
  input  logic [ENTRIES*2-1:0]  table_action,
  input  logic [ENTRIES-1:0]    table_valid,

  // CLASSIFIED WORD
  output logic                  out_valid,
  output logic [255:0]          out_word,
  output logic [1:0]            out_used,
  output logic [3:0]            out_kind
);

  // Entries are handled in groups of eight. Each group has its own copy of
  // the database IDs, and the priority select keeps one registered result
  // per group between its two levels.
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int HALF       = 12;

  localparam int LIST_MAX   = (GROUPS > GROUP_SIZE) ? GROUPS : GROUP_SIZE;
  localparam int LEAVES     = 1 << $clog2(LIST_MAX);

  // Lowest-numbered hit among the first count leaves, as a binary tree.
  // Leaves past count are absent rather than empty, so that the tree folds
  // away for the shorter list. Returns {any hit, action of the first hit}.
  function automatic logic [2:0] first_hit(
    input logic [LIST_MAX-1:0]   hit,
    input logic [LIST_MAX*2-1:0] action,
    input int                    count
  );
    logic [2*LEAVES-2:0] node_hit;
    logic [2*LEAVES-2:0] node_present;
    logic [1:0]          node_action [2*LEAVES-1];
    for (int i = 0; i < LEAVES; i++) begin
      node_present[LEAVES-1+i] = i < count;
      if (i < count) begin
        node_hit[LEAVES-1+i] = hit[i];
        node_action[LEAVES-1+i] = action[i*2 +: 2];
      end else begin
        node_hit[LEAVES-1+i] = 1'b0;
        node_action[LEAVES-1+i] = 2'd0;
      end
    end
    for (int n = LEAVES-2; n >= 0; n--) begin
      node_present[n] = node_present[2*n+1] | node_present[2*n+2];
      node_hit[n] = node_hit[2*n+1] | node_hit[2*n+2];
      if (node_hit[2*n+1] || !node_present[2*n+2]) begin
        node_action[n] = node_action[2*n+1];
      end else begin
        node_action[n] = node_action[2*n+2];
      end
    end
    return {node_hit[0], node_action[0]};
  endfunction

  // INPUT REGISTER
  // The word comes straight from the receive FIFO macros. Their clock to
  // output leaves too little of the cycle for the comparators, so the word is
  // registered first, with one copy of both IDs per entry group.
  logic         input_valid;
  logic [255:0] input_word;
  logic [23:0]  input_id [2][GROUPS];
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= in_word;
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        input_id[s][g] <= in_word[s*SLOT_BITS + SLOT_DBID_LSB +: 24];
      end
    end
  end

  // HALF COMPARE STAGE
  // Each bound is compared in two halves: the upper halves give less, equal
  // or greater, the lower halves only their order.
  logic [ENTRIES-1:0] low_upper_below [2];  // low bound's upper half below the ID's
  logic [ENTRIES-1:0] low_upper_equal [2];
  logic [ENTRIES-1:0] low_lower_fits  [2];  // low bound's lower half at or below the ID's
  logic [ENTRIES-1:0] high_upper_above [2];
  logic [ENTRIES-1:0] high_upper_equal [2];
  logic [ENTRIES-1:0] high_lower_fits  [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [23:0] id;
        logic [23:0] low;
        logic [23:0] high;
        id = input_id[s][e / GROUP_SIZE];
        low = table_low[e*24 +: 24];
        high = table_high[e*24 +: 24];
        low_upper_below[s][e] = low[23:HALF] < id[23:HALF];
        low_upper_equal[s][e] = low[23:HALF] == id[23:HALF];
        low_lower_fits[s][e] = low[HALF-1:0] <= id[HALF-1:0];
        high_upper_above[s][e] = high[23:HALF] > id[23:HALF];
        high_upper_equal[s][e] = high[23:HALF] == id[23:HALF];
        high_lower_fits[s][e] = high[HALF-1:0] >= id[HALF-1:0];
      end
    end
  end

  // Valid bits and actions are sampled with the bounds so that a commit can
  // never pair old bounds with a new action or valid bit.
  logic                 half_valid;
  logic [255:0]         half_word;
  logic [ENTRIES-1:0]   half_low_below [2];
  logic [ENTRIES-1:0]   half_low_equal [2];
  logic [ENTRIES-1:0]   half_low_fits [2];
  logic [ENTRIES-1:0]   half_high_above [2];
  logic [ENTRIES-1:0]   half_high_equal [2];
  logic [ENTRIES-1:0]   half_high_fits [2];
  logic [ENTRIES-1:0]   half_entry_valid;
  logic [ENTRIES*2-1:0] half_action;
  logic                 half_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= input_valid;
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_word <= input_word;
    for (int s = 0; s < 2; s++) begin
      half_low_below[s] <= low_upper_below[s];
      half_low_equal[s] <= low_upper_equal[s];
      half_low_fits[s] <= low_lower_fits[s];
      half_high_above[s] <= high_upper_above[s];
      half_high_equal[s] <= high_upper_equal[s];
      half_high_fits[s] <= high_lower_fits[s];
    end
    half_entry_valid <= table_valid;
    half_action <= table_action;
  end

  // MATCH AND GROUP SELECT STAGE
  logic [ENTRIES-1:0] match [2];
  logic [2:0]         group_first [2][GROUPS];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[s][e] = half_entry_valid[e]
                      && (half_low_below[s][e] || (half_low_equal[s][e] && half_low_fits[s][e]))
                      && (half_high_above[s][e] || (half_high_equal[s][e] && half_high_fits[s][e]));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [LIST_MAX-1:0]   hit;
        logic [LIST_MAX*2-1:0] action;
        for (int i = 0; i < LIST_MAX; i++) begin
          if ((i < GROUP_SIZE) && (g*GROUP_SIZE + i < ENTRIES)) begin
            hit[i] = match[s][g*GROUP_SIZE + i];
            action[i*2 +: 2] = half_action[(g*GROUP_SIZE + i)*2 +: 2];
          end else begin
            hit[i] = 1'b0;
            action[i*2 +: 2] = 2'd0;
          end
        end
        group_first[s][g] = first_hit(hit, action, GROUP_SIZE);
      end
    end
  end

  logic                  group_valid;
  logic [255:0]          group_word;
  logic [GROUPS-1:0]     group_hit [2];
  logic [GROUPS*2-1:0]   group_action [2];
  logic                  group_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= half_valid;
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_word <= half_word;
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_hit[s][g] <= group_first[s][g][2];
        group_action[s][g*2 +: 2] <= group_first[s][g][1:0];
      end
    end
  end

  // FINAL SELECT STAGE
  logic [2:0] first [2];
  logic [1:0] kind [2];
  logic [1:0] used;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      first[s] = first_hit(LIST_MAX'(group_hit[s]), (LIST_MAX*2)'(group_action[s]), GROUPS);
      if (!first[s][2]) begin
        kind[s] = KIND_NO_MATCH;
      end else if (first[s][1]) begin
        kind[s] = KIND_REJECTED;
      end else if (first[s][0]) begin
        kind[s] = KIND_FORWARD;
      end else begin
        kind[s] = KIND_LOCAL;
      end
      used[s] = group_word[s*SLOT_BITS + SLOT_OPCODE_LSB +: 8] != OPCODE_IDLE;
    end
  end

  // OUTPUT REGISTERS
  logic out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= group_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= group_word;
    out_used <= used;
    out_kind <= {kind[1], kind[0]};
  end

endmodule
