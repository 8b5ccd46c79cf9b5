// Event counters of the core domain and the merge rate snapshots.
module core_counters (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // EVENTS
  input  logic [1:0]    requests,
  input  logic          local_sent,
  input  logic [1:0]    forwarded,
  input  logic [1:0]    rejected,
  input  logic          unknown_response,
  input  logic          engine_dropped,
  input  logic          timeout_made,
  input  logic          merge_result,
  input  logic          merge_open,

  // SNAPSHOT
  input  logic          perf_snapshot_toggle,

  output logic [11*32-1:0] core_counters
);

  localparam int COUNTERS = 9;

  // EVENT REGISTERS
  // Events are registered first so that no counter adder hangs on a unit's late paths.
  logic [COUNTERS-1:0][1:0] increment;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment[0] <= requests;
      increment[1] <= {1'b0, local_sent};
      increment[2] <= forwarded;
      increment[3] <= rejected;
      increment[4] <= {1'b0, unknown_response};
      increment[5] <= {1'b0, engine_dropped};
      increment[6] <= {1'b0, timeout_made};
      increment[7] <= {1'b0, merge_result};
      increment[8] <= {1'b0, merge_open};
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] count;

  // Each counter adds in its low byte, and every upper byte steps on a carry through all
  // the bytes below it, so that no 32-bit carry chain follows the event register.
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic            count_clk;
    logic [3:0][7:0] value;
    logic [8:0]      low_sum;
    logic [3:1]      carry;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (reset | (increment[index] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    assign low_sum = {1'b0, value[0]} + 9'(increment[index]);
    assign carry[1] = low_sum[8];
    assign carry[2] = carry[1] & (&value[1]);
    assign carry[3] = carry[2] & (&value[2]);

    always_ff @(posedge count_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value[0] <= low_sum[7:0];
        for (int part = 1; part < 4; part++) begin
          if (carry[part]) begin
            value[part] <= value[part] + 8'd1;
          end
        end
      end
    end

    assign count[index] = value;
  end

  // SNAPSHOTS OF MERGE_RESULTS AND MERGE_OPEN_CYCLES
  logic             toggle_seen;
  logic             snapshot;
  logic             snapshot_clk;
  logic [1:0][31:0] snapshot_count;

  always_ff @(posedge clk) begin
    toggle_seen <= perf_snapshot_toggle;
  end

  assign snapshot = perf_snapshot_toggle ^ toggle_seen;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (reset | snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      snapshot_count <= '0;
    end else begin
      snapshot_count[0] <= count[7];
      snapshot_count[1] <= count[8];
    end
  end

  assign core_counters = {snapshot_count[1], snapshot_count[0], count};

endmodule
