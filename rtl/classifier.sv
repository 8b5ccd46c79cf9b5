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

  localparam int LEAVES = 1 << $clog2(ENTRIES);

  // Lowest-numbered match first, as a binary tree so the depth grows with
  // log2 of the table size. Returns {any match, action of the first match}.
  function automatic logic [2:0] lowest_match(
    input logic [ENTRIES-1:0]   match,
    input logic [ENTRIES*2-1:0] action
  );
    logic [2*LEAVES-2:0] node_match;
    logic [1:0]          node_action [2*LEAVES-1];
    for (int i = 0; i < LEAVES; i++) begin
      if (i < ENTRIES) begin
        node_match[LEAVES-1+i] = match[i];
        node_action[LEAVES-1+i] = action[i*2 +: 2];
      end else begin
        node_match[LEAVES-1+i] = 1'b0;
        node_action[LEAVES-1+i] = 2'd0;
      end
    end
    for (int n = LEAVES-2; n >= 0; n--) begin
      node_match[n] = node_match[2*n+1] | node_match[2*n+2];
      node_action[n] = node_match[2*n+1] ? node_action[2*n+1] : node_action[2*n+2];
    end
    return {node_match[0], node_action[0]};
  endfunction

  // INPUT REGISTER
  // The word comes straight from the receive FIFO macros. Their clock to
  // output leaves too little of the cycle for the ID fan-out and the
  // comparators, so the word is registered first.
  logic         input_valid;
  logic [255:0] input_word;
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
  end

  // COMPARE STAGE
  logic [23:0] database_id [2];

  assign database_id[0] = input_word[SLOT_DBID_LSB +: 24];
  assign database_id[1] = input_word[SLOT_BITS + SLOT_DBID_LSB +: 24];

  logic [ENTRIES-1:0] match [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[s][e] = table_valid[e]
                      && (table_low[e*24 +: 24] <= database_id[s])
                      && (database_id[s] <= table_high[e*24 +: 24]);
      end
    end
  end

  // The actions are sampled with the comparison so that a commit between
  // the two stages can never pair old bounds with a new action.
  logic                 compare_valid;
  logic [255:0]         compare_word;
  logic [ENTRIES-1:0]   compare_match [2];
  logic [ENTRIES*2-1:0] compare_action;
  logic                 compare_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_word <= input_word;
    compare_match[0] <= match[0];
    compare_match[1] <= match[1];
    compare_action <= table_action;
  end

  // SELECT STAGE
  logic [2:0] first [2];
  logic [1:0] kind [2];
  logic [1:0] used;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      first[s] = lowest_match(compare_match[s], compare_action);
      if (!first[s][2]) begin
        kind[s] = KIND_NO_MATCH;
      end else if (first[s][1]) begin
        kind[s] = KIND_REJECTED;
      end else if (first[s][0]) begin
        kind[s] = KIND_FORWARD;
      end else begin
        kind[s] = KIND_LOCAL;
      end
      used[s] = compare_word[s*SLOT_BITS + SLOT_OPCODE_LSB +: 8] != OPCODE_IDLE;
    end
  end

  // OUTPUT REGISTERS
  logic out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= compare_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= compare_word;
    out_used <= used;
    out_kind <= {kind[1], kind[0]};
  end

endmodule
