// Range table of the classifier, written one whole entry at a time from AHB.
module range_table #(
  parameter int ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // COMMIT FROM HCLK
  input  logic                  commit_toggle,
  input  logic [6:0]            commit_index,
  input  logic [23:0]           commit_low,
  input  logic [23:0]           commit_high,
  input  logic [1:0]            commit_action,
  input  logic                  commit_valid,

  // READ-BACK
  input  logic [6:0]            entry_index,
  output logic [23:0]           entry_low,
  output logic [23:0]           entry_high,
  output logic [1:0]            entry_action,
  output logic                  entry_valid,

  // WHOLE TABLE
  output logic [ENTRIES*24-1:0] table_low,
  output logic [ENTRIES*24-1:0] table_high,
  output logic [ENTRIES*2-1:0]  table_action,
  output logic [ENTRIES-1:0]    table_valid
);

  // COMMIT DETECT
  // The staged entry and the toggle come from hclk, which is synchronous
  // with this clock, so the change is decoded without a synchronizer.
  logic toggle_seen;
  logic commit_request;

  always_ff @(posedge clk) begin
    toggle_seen <= commit_toggle;
  end

  assign commit_request = (commit_toggle != toggle_seen) && !reset;

  // ENTRY BANKS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [23:0] low;
    logic [23:0] high;
    logic [1:0]  action;
    logic        valid;

    assign entry_write = commit_request && (commit_index == 7'(e));

    // A core reset clears the valid bit alone; the bounds and the action keep their values.
    logic valid_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (entry_write || reset),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge entry_clk) begin
      low <= commit_low;
      high <= commit_high;
      action <= commit_action;
    end

    always_ff @(posedge valid_clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= commit_valid;
      end
    end

    assign table_low[e*24 +: 24] = low;
    assign table_high[e*24 +: 24] = high;
    assign table_action[e*2 +: 2] = action;
    assign table_valid[e] = valid;
  end

  // READ-BACK SELECT
  // The index is kept here as a one-hot register and the selected entry goes
  // out without a register, so that a load straight after an index write or a
  // commit, one hclk cycle later, already sees the entry.
  logic [ENTRIES-1:0] read_select;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_select[e] <= entry_index == 7'(e);
    end
  end

  always_comb begin
    entry_low = '0;
    entry_high = '0;
    entry_action = '0;
    entry_valid = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_low = entry_low | ({24{read_select[e]}} & table_low[e*24 +: 24]);
      entry_high = entry_high | ({24{read_select[e]}} & table_high[e*24 +: 24]);
      entry_action = entry_action | ({2{read_select[e]}} & table_action[e*2 +: 2]);
      entry_valid = entry_valid | (read_select[e] & table_valid[e]);
    end
  end

endmodule
